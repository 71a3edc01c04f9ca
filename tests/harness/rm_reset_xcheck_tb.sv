// Four-state reset check of the top level

`timescale 1ns/1ps

`ifndef CORE_RESET_CYCLES
`define CORE_RESET_CYCLES 64
`endif

`ifndef APB_RESET_CYCLES
`define APB_RESET_CYCLES 4
`endif

module rm_reset_xcheck_tb;

  localparam real CLK_HALF_NS = 0.5;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real PCLK_PHASE_NS = 2.3;
  localparam int CORE_RESET_CYCLES = `CORE_RESET_CYCLES;
  localparam int APB_RESET_CYCLES = `APB_RESET_CYCLES;
  localparam int MAX_BEATS = 4096;
  localparam int IDLE_CYCLES = 240;
  localparam int TRAFFIC_LIMIT = 4000;
  localparam int TAIL_CYCLES = 64;

  // Cycles after a reset's first sampled edge by which the interface has a port low, and cycles after a
  // reset rises by which every port follows its logic again
  localparam int TREADY_LOW_CYCLES = 3;
  localparam int TVALID_LOW_CYCLES = 5;
  localparam int APB_LOW_CYCLES = 3;
  localparam int CORE_SETTLE_CYCLES = 8;
  localparam int APB_SETTLE_CYCLES = 4;

  // Checks: each watches one port over one window
  localparam int RESET = 0;
  localparam int IDLE = 1;
  localparam int TRAFFIC = 2;
  localparam int WINDOWS = 3;
  localparam int PORTS = 8;
  localparam int TREADY = 0;
  localparam int TVALID = 1;
  localparam int TLAST = 2;
  localparam int TKEEP = 3;
  localparam int TUSER = 4;
  localparam int PREADY = 5;
  localparam int PSLVERR = 6;
  localparam int IRQ = 7;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic [7:0]  m_axis_tkeep;
  logic [15:0] m_axis_tuser;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [20:0] scan_out;

  string       port_name [PORTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tkeep",
                                     "m_axis_tuser", "apb_pready", "apb_pslverr", "irq"};
  string       window_name [WINDOWS] = '{"during reset", "after reset", "with traffic"};
  bit          watched [WINDOWS][PORTS];
  int          samples [WINDOWS][PORTS];
  int          unknown [WINDOWS][PORTS];
  string       first_unknown [WINDOWS][PORTS];

  int          window = RESET;
  longint      clk_cycle = 0;
  longint      pclk_cycle = 0;
  longint      core_low_from = 1 + TREADY_LOW_CYCLES;
  longint      valid_low_from = 1 + TVALID_LOW_CYCLES;
  longint      apb_low_from = 1 + APB_LOW_CYCLES;
  longint      core_known_from = CORE_RESET_CYCLES + 1 + CORE_SETTLE_CYCLES;
  longint      apb_known_from = APB_RESET_CYCLES + 1 + APB_SETTLE_CYCLES;
  int          words = 0;
  int          words_expected = 0;
  bit          stalls = 1'b0;
  bit          start_unknown = 1'b0;

  ratematch_top u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tuser (m_axis_tuser),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (21'd0),
    .scan_out     (scan_out)
  );

  // Run both clocks from the start, with the APB clock off the core clock's edges
  always #(CLK_HALF_NS) clk = !clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  // Count edges and release each reset on a falling edge after its length
  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
  end

  always @(negedge clk) begin
    if (clk_cycle == CORE_RESET_CYCLES && !rst_n) begin
      rst_n <= 1'b1;
      $display("reset check: rst_n rises after %0d clk cycles at %0.1f ns", clk_cycle, $realtime);
    end
  end

  always @(negedge pclk) begin
    if (pclk_cycle == APB_RESET_CYCLES && !presetn) begin
      presetn <= 1'b1;
      $display("reset check: presetn rises after %0d pclk cycles at %0.1f ns", pclk_cycle, $realtime);
    end
  end

  // Record one sample of a port in the current window
  function automatic void sample(int port, logic [15:0] value, int width, string clock, longint cycle);
    string bits;

    samples[window][port]++;
    bits = "";
    for (int b = width - 1; b >= 0; b--) begin
      bits = {bits, $sformatf("%b", value[b])};
    end
    if (bits.len() > 0 && $isunknown(value & ((17'd1 << width) - 17'd1))) begin
      if (unknown[window][port] == 0) begin
        first_unknown[window][port] = $sformatf("%0d'b%s at %0.1f ns, %s cycle %0d", width, bits, $realtime,
                                                clock, cycle);
      end
      unknown[window][port]++;
    end
  endfunction

  // Sample the core-side ports between edges, each once the interface says it is known
  always @(negedge clk) begin
    if (window == RESET) begin
      if (clk_cycle >= core_low_from) begin
        sample(TREADY, 16'(s_axis_tready), 1, "clk", clk_cycle);
      end
      if (clk_cycle >= valid_low_from) begin
        sample(TVALID, 16'(m_axis_tvalid), 1, "clk", clk_cycle);
      end
    end else if (clk_cycle >= core_known_from) begin
      sample(TREADY, 16'(s_axis_tready), 1, "clk", clk_cycle);
      sample(TVALID, 16'(m_axis_tvalid), 1, "clk", clk_cycle);
      sample(TLAST, 16'(m_axis_tlast), 1, "clk", clk_cycle);
      sample(TKEEP, 16'(m_axis_tkeep), 8, "clk", clk_cycle);
      sample(TUSER, m_axis_tuser, 16, "clk", clk_cycle);
    end
  end

  // Sample the APB-side ports the same way
  always @(negedge pclk) begin
    if (window == RESET) begin
      if (!presetn && pclk_cycle >= apb_low_from) begin
        sample(PREADY, 16'(apb_pready), 1, "pclk", pclk_cycle);
        sample(IRQ, 16'(irq), 1, "pclk", pclk_cycle);
      end
    end else if (pclk_cycle >= apb_known_from) begin
      sample(PREADY, 16'(apb_pready), 1, "pclk", pclk_cycle);
      sample(PSLVERR, 16'(apb_pslverr), 1, "pclk", pclk_cycle);
      sample(IRQ, 16'(irq), 1, "pclk", pclk_cycle);
    end
  end

  // Count the words that the mapper takes
  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      words <= words + 1;
    end
  end

  // Stall the mapper one cycle in five while traffic runs
  always @(negedge clk) begin
    m_axis_tready <= stalls && (clk_cycle % 5 != 2);
  end

  // One APB transfer, held until the access completes
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    $display("reset check: APB %s 0x%03h at %0.1f ns: prdata 0x%08h, pslverr %b", write ? "write" : "read",
             address, $realtime, apb_prdata, apb_pslverr);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Register accesses during the traffic: identity, interrupt enables, status and an unmapped address
  task automatic apb_traffic();
    apb_transfer(1'b0, 12'h000, 32'd0);
    apb_transfer(1'b1, 12'h01C, 32'd3);
    apb_transfer(1'b0, 12'h008, 32'd0);
    apb_transfer(1'b0, 12'h100, 32'd0);
  endtask

  // Stream the case's beats with the ingest handshake
  task automatic stream(string case_name);
    logic [67:0] beats [0:MAX_BEATS];
    logic [95:0] expected [0:MAX_BEATS];
    int          count;

    $readmemh({"tests/cases/", case_name, "/input.hex"}, beats);
    $readmemh({"tests/cases/", case_name, "/expect.hex"}, expected);
    count = int'(beats[0]);
    words_expected = int'(expected[0]);
    if ($isunknown(beats[0]) || count < 1 || count > MAX_BEATS) begin
      $fatal(1, "reset check: no beats in case %s", case_name);
    end
    $display("reset check: streaming %0d beats of case %s, %0d words expected", count, case_name, words_expected);
    for (int beat = 1; beat <= count; beat++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beats[beat][63:0];
      s_axis_tlast = beats[beat][64];
      s_axis_tuser = beats[beat][65];
      do begin
        @(posedge clk);
      end while (s_axis_tready !== 1'b1);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    $display("reset check: last beat taken at %0.1f ns", $realtime);
  endtask

  // Print each check and the closing count
  task automatic close();
    int passed;
    int failed;

    passed = 0;
    failed = 0;
    for (int w = 0; w < WINDOWS; w++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (!watched[w][p]) begin
          continue;
        end
        if (samples[w][p] == 0) begin
          failed++;
          $display("reset check: FAIL %s %s: never sampled", port_name[p], window_name[w]);
        end else if (unknown[w][p] > 0) begin
          failed++;
          $display("reset check: FAIL %s %s: unknown in %0d of %0d samples, first %s", port_name[p],
                   window_name[w], unknown[w][p], samples[w][p], first_unknown[w][p]);
        end else begin
          passed++;
          $display("reset check: pass %s %s (%0d samples)", port_name[p], window_name[w], samples[w][p]);
        end
      end
    end
    if (start_unknown) begin
      passed++;
      $display("reset check: pass the registered ports start unknown");
    end else begin
      failed++;
      $display("reset check: FAIL the registered ports start known, so the run is not from an unknown state");
    end
    if (words == words_expected) begin
      passed++;
      $display("reset check: pass every word of the case reached the mapper (%0d)", words);
    end else begin
      failed++;
      $display("reset check: FAIL %0d of %0d words of the case reached the mapper", words, words_expected);
    end
    $display("reset check: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "reset check: %0d checks failed", failed);
    end
    $finish;
  endtask

  initial begin
    string  case_name;
    longint traffic_start;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "short";
    end
    watched[RESET][TREADY] = 1'b1;
    watched[RESET][TVALID] = 1'b1;
    watched[RESET][PREADY] = 1'b1;
    watched[RESET][IRQ] = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      watched[IDLE][p] = 1'b1;
      watched[TRAFFIC][p] = 1'b1;
    end
    $display("reset check: rst_n low for %0d clk cycles, presetn low for %0d pclk cycles, from an unknown state",
             CORE_RESET_CYCLES, APB_RESET_CYCLES);

    // Turn the design's assertions off until both resets have acted. From an unknown state, an assertion
    // disabled by an unknown local reset would fail at the first edges.
    $assertoff(0, u_dut);

    // Make sure that the run starts unknown, before the first edge of either clock
    #(CLK_HALF_NS / 2.0);
    start_unknown = $isunknown({s_axis_tready, m_axis_tvalid, apb_pready, irq});
    $display("reset check: ports before the first edge: s_axis_tready %b, m_axis_tvalid %b, apb_pready %b, irq %b",
             s_axis_tready, m_axis_tvalid, apb_pready, irq);

    // Hold the inputs idle through both resets, with the mapper not ready
    wait (rst_n && presetn);
    @(negedge clk);
    window = IDLE;
    $asserton(0, u_dut);
    $display("reset check: both resets released, idle ports watched from clk cycle %0d and pclk cycle %0d",
             core_known_from, apb_known_from);
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
    end

    // Stream a short case with mapper stalls and register accesses
    window = TRAFFIC;
    stalls = 1'b1;
    traffic_start = clk_cycle;
    $display("reset check: traffic from clk cycle %0d", traffic_start);
    fork
      stream(case_name);
      apb_traffic();
    join
    while (words < words_expected && clk_cycle < traffic_start + TRAFFIC_LIMIT) begin
      @(negedge clk);
    end
    repeat (TAIL_CYCLES) begin
      @(negedge clk);
    end
    $display("reset check: %0d words out by clk cycle %0d", words, clk_cycle);
    close();
  end

  // Stop a run that hangs, with its checks
  initial begin
    #((CORE_RESET_CYCLES + IDLE_CYCLES + 2 * TRAFFIC_LIMIT) * 2.0 * CLK_HALF_NS + 1000.0);
    $display("reset check: FAIL the run did not finish, %0d words out", words);
    close();
  end

endmodule
