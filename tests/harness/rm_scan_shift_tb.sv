// Scan shift through a level's netlist

`timescale 1ns/1ps

`ifndef SHIFT_PERIOD_NS
`define SHIFT_PERIOD_NS 10.0
`endif

module rm_scan_shift_tb;

  localparam int PORTS = `SCAN_PORTS;
  localparam real HALF_PERIOD_NS = `SHIFT_PERIOD_NS / 2.0;

  logic             clk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;
  logic [PORTS-1:0] sampled;
  logic [31:0]      pattern [PORTS];
  int               cycles;
  int               trace;
  string            trace_path;

  // Hold the level in shift mode, with every other input left open
  `SCAN_LEVEL u_dut (
    .clk      (clk),
`ifdef SCAN_APB_CLOCK
    .pclk     (clk),
    .presetn  (1'b1),
`endif
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .test_mode(1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(HALF_PERIOD_NS) clk = !clk;

  // Step one chain's pattern generator (xorshift32)
  function automatic logic [31:0] step(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000;
    end
    if (!$value$plusargs("trace=%s", trace_path)) begin
      trace_path = "scan_trace.txt";
    end
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $fatal(1, "scan shift: cannot write %s", trace_path);
    end

    // Seed each chain differently, so that a link between chains shows
    for (int port = 0; port < PORTS; port++) begin
      pattern[port] = 32'h9E3779B9 * (port + 1);
    end
    $display("scan shift: %0d chain ports, %0d cycles of %0.1f ns", PORTS, cycles, 2.0 * HALF_PERIOD_NS);

    // Sample the outputs after each rising edge, then set the bits that the next edge shifts in
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      sampled = scan_out;
      for (int port = 0; port < PORTS; port++) begin
        pattern[port] = step(pattern[port]);
        scan_in[port] = pattern[port][0];
      end
      $fdisplay(trace, "%b %b", scan_in, sampled);
      if (cycle % 1000 == 999) begin
        $display("scan shift: %0d cycles shifted", cycle + 1);
      end
    end
    $fclose(trace);
    $display("scan shift: trace in %s", trace_path);
    $finish;
  end

endmodule
