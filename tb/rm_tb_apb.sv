// APB master

module rm_tb_apb (
  input  logic        pclk,
  output logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr,
  input  logic        irq,
  output logic        core_reset_request
);

  localparam int RESET_CYCLES = 4;
  localparam int TIMEOUT_CYCLES = 64;

  int errors = 0;
  int last_length = 0;
  int longest = 0;

  // irq expectation, checked from the fifth pclk cycle after presetn rises
  bit irq_check = 0;
  bit irq_expected = 0;
  int low_edges = 0;
  int high_edges = 0;

  initial begin
    presetn = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    core_reset_request = 0;
  end

  function automatic void complain(string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL at %0.1f ns: APB %s", $realtime / 1ns, text);
    end
  endfunction

  // Count reset edges: pready and irq are low from the third edge of presetn, and irq follows the core again by the
  // fourth edge after it
  always @(posedge pclk) begin
    if (!presetn) begin
      if (low_edges >= 3 && (irq !== 1'b0 || pready !== 1'b0)) begin
        complain($sformatf("irq %b and pready %b after %0d pclk edges of presetn", irq, pready, low_edges));
      end
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
      if (irq_check && high_edges > RESET_CYCLES && irq !== irq_expected) begin
        complain($sformatf("irq is %b, expected %b (%0d pclk cycles after presetn)", irq, irq_expected, high_edges));
        irq_check = 0;
      end
    end
  end

  // Hold presetn low for its minimum length, from a pclk falling edge
  task automatic reset_pulse(input bit with_core);
    psel = 0;
    penable = 0;
    presetn = 0;
    low_edges = 0;
    if (with_core) begin
      core_reset_request = 1;
    end
    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1;
    core_reset_request = 0;
  endtask

  // One transfer. reset_cycle >= 0 puts presetn low at that pclk cycle of it, counting the setup cycle as 0.
  // Without align the setup starts at once, so the caller must be between pclk edges.
  task automatic transfer(input bit align, input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          input int reset_cycle, input bit reset_core, output logic [31:0] rdata, output bit error,
                          output bit completed);
    int cycle;
    bit finished;
    rdata = '0;
    error = 0;
    completed = 0;
    finished = 0;
    if (align) begin
      @(negedge pclk);
    end
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    cycle = 0;
    forever begin
      if (cycle == reset_cycle) begin
        reset_pulse(reset_core);
        return;
      end
      if (cycle > 0) begin
        if (finished) begin
          psel = 0;
          penable = 0;
          if (reset_cycle < cycle) begin
            return;
          end
        end else begin
          if (cycle == 1) begin
            penable = 1;
          end
          if (pready === 1'b1) begin
            rdata = prdata;
            error = pslverr;
            finished = 1;
            completed = 1;
            last_length = cycle + 1;
            if (last_length > longest) begin
              longest = last_length;
            end
          end else if (cycle > TIMEOUT_CYCLES) begin
            complain($sformatf("%s of 0x%03h got no pready in %0d pclk cycles", string'(write ? "write" : "read"), address,
                               cycle));
            psel = 0;
            penable = 0;
            return;
          end
        end
      end
      @(negedge pclk);
      cycle++;
    end
  endtask

endmodule
