// Rate matcher top-level testbench

module ratematch_tb;

  // reset lengths and settling, from the specification
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RESET_SETTLE = 8;
  localparam int TREADY_RESET_EDGES = 3;
  localparam int TVALID_RESET_EDGES = 5;
  localparam int APB_RESET_SEEN = 4;
  localparam int LTE_DRAIN_CYCLES = 200;

  // latency: 15 cycles from the first macro read to the first word on the port, plus one per start-read conflict
  localparam int READ_TO_PORT = 15;

  // The latency run opens the mapper port this many cycles after the descriptor of a block that lower lanes wait for,
  // so that the block is steered while they still hold their blocks
  localparam int HOLD_RELEASE = 16;

  localparam int WATCHDOG_IDLE = 3000;

  // the mapper port stays closed at the start of a run until this many blocks are in, or ingest stalls this long
  localparam int FILL_BLOCKS = 8;
  localparam int FILL_IDLE = 300;

  // The apb run fills the descriptor queue in bursts. The queue stays full for only a few clk cycles of each burst,
  // and a STATUS read samples one cycle, so each burst starts BURST_SHIFT cycles later against pclk than the one
  // before, and its reads start READ_WAIT pclk cycles after the burst's first pclk edge.
  localparam int BURSTS = 14;
  localparam int BURST_SHIFT = 3;
  localparam int READ_WAIT = 2;
  localparam int BURST_READS = 2;

  localparam int ARBITER_WAIT = 3;
  localparam int ERROR_LIMIT = 30;

  // registers
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] DROP_COUNT = 12'h00C;
  localparam logic [11:0] LENGTH_ERROR_COUNT = 12'h010;
  localparam logic [11:0] BLOCK_COUNT = 12'h014;
  localparam logic [11:0] IRQ_STATUS = 12'h018;
  localparam logic [11:0] IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] LAST_DROP = 12'h020;

  // stepping: C reads revision 1 in ID and sets STATUS bit 5 while the descriptor queue is full
`ifdef RM_STEPPING_AB
  localparam logic [31:0] ID_VALUE = 32'h524D_0100;
  localparam bit QUEUE_FULL_BIT = 0;
`else
  localparam logic [31:0] ID_VALUE = 32'h524D_0101;
  localparam bit QUEUE_FULL_BIT = 1;
`endif

  // beat kinds and stall modes
  localparam int STRAY = 0;
  localparam int HEADER0 = 1;
  localparam int HEADER1 = 2;
  localparam int DATA = 3;
  localparam int BLOCK_DONE = 2;
  localparam int NEVER = 0;
  localparam int MILD = 1;
  localparam int HARSH = 2;

  // clocks and resets
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn;
  real  period_ns = 1.0;
  real  pclk_stretch_ns = 0.0;

  // ingest port
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic        s_axis_tuser;

  // mapper port
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 0;
  logic        m_axis_tlast;
  logic [7:0]  m_axis_tkeep;
  logic [15:0] m_axis_tuser;

  // configuration port
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        core_reset_request;

  // test ports
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  // run settings
  string test_name = "";
  string case_name = "";
  int    seed = 1;

  // cycle engine state
  longint cycle = 0;
  longint progress_cycle = 0;
  longint cycle_limit = 400000;
  longint last_mvalid_cycle = 0;
  longint release_cycle = -1;
  int     core_reset_edges = 0;
  bit     core_reset_pending = 0;
  bit     core_armed = 0;
  bit     apb_armed = 0;
  bit     waiting_tready = 0;
  bit     reset_reported = 0;
  int     tready_rise_worst = 0;
  int     core_resets = 0;
  int     done_at_release = 0;
  bit     keep_traffic = 0;
  int     traffic_from = 0;
  int     replays = 0;
  int     m_ready_force = -1;
  longint ingest_disabled_cycle = -1;
  longint last_block_end_cycle = -1;
  int     errors = 0;
  bit     finishing = 0;
  int     nr_data_block = -1;
  int     nr_failed_block = -1;
  longint lte_data_cycle = -1000000;
  int     pclk_since_release = 0;
  bit     filling = 0;
  int     fill_target = 0;
  int     data_done_count = 0;
  longint fill_progress_cycle = 0;
  longint trace_from = -1;
  longint trace_to = -1;
  bit     show_blocks = 0;
  int     error_limit = ERROR_LIMIT;
  bit     latency_run = 0;
  bit     holding = 0;
  longint hold_release_cycle = -1;
  bit     status_watch = 0;
  bit     status_watching = 0;

  // Clock, with the period from +period_ns
  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = period_ns / 2.0;
    clk = 0;
    forever begin
      #(half * 1ns);
      clk = 1;
      #(half * 1ns);
      clk = 0;
    end
  end

  // APB clock, 10 ns, its phase set by +seed and stretched by the reset runs
  initial begin
    int phase;
    phase = 1;
    void'($value$plusargs("seed=%d", phase));
    phase = phase < 0 ? -phase : phase;
    pclk = 0;
    #((0.25 + real'(phase % 10)) * 1ns);
    forever begin
      pclk = 1;
      #5ns;
      pclk = 0;
      #((5.0 + pclk_stretch_ns) * 1ns);
      pclk_stretch_ns = 0.0;
    end
  end

  ratematch_top dut (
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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  rm_tb_case u_case ();

  rm_tb_scoreboard u_scoreboard ();

  rm_tb_source u_source (
    .tdata (s_axis_tdata),
    .tvalid(s_axis_tvalid),
    .tlast (s_axis_tlast),
    .tuser (s_axis_tuser)
  );

  rm_tb_apb u_apb (
    .pclk              (pclk),
    .presetn           (presetn),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .irq               (irq),
    .core_reset_request(core_reset_request)
  );

  rm_tb_stall u_ready_stall ();

  rm_tb_stall u_gap_stall ();

  rm_tb_axis_check #(.WIDTH(89), .NAME("m_axis")) u_m_check ();

  rm_tb_axis_check #(.WIDTH(66), .NAME("s_axis")) u_s_check ();

  rm_tb_ingest_hold u_ingest_hold ();

  rm_tb_queue #(.FULL_BIT(QUEUE_FULL_BIT)) u_queue ();

  // Failures

  function automatic int error_total();
    return errors + u_case.errors + u_scoreboard.errors + u_apb.errors + u_m_check.errors + u_s_check.errors
           + u_ingest_hold.errors + u_queue.errors;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void verdict();
    int total;
    total = error_total();
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("run %s on %s: %0d blocks, %0d words, %0d cycles", test_name, case_name, u_scoreboard.done_count,
               u_scoreboard.word_count, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s on %s", total, test_name, case_name);
    end
    $finish;
  endfunction

  // Core reset

  always @(posedge pclk) begin
    if (pclk_since_release < 1000) begin
      pclk_since_release++;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges++;
    end
  end

  // Start a core reset now; the caller is between clock edges
  function automatic void core_reset_start();
    rst_n = 0;
    core_reset_edges = 0;
    reset_reported = 0;
    core_resets++;
    u_source.flush();
    nr_data_block = -1;
    u_ingest_hold.clear();
    u_s_check.clear();
    u_m_check.clear();
    u_queue.clear();
    ingest_disabled_cycle = -1;
    progress_cycle = cycle;
  endfunction

  // presetn with the core: both resets fall together
  always @(posedge core_reset_request) begin
    core_reset_start();
  end

  // End the core reset: the old traffic is gone, and the next stream starts in this cycle
  function automatic void core_reset_end();
    rst_n = 1;
    release_cycle = cycle;
    waiting_tready = 1;
    u_scoreboard.abandon_all();
    done_at_release = u_scoreboard.done_count;
    pclk_since_release = 0;
    progress_cycle = cycle;
    core_armed = 1;
  endfunction

  // Register the blocks of descriptors [first, stop) and queue their beats
  function automatic void push_case(int first, int stop, bit latency_mode);
    int start_beat;
    int end_beat;
    int d;
    int block;
    bit last_data;
    int pause;
    bit wait_idle;
    if (first >= stop) begin
      return;
    end
    start_beat = first == 0 ? 0 : u_case.desc_header0[first];
    end_beat = stop == u_case.descriptor_count ? u_case.beat_count - 1 : u_case.desc_header0[stop] - 1;
    block = -1;
    for (int b = start_beat; b <= end_beat; b++) begin
      d = u_case.beat_descriptor[b];
      if (u_case.beat_kind[b] == HEADER0) begin
        block = -1;
        if (!u_case.desc_dropped[d]) begin
          block = u_scoreboard.add_block(d, u_case.desc_tag[d], u_case.desc_mode[d], u_case.desc_qm[d],
                                         u_case.desc_e[d], u_case.desc_expect_start[d], u_case.desc_words[d],
                                         u_case.desc_beats[d]);
        end
      end
      last_data = u_case.beat_kind[b] == DATA && b == u_case.desc_data_last[d];
      pause = 0;
      wait_idle = 0;
      if (latency_mode && u_case.beat_kind[b] == HEADER0) begin
        wait_idle = d == 0 || !lane_holder(d - 1);
      end
      if (latency_mode && u_case.beat_kind[b] == DATA && b == u_case.desc_data_first[d] && !lane_holder(d)) begin
        pause = 256;
        wait_idle = 1;
      end
      u_source.push(u_case.data(b), u_case.last(b), u_case.user(b), u_case.beat_kind[b],
                    u_case.beat_kind[b] == STRAY ? -1 : block, last_data, pause, wait_idle);
    end
  endfunction

  // In the latency run every block of a transport block but its last holds a lower lane, so that the last block
  // starts in the lane above them
  function automatic bit lane_holder(int d);
    return d + 1 < u_case.descriptor_count && u_case.next_first(d + 1) != d + 1;
  endfunction

  // First descriptor of the transport block of descriptor d
  function automatic int group_start(int d);
    int start;
    start = d;
    while (start > 0 && !u_case.desc_first[start]) begin
      start--;
    end
    return start;
  endfunction

  // Queue one descriptor again, optionally with a pause before a data beat and a surplus beat with its own pause
  function automatic int push_block(int d, int pause_beat, int pause, bit surplus, int surplus_pause);
    int block;
    int data_beat;
    bit is_last;
    block = u_scoreboard.add_block(d, u_case.desc_tag[d], u_case.desc_mode[d], u_case.desc_qm[d], u_case.desc_e[d],
                                   u_case.desc_expect_start[d], u_case.desc_words[d], u_case.desc_beats[d]);
    u_source.push(u_case.data(u_case.desc_header0[d]), 0, 1, HEADER0, block, 0, 0, 0);
    u_source.push(u_case.data(u_case.desc_header1[d]), 0, 1, HEADER1, block, 0, 0, 0);
    data_beat = 0;
    for (int b = u_case.desc_data_first[d]; b <= u_case.desc_data_last[d]; b++) begin
      is_last = b == u_case.desc_data_last[d];
      u_source.push(u_case.data(b), is_last && !surplus, 0, DATA, block, is_last && !surplus,
                    data_beat == pause_beat ? pause : 0, 0);
      data_beat++;
    end
    if (surplus) begin
      u_source.push(64'hA5A5_0F0F_3C3C_9696, 1, 0, DATA, block, 1, surplus_pause, 0);
    end
    return block;
  endfunction

  // Queue a descriptor that fails the Qm check alone, with one data beat
  function automatic void push_bad_descriptor();
    logic [63:0] beat0;
    logic [63:0] beat1;
    beat0 = '0;
    beat0[1:0] = 2'd1;
    beat0[2] = 1'b1;
    beat0[17:4] = 14'd176;
    beat0[49:32] = 18'd300;
    beat0[55:52] = 4'd3;
    beat0[61:56] = 6'd63;
    beat1 = '0;
    beat1[14:0] = 15'd528;
    beat1[24:16] = 9'd8;
    beat1[62:32] = 31'h1234_567;
    u_source.push(beat0, 0, 1, HEADER0, -1, 0, 0, 0);
    u_source.push(beat1, 0, 1, HEADER1, -1, 0, 0, 0);
    u_source.push(64'h0123_4567_89AB_CDEF, 1, 0, DATA, -1, 0, 0, 0);
  endfunction

  // Cycle engine: at each falling edge sample the outputs, then drive the inputs for the next rising edge

  always @(negedge clk) begin
    if (!finishing) begin
      step();
    end
  end

  function automatic void step();
    bit m_ready;
    bit gap;
    bit idle;
    logic s_ready;
    int started_before;

    cycle++;
    rm_tb_macro_log::cycle = cycle;

    // Sequence the core reset
    if (!rst_n) begin
      if (core_reset_edges >= CORE_RESET_CYCLES) begin
        core_reset_end();
      end
    end else if (core_reset_pending) begin
      core_reset_pending = 0;
      core_reset_start();
    end

    // Check for unknown control outputs
    if (core_armed && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
      fail($sformatf("unknown control output: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b", s_axis_tready,
                     m_axis_tvalid, m_axis_tlast));
    end
    if (apb_armed && $isunknown({apb_pready, apb_pslverr, irq})) begin
      fail($sformatf("unknown control output: apb_pready %b apb_pslverr %b irq %b", apb_pready, apb_pslverr, irq));
    end

    // Ports go quiet once the reset has passed the reset trees
    if (!rst_n && !reset_reported) begin
      if (core_reset_edges >= TREADY_RESET_EDGES && s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready high after %0d clk edges of rst_n", core_reset_edges));
        reset_reported = 1;
      end
      if (core_reset_edges >= TVALID_RESET_EDGES && m_axis_tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid high after %0d clk edges of rst_n", core_reset_edges));
        reset_reported = 1;
      end
    end
    if (rst_n && waiting_tready) begin
      if (s_axis_tready === 1'b1) begin
        waiting_tready = 0;
        if (int'(cycle - release_cycle) > tready_rise_worst) begin
          tready_rise_worst = int'(cycle - release_cycle);
        end
      end else if (cycle - release_cycle > RESET_SETTLE) begin
        fail($sformatf("s_axis_tready still low %0d cycles after rst_n rose", cycle - release_cycle));
        waiting_tready = 0;
      end
    end

    // Print the ports between +trace_from and +trace_to
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("trace %0d: s valid %b ready %b user %b last %b kind %0d | m valid %b user %h last %b", cycle,
               s_axis_tvalid, s_axis_tready, s_axis_tuser, s_axis_tlast, u_source.current_kind, m_axis_tvalid,
               m_axis_tuser, m_axis_tlast);
    end

    // Mapper port, closed until the first reset has acted
    m_ready = m_ready_force >= 0 ? m_ready_force[0] : !u_ready_stall.stall();
    m_ready = m_ready && core_armed && !filling && !holding;
    m_axis_tready = m_ready;
    started_before = u_scoreboard.started_count;
    if (rst_n) begin
      u_m_check.observe(cycle, m_axis_tvalid, m_ready, {m_axis_tuser, m_axis_tkeep, m_axis_tlast, m_axis_tdata});
    end else begin
      u_m_check.clear();
    end
    if (m_axis_tvalid === 1'b1) begin
      last_mvalid_cycle = cycle;
      if (m_ready) begin
        u_scoreboard.word(cycle, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser);
        progress_cycle = cycle;
        if (u_scoreboard.started_count != started_before) begin
          u_queue.block_started(u_scoreboard.last_started);
        end
      end else begin
        u_scoreboard.stall_count++;
      end
    end

    // Keep the source busy in the runs that need steady traffic
    if (keep_traffic && rst_n && u_source.pending() < 8) begin
      push_case(traffic_from, u_case.descriptor_count, 0);
      replays++;
    end

    // Ingest port: tready stays high from the first to the last data beat of an accepted NR block. A lane still
    // taking turbo data has no ingest credit, so a block that starts soon after turbo data is not held to this.
    if (rst_n && nr_data_block >= 0 && nr_data_block != nr_failed_block && s_axis_tready !== 1'b1
        && u_scoreboard.block_data_first[nr_data_block] > lte_data_cycle + LTE_DRAIN_CYCLES) begin
      fail($sformatf("s_axis_tready low inside the data of NR block tag %0d", u_scoreboard.block_tag[nr_data_block]));
      nr_failed_block = nr_data_block;
    end
    gap = u_gap_stall.stall();
    idle = u_scoreboard.first_open >= u_source.head_block() && cycle - last_mvalid_cycle > 16;
    s_ready = s_axis_tready;
    if (rst_n) begin
      u_ingest_hold.observe(cycle, s_ready === 1'b1);
      u_source.step(s_ready === 1'b1, gap, idle);
      u_s_check.observe(cycle, s_axis_tvalid, s_ready === 1'b1, {s_axis_tuser, s_axis_tlast, s_axis_tdata});
    end else begin
      u_s_check.clear();
    end
    if (u_source.accepted && rst_n) begin
      progress_cycle = cycle;
      fill_progress_cycle = cycle;
      if (u_source.accepted_kind == HEADER1 && u_source.accepted_block >= 0) begin
        u_queue.descriptor(u_source.accepted_block);
      end
      if (u_source.accepted_kind == DATA && u_source.accepted_block >= 0) begin
        u_ingest_hold.data_beat(u_source.accepted_block, cycle,
                                u_scoreboard.block_data_beats[u_source.accepted_block] == 0,
                                u_source.accepted_last_data);
        u_scoreboard.data_beat(u_source.accepted_block, cycle, u_source.accepted_last_data);
        if (u_source.accepted_last_data) begin
          data_done_count++;
        end
        if (u_scoreboard.block_mode[u_source.accepted_block] != 0) begin
          nr_data_block = u_source.accepted_last_data ? -1 : u_source.accepted_block;
        end else begin
          lte_data_cycle = cycle;
        end
      end
      if (u_source.accepted_kind == DATA && s_axis_tlast) begin
        last_block_end_cycle = cycle;
      end
      if (latency_run && u_source.accepted_block >= 0) begin
        hold_lanes(u_scoreboard.block_desc[u_source.accepted_block], u_source.accepted_kind);
      end
      if (u_source.accepted_kind == HEADER0 && ingest_disabled_cycle >= 0 && cycle > ingest_disabled_cycle + 4
          && cycle > last_block_end_cycle + 1) begin
        fail("a descriptor was accepted while CONTROL held ingest disabled");
      end
    end
    if (ingest_disabled_cycle >= 0 && cycle > ingest_disabled_cycle + 4 && !u_source.inside_block
        && cycle > last_block_end_cycle + 1 && s_ready === 1'b1) begin
      fail("s_axis_tready high between blocks while CONTROL held ingest disabled");
      ingest_disabled_cycle = -1;
    end

    // Open the mapper port once the block above the held lanes is steered
    if (holding && hold_release_cycle >= 0 && cycle >= hold_release_cycle) begin
      holding = 0;
      hold_release_cycle = -1;
      $display("cycle %0d: mapper port opened for the held lanes", cycle);
    end

    // Record the descriptor queue's bounds
    u_queue.sample(cycle);

    // Open the mapper port once every lane holds its blocks
    if (filling && (data_done_count >= fill_target || cycle - fill_progress_cycle > FILL_IDLE)) begin
      filling = 0;
      $display("cycle %0d: mapper port opened with the data of %0d blocks in", cycle, data_done_count);
    end

    // Watchdog
    if (cycle - progress_cycle > WATCHDOG_IDLE && (u_source.pending() > 0 || u_scoreboard.outstanding > 0)) begin
      fail($sformatf("watchdog: no beat accepted and no word delivered for %0d cycles, %0d beats queued, %s",
                     WATCHDOG_IDLE, u_source.pending(), u_scoreboard.oldest_due()));
      finishing = 1;
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      finishing = 1;
    end
    if (error_total() >= error_limit) begin
      finishing = 1;
    end
    if (finishing) begin
      u_scoreboard.final_check(cycle);
      verdict();
    end
  endfunction

  // Close the mapper port at the descriptor of a block that holds a lane, and plan to open it after the descriptor of
  // the block that the held lanes make wait
  function automatic void hold_lanes(int d, int kind);
    if (kind == HEADER0 && lane_holder(d)) begin
      holding = 1;
    end
    if (kind == HEADER1 && holding && !lane_holder(d)) begin
      hold_release_cycle = cycle + HOLD_RELEASE;
    end
  endfunction

  // Waits for the test threads, which move on rising edges between the engine's steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_done();
    longint shown;
    shown = cycle;
    do begin
      @(posedge clk);
      if (cycle - shown >= 2000) begin
        shown = cycle;
        $display("cycle %0d: %0d blocks done, %0d due, %0d beats queued", cycle, u_scoreboard.done_count,
                 u_scoreboard.outstanding, u_source.pending());
      end
    end while (u_source.pending() > 0 || u_scoreboard.outstanding > 0);
  endtask

  // Stop the endless traffic at the end of a replay and let every block out
  task automatic drain();
    keep_traffic = 0;
    wait_done();
    wait_cycles(40);
  endtask

  // Register access helpers: an access while the core runs takes 4 to 8 pclk cycles, setup included

  task automatic check_length(input int shortest, input int longest, input string what);
    if (u_apb.last_length < shortest || u_apb.last_length > longest) begin
      fail($sformatf("%s took %0d pclk cycles, expected %0d to %0d", what, u_apb.last_length, shortest, longest));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit completed;
    u_apb.transfer(1, 0, address, '0, -1, 0, value, error, completed);
    if (completed && error) begin
      fail($sformatf("read of 0x%03h ended with PSLVERR", address));
    end else if (completed) begin
      check_length(4, 8, $sformatf("read of 0x%03h", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    bit completed;
    u_apb.transfer(1, 1, address, value, -1, 0, unused, error, completed);
    if (completed && error) begin
      fail($sformatf("write of 0x%08h to 0x%03h ended with PSLVERR", value, address));
    end else if (completed) begin
      check_length(4, 8, $sformatf("write to 0x%03h", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  // Read STATUS and check bit 5 against the descriptor queue over the read's cycles
  task automatic status_read(output logic [31:0] value, input string what);
    longint start;
    bit error;
    bit completed;
    start = cycle;
    u_apb.transfer(1, 0, STATUS, '0, -1, 0, value, error, completed);
    if (completed && error) begin
      fail($sformatf("%s: read of STATUS ended with PSLVERR", what));
    end else if (completed) begin
      check_length(4, 8, what);
      u_queue.check(value, start, cycle, what);
    end
  endtask

  task automatic status_expect(input logic [31:0] expected, input string what);
    logic [31:0] value;
    status_read(value, what);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, STATUS, value, expected));
    end
  endtask

  // Read STATUS over and over while the stream runs
  task automatic watch_status();
    logic [31:0] value;
    status_watching = 1;
    while (status_watch) begin
      status_read(value, "STATUS during traffic");
      wait_pclk(2);
    end
    status_watching = 0;
  endtask

  // Poll a register until its masked value matches, for up to count reads
  task automatic apb_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                          input int count, input string what);
    logic [31:0] value;
    for (int i = 0; i < count; i++) begin
      apb_read(address, value);
      if ((value & mask) === expected) begin
        return;
      end
      wait_pclk(4);
    end
    fail($sformatf("%s: register 0x%03h still reads 0x%08h after %0d reads", what, address, value, count));
  endtask

  task automatic expect_irq(input bit expected, input string what);
    wait_pclk(6);
    if (irq !== expected) begin
      fail($sformatf("%s: irq is %b, expected %b", what, irq, expected));
    end
  endtask

  // Runs

  // Stream the case; with fill set, the mapper port stays closed until the lanes hold FILL_BLOCKS blocks, so that
  // lanes 2 and 3 take blocks too. At each refill point of the case, every earlier block leaves first and the lanes
  // are filled again, so that the next eight blocks also go to lanes 0, 0, 1, 1, 2, 2, 3 and 3.
  task automatic run_stream(int ready_mode, int gap_mode, bit fill);
    int first;
    int stop;
    u_ready_stall.configure(ready_mode, seed);
    u_gap_stall.configure(gap_mode, seed + 1000);
    status_watch = 1;
    fork
      watch_status();
    join_none
    wait_pclk(1);
    first = 0;
    for (int group = 0; group <= (fill ? u_case.refill_count : 0); group++) begin
      stop = fill && group < u_case.refill_count ? u_case.refill_at[group] : u_case.descriptor_count;
      if (group > 0) begin
        $display("cycle %0d: lanes refilled from descriptor %0d", cycle, first);
      end
      fill_target = data_done_count + FILL_BLOCKS;
      fill_progress_cycle = cycle;
      filling = fill;
      push_case(first, stop, 0);
      wait_done();
      first = stop;
    end
    status_watch = 0;
    while (status_watching) begin
      @(posedge pclk);
    end
  endtask

  task automatic report_workload();
    longint window_start;
    longint window_end;
    real output_rate;
    real ingest_rate;
    int worst;
    output_rate = u_scoreboard.output_gbps(period_ns, window_start, window_end);
    ingest_rate = u_scoreboard.ldpc_ingest_gbps(period_ns, worst);
    $display("steady state with four lanes: cycles %0d to %0d, %.3f bits per ns", window_start, window_end,
             output_rate);
    if (worst >= 0) begin
      $display("slowest LDPC ingest: tag %0d, %0d data beats from cycle %0d to %0d", u_scoreboard.block_tag[worst],
               u_scoreboard.block_data_beats[worst], u_scoreboard.block_data_first[worst],
               u_scoreboard.block_data_last[worst]);
    end
    if (window_start < 0) begin
      fail("no steady state: not every lane emitted a word");
    end
    $display("FIGURE output_gbps %.1f", output_rate);
    $display("FIGURE ldpc_ingest_gbps %.1f", ingest_rate);
  endtask

  // Cycles from a block's first word to its last against the beats that its E needs. Words of other lanes can move
  // a shared block's span by a few cycles, so blocks alone on the port give the exact figure.
  task automatic report_beats();
    int beat_width;
    int beats;
    int span;
    int excess;
    int kind;
    int alone [2];
    int shared [2];
    int worst_alone [2];
    int worst_shared [2];
    for (int i = 0; i < 2; i++) begin
      alone[i] = 0;
      shared[i] = 0;
      worst_alone[i] = 0;
      worst_shared[i] = 0;
    end
    for (int b = 0; b < u_scoreboard.block_count; b++) begin
      if (u_scoreboard.block_state[b] != BLOCK_DONE || u_scoreboard.block_words[b] < 2) begin
        continue;
      end
      kind = u_scoreboard.block_mode[b] == 0 ? 0 : 1;
      beat_width = u_scoreboard.block_qm[b] == 6 ? 6 : 8;
      beats = (u_scoreboard.block_e[b] + beat_width - 1) / beat_width;
      span = int'(u_scoreboard.block_last_word[b] - u_scoreboard.block_first_word[b]);
      excess = span - (beats - 2);
      $write("%s tag %0d (descriptor %0d): E %0d, Qm %0d, %0d beats, first to last word %0d cycles, ",
             string'(kind == 0 ? "LTE" : "NR"), u_scoreboard.block_tag[b], u_scoreboard.block_desc[b],
             u_scoreboard.block_e[b], u_scoreboard.block_qm[b], beats, span);
      $display("%0d over E/b, %s, %0d port stalls", excess, string'(u_scoreboard.block_shared[b] ? "shared" : "alone"),
               u_scoreboard.block_stalls[b]);
      if (u_scoreboard.block_shared[b]) begin
        shared[kind]++;
        worst_shared[kind] = excess > worst_shared[kind] ? excess : worst_shared[kind];
      end else begin
        alone[kind]++;
        worst_alone[kind] = excess > worst_alone[kind] ? excess : worst_alone[kind];
      end
    end
    $display("beats per block, LTE: worst %0d cycles over E/b in %0d blocks alone, %0d in %0d shared", worst_alone[0],
             alone[0], worst_shared[0], shared[0]);
    $display("beats per block, NR: worst %0d cycles over E/b in %0d blocks alone, %0d in %0d shared", worst_alone[1],
             alone[1], worst_shared[1], shared[1]);
  endtask

  // Every block emits one beat a cycle, short turbo blocks included. A block whose words met no port stall therefore
  // spans its beats less the two of the first word, plus the arbiter's wait.
  function automatic void check_rates();
    int beat_width;
    int beats;
    int k;
    int span;
    int excess;
    int checked;
    int worst;
    checked = 0;
    worst = 0;
    for (int b = 0; b < u_scoreboard.block_count; b++) begin
      k = u_case.desc_k[u_scoreboard.block_desc[b]];
      if (show_blocks) begin
        $write("block %0d: descriptor %0d, tag %0d, mode %0d, K %0d, E %0d, lane %0d, ", b, u_scoreboard.block_desc[b],
               u_scoreboard.block_tag[b], u_scoreboard.block_mode[b], k, u_scoreboard.block_e[b],
               u_scoreboard.block_lane[b]);
        $display("words %0d to %0d, port stalls %0d", u_scoreboard.block_first_word[b], u_scoreboard.block_last_word[b],
                 u_scoreboard.block_stalls[b]);
      end
      if (u_scoreboard.block_state[b] != BLOCK_DONE || u_scoreboard.block_words[b] < 2
          || u_scoreboard.block_stalls[b] != 0) begin
        continue;
      end
      beat_width = u_scoreboard.block_qm[b] == 6 ? 6 : 8;
      beats = (u_scoreboard.block_e[b] + beat_width - 1) / beat_width;
      span = int'(u_scoreboard.block_last_word[b] - u_scoreboard.block_first_word[b]);
      excess = span - (beats - 2);
      checked++;
      worst = excess > worst ? excess : worst;
      if (excess > ARBITER_WAIT) begin
        fail($sformatf("rate: tag %0d (descriptor %0d, lane %0d): %0d cycles from first to last word for %0d beats",
                       u_scoreboard.block_tag[b], u_scoreboard.block_desc[b], u_scoreboard.block_lane[b], span,
                       beats));
      end
    end
    $display("rate: %0d blocks met no port stall, worst %0d cycles over one beat a cycle (limit %0d)", checked, worst,
             ARBITER_WAIT);
  endfunction

  task automatic test_workload();
    run_stream(NEVER, NEVER, 0);
    report_workload();
  endtask

  task automatic test_sweep();
    run_stream(MILD, MILD, 1);
    report_beats();
  endtask

  task automatic test_stalls();
    run_stream(HARSH, HARSH, 1);
  endtask

  task automatic test_qm();
    run_stream(MILD, MILD, 0);
  endtask

  task automatic test_malformed();
    run_stream(MILD, MILD, 0);
    wait_cycles(40);
    apb_expect(DROP_COUNT, u_case.dropped_count, "dropped descriptors");
    apb_expect(LENGTH_ERROR_COUNT, u_case.length_error_count, "length errors");
    apb_expect(LAST_DROP, u_case.last_drop_bits, "check bits of the last dropped descriptor");
    apb_expect(IRQ_STATUS, {30'd0, u_case.length_error_count > 0, u_case.dropped_count > 0}, "interrupt status");
    apb_expect(BLOCK_COUNT, u_case.accepted_count, "blocks emitted");
    $display("registers: %0d dropped, %0d length errors, last drop bits 0x%02h, %0d blocks", u_case.dropped_count,
             u_case.length_error_count, u_case.last_drop_bits, u_case.accepted_count);
  endtask

  task automatic test_latency();
    int limit;
    int read_limit;
    int lanes_needed;
    int conflicts;
    int set;
    int d;
    int lane;
    int expected_lane;
    int from_ingest;
    int from_read;
    longint read_cycle;
    int worst [2];
    int worst_read [2];
    int counted [2];
    int lane_worst [4][2];
    int lane_counted [4][2];
    int lane_holds [4];
    read_limit = READ_TO_PORT;
    void'($value$plusargs("read_to_port=%d", read_limit));
    if (read_limit != READ_TO_PORT) begin
      $display("latency limit lowered to %0d cycles from the first read, to test the check", read_limit);
    end
    lanes_needed = 4;
    void'($value$plusargs("latency_lanes=%d", lanes_needed));
    u_ready_stall.configure(NEVER, seed);
    u_gap_stall.configure(NEVER, seed);
    rm_tb_macro_log::clear();
    latency_run = 1;
    push_case(0, u_case.descriptor_count, 1);
    wait_done();
    $display("register-file macros: %0d placed of %0d, %0d read and write phases logged", rm_tb_macro_log::macros -
             rm_tb_macro_log::unplaced, rm_tb_macro_log::macros, rm_tb_macro_log::event_count);
    if (rm_tb_macro_log::macros != 32 || rm_tb_macro_log::unplaced != 0 || rm_tb_macro_log::lost != 0) begin
      fail($sformatf("latency: %0d register-file macros, %0d not placed in a lane and set, %0d phases lost, need 32",
                     rm_tb_macro_log::macros, rm_tb_macro_log::unplaced, rm_tb_macro_log::lost));
    end
    for (int kind = 0; kind < 2; kind++) begin
      worst[kind] = -1;
      worst_read[kind] = -1;
      counted[kind] = 0;
      for (int l = 0; l < 4; l++) begin
        lane_worst[l][kind] = -1;
        lane_counted[l][kind] = 0;
      end
    end
    for (int l = 0; l < 4; l++) begin
      lane_holds[l] = 0;
    end
    for (int b = 0; b < u_scoreboard.block_count; b++) begin
      int kind;
      if (u_scoreboard.block_state[b] != BLOCK_DONE) begin
        continue;
      end
      kind = u_scoreboard.block_mode[b] == 0 ? 0 : 1;
      d = u_scoreboard.block_desc[b];
      lane = u_scoreboard.block_lane[b];

      // Count the blocks that only hold a lower lane
      if (lane_holder(d)) begin
        lane_holds[lane]++;
        continue;
      end

      // Check that the held lanes moved the block up
      expected_lane = (d - group_start(d)) / 2;
      if (lane != expected_lane) begin
        fail($sformatf("latency: tag %0d started in lane %0d, but %0d blocks held the lanes below lane %0d",
                       u_scoreboard.block_tag[b], lane, d - group_start(d), expected_lane));
      end

      conflicts = u_case.desc_conflicts[d];
      limit = read_limit + conflicts;
      from_ingest = int'(u_scoreboard.block_first_word[b] - u_scoreboard.block_data_end[b]);
      read_cycle = rm_tb_macro_log::first_read(lane, u_scoreboard.block_data_first[b], set);
      $write("%s block tag %0d, Qm %0d, E %0d, lane %0d, %0d start-read conflicts: ", string'(kind == 0 ? "LTE" : "NR"),
             u_scoreboard.block_tag[b], u_scoreboard.block_qm[b], u_scoreboard.block_e[b], lane, conflicts);
      if (read_cycle < 0 || read_cycle > u_scoreboard.block_first_word[b]) begin
        $display("no first read found");
        fail($sformatf("latency: tag %0d, no read of its buffer set in lane %0d before its first word",
                       u_scoreboard.block_tag[b], lane));
        continue;
      end
      if (u_scoreboard.block_shared[b]) begin
        fail($sformatf("latency: tag %0d shared the port with another block, so its latency is not its own",
                       u_scoreboard.block_tag[b]));
      end

      // Count the read's cycle and the transfer's cycle both
      from_read = int'(u_scoreboard.block_first_word[b] - read_cycle) + 1;
      $display("first read on set %0d %0d cycles after the last data beat, first word %0d cycles from it (limit %0d)",
               set, int'(read_cycle - u_scoreboard.block_data_end[b]), from_read, limit);
      if (from_read > limit) begin
        fail($sformatf("latency: tag %0d (descriptor %0d, lane %0d) first word %0d cycles from its read, limit %0d",
                       u_scoreboard.block_tag[b], d, lane, from_read, limit));
      end
      counted[kind]++;
      worst[kind] = from_ingest > worst[kind] ? from_ingest : worst[kind];
      worst_read[kind] = from_read - conflicts > worst_read[kind] ? from_read - conflicts : worst_read[kind];
      lane_counted[lane][kind]++;
      if (from_read - conflicts > lane_worst[lane][kind]) begin
        lane_worst[lane][kind] = from_read - conflicts;
      end
    end

    // Report each lane, and fail a lane that measured no block of a mode
    for (int l = 0; l < 4; l++) begin
      $display("lane %0d: NR %0d blocks, worst %0d cycles less conflicts, LTE %0d blocks, worst %0d, %0d holders",
               l, lane_counted[l][1], lane_worst[l][1], lane_counted[l][0], lane_worst[l][0], lane_holds[l]);
      for (int kind = 0; kind < 2; kind++) begin
        if (l < lanes_needed && lane_counted[l][kind] == 0) begin
          fail($sformatf("latency: no %s block measured in lane %0d", string'(kind == 0 ? "LTE" : "NR"), l));
        end
      end
    end
    $write("worst latency from the first read, less conflicts: NR %0d cycles over %0d blocks, ", worst_read[1],
           counted[1]);
    $display("LTE %0d cycles over %0d blocks, limit %0d", worst_read[0], counted[0], read_limit);
    $display("worst time from the last data beat to the first word: NR %0d cycles, LTE %0d cycles", worst[1], worst[0]);
    $display("FIGURE latency_read_nr_cycles %0d", worst_read[1]);
    $display("FIGURE latency_read_lte_cycles %0d", worst_read[0]);
    $display("FIGURE latency_nr_cycles %0d", worst[1]);
    $display("FIGURE latency_lte_cycles %0d", worst[0]);
  endtask

  // Register file with traffic running
  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    bit completed;
    logic [11:0] unmapped [6];
    longint read_start;
    longint clear_start;
    longint clear_end;
    int lower;
    int upper;
    longint accepted_before;
    int first;
    int block;

    u_ready_stall.configure(MILD, seed);
    u_gap_stall.configure(MILD, seed + 1000);

    // Reset values
    apb_expect(ID, ID_VALUE, "ID after reset");
    apb_expect(CONTROL, 32'h1, "CONTROL after reset");
    status_expect(32'h0, "STATUS after reset");
    apb_expect(DROP_COUNT, 32'h0, "DROP_COUNT after reset");
    apb_expect(LENGTH_ERROR_COUNT, 32'h0, "LENGTH_ERROR_COUNT after reset");
    apb_expect(BLOCK_COUNT, 32'h0, "BLOCK_COUNT after reset");
    apb_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    apb_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    apb_expect(LAST_DROP, 32'h0, "LAST_DROP after reset");
    if (irq !== 1'b0) begin
      fail("irq high after reset");
    end

    // Unmapped addresses answer with PSLVERR and read zero
    unmapped = '{12'h002, 12'h005, 12'h024, 12'h028, 12'h100, 12'hFFC};
    foreach (unmapped[i]) begin
      u_apb.transfer(1, 0, unmapped[i], '0, -1, 0, data, error, completed);
      if (completed && (!error || data !== 32'h0)) begin
        fail($sformatf("read of unmapped 0x%03h: PSLVERR %b, PRDATA 0x%08h", unmapped[i], error, data));
      end
      check_length(4, 8, "access to an unmapped address");
    end
    u_apb.transfer(1, 1, 12'h024, 32'hFFFF_FFFF, -1, 0, data, error, completed);
    if (completed && !error) begin
      fail("write to unmapped 0x024 without PSLVERR");
    end
    u_apb.transfer(1, 1, 12'h01E, 32'hFFFF_FFFF, -1, 0, data, error, completed);
    if (completed && !error) begin
      fail("write to unaligned 0x01E without PSLVERR");
    end
    apb_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after unmapped writes");

    // Read-only registers ignore writes without an error
    apb_write(ID, 32'h0);
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_expect(ID, ID_VALUE, "ID after a write");
    status_expect(32'h0, "STATUS after a write");

    // Read-write registers hold only their own bits
    apb_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(IRQ_ENABLE, 32'h3, "IRQ_ENABLE after writing ones");
    apb_write(IRQ_ENABLE, 32'h0);
    apb_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writing zero");
    apb_write(CONTROL, 32'hFFFF_FFFE);
    apb_expect(CONTROL, 32'h0, "CONTROL with the enable cleared");
    apb_write(CONTROL, 32'h1);
    apb_expect(CONTROL, 32'h1, "CONTROL with the enable set");
    $display("cycle %0d: reset values, unmapped and read-only accesses done", cycle);

    // A dropped descriptor sets the status bit; irq follows IRQ_ENABLE
    push_bad_descriptor();
    keep_traffic = 1;
    apb_poll(IRQ_STATUS, 32'h1, 32'h1, 40, "drop status");
    apb_expect(DROP_COUNT, 32'h1, "DROP_COUNT after one drop");
    apb_expect(LAST_DROP, 32'h2, "LAST_DROP after a Qm failure");
    expect_irq(0, "drop with IRQ_ENABLE 0");
    apb_write(IRQ_ENABLE, 32'h1);
    expect_irq(1, "drop with IRQ_ENABLE 1");
    apb_write(IRQ_ENABLE, 32'h2);
    expect_irq(0, "drop with IRQ_ENABLE 2");
    apb_write(IRQ_STATUS, 32'h0);
    apb_expect(IRQ_STATUS, 32'h1, "IRQ_STATUS after writing zero");
    apb_write(IRQ_ENABLE, 32'h1);
    expect_irq(1, "drop enabled again");
    apb_write(IRQ_STATUS, 32'h1);
    expect_irq(0, "drop status cleared");
    apb_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing bit 0");
    apb_write(DROP_COUNT, 32'h7B);
    apb_expect(DROP_COUNT, 32'h0, "DROP_COUNT after a write");
    apb_write(LAST_DROP, 32'h0);
    apb_expect(LAST_DROP, 32'h0, "LAST_DROP after a write");
    $display("cycle %0d: drop status, W1C and irq done, %0d blocks out", cycle, u_scoreboard.done_count);

    // BLOCK_COUNT lies between the blocks seen complete before the read and those with data in by its end
    for (int i = 0; i < 3; i++) begin
      read_start = cycle;
      lower = 0;
      for (int b = 0; b < u_scoreboard.block_count; b++) begin
        if (u_scoreboard.block_state[b] == BLOCK_DONE && u_scoreboard.block_last_word[b] < read_start) begin
          lower++;
        end
      end
      apb_read(BLOCK_COUNT, value);
      upper = 0;
      for (int b = 0; b < u_scoreboard.block_count; b++) begin
        if (u_scoreboard.block_data_end[b] >= 0 && u_scoreboard.block_data_end[b] < cycle) begin
          upper++;
        end
      end
      if (int'(value) < lower || int'(value) > upper) begin
        fail($sformatf("BLOCK_COUNT reads %0d during traffic, expected %0d to %0d", value, lower, upper));
      end
      wait_cycles(150);
    end

    // Clear BLOCK_COUNT during traffic
    clear_start = cycle;
    apb_write(BLOCK_COUNT, 32'h1);
    clear_end = cycle;

    // Disable ingest: the block in progress completes and no other starts
    wait_cycles(100);
    apb_write(CONTROL, 32'h0);
    ingest_disabled_cycle = cycle;
    wait_cycles(400);
    status_read(value, "STATUS with ingest disabled");
    if (value[4] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h shows ingest inside a block with ingest disabled", value));
    end
    ingest_disabled_cycle = -1;
    accepted_before = u_source.accepted_total;
    apb_write(CONTROL, 32'h1);
    wait_cycles(200);
    if (u_source.accepted_total == accepted_before) begin
      fail("ingest did not resume after CONTROL enabled it");
    end
    $display("cycle %0d: ingest disable and enable done, %0d blocks out", cycle, u_scoreboard.done_count);

    // Read STATUS inside a paused block
    keep_traffic = 0;
    wait_done();
    void'(push_block(u_case.next_first(0), 1, 600, 0, 0));
    while (!u_source.pausing) begin
      @(posedge clk);
    end
    status_read(value, "STATUS inside a paused block");
    if (value[4] !== 1'b1 || value[3:0] == 4'h0) begin
      fail($sformatf("STATUS 0x%08h inside a paused block, expected bit 4 and a lane bit", value));
    end
    wait_done();

    // Hold the last expected beat and then the surplus beat. The block must not come out before its last expected
    // beat, and it may come out before the surplus beat, which the ingest discards.
    first = u_case.next_first(0);
    block = push_block(first, u_case.desc_beats[first] - 1, 600, 1, 600);
    wait_done();
    $display("cycle %0d: long block tag %0d, last expected beat at %0d, words %0d to %0d, surplus beat at %0d", cycle,
             u_scoreboard.block_tag[block], u_scoreboard.block_data_end[block],
             u_scoreboard.block_first_word[block], u_scoreboard.block_last_word[block],
             u_scoreboard.block_data_last[block]);
    apb_poll(LENGTH_ERROR_COUNT, 32'hFFFF, 32'h1, 20, "length error count");
    apb_expect(IRQ_STATUS, 32'h2, "IRQ_STATUS after a length error");
    expect_irq(0, "length error with IRQ_ENABLE 1");
    apb_write(IRQ_ENABLE, 32'h3);
    expect_irq(1, "length error with IRQ_ENABLE 3");
    apb_write(IRQ_STATUS, 32'h2);
    expect_irq(0, "length error status cleared");
    apb_write(LENGTH_ERROR_COUNT, 32'h0);
    apb_expect(LENGTH_ERROR_COUNT, 32'h0, "LENGTH_ERROR_COUNT after a write");

    // After the traffic: BLOCK_COUNT holds the blocks finished after the clear, STATUS is idle
    wait_cycles(40);
    lower = 0;
    upper = 0;
    for (int b = 0; b < u_scoreboard.block_count; b++) begin
      if (u_scoreboard.block_state[b] == BLOCK_DONE && u_scoreboard.block_data_end[b] > clear_end) begin
        lower++;
      end
      if (u_scoreboard.block_state[b] == BLOCK_DONE && u_scoreboard.block_last_word[b] > clear_start) begin
        upper++;
      end
    end
    apb_read(BLOCK_COUNT, value);
    if (int'(value) < lower || int'(value) > upper) begin
      fail($sformatf("BLOCK_COUNT reads %0d after a clear during traffic, expected %0d to %0d", value, lower, upper));
    end
    status_expect(32'h0, "STATUS when idle");
    apb_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS at the end");
    apb_expect(DROP_COUNT, 32'h0, "DROP_COUNT at the end");
    $display("cycle %0d: %0d replays, %0d blocks out, BLOCK_COUNT %0d", cycle, replays, u_scoreboard.done_count, value);

    queue_bursts();
  endtask

  // Fill the descriptor queue with the case's burst group, sent into idle lanes again and again
  task automatic queue_bursts();
    logic [31:0] value;
    int first;
    int set_before;
    int set_in_burst;
    longint start;
    if (u_case.refill_count == 0) begin
      fail({"case ", case_name, " has no burst group to fill the descriptor queue"});
      return;
    end
    first = u_case.refill_at[0];
    u_gap_stall.configure(NEVER, seed);
    set_before = u_queue.set_reads;
    for (int burst = 0; burst < BURSTS; burst++) begin

      // Send the burst at its own phase of pclk, and read STATUS while it fills the queue
      u_queue.restart_peak();
      set_in_burst = u_queue.set_reads;
      @(negedge pclk);
      fork
        begin
          wait_cycles(burst * BURST_SHIFT);
          start = cycle;
          push_case(first, u_case.descriptor_count, 0);
        end
        begin
          wait_pclk(READ_WAIT);
          for (int i = 0; i < BURST_READS; i++) begin
            status_read(value, $sformatf("STATUS in queue burst %0d", burst));
          end
        end
      join
      set_in_burst = u_queue.set_reads - set_in_burst;

      // Drain, then STATUS must be idle with bit 5 clear
      wait_done();
      wait_cycles(40);
      status_expect(32'h0, $sformatf("STATUS after queue burst %0d", burst));
      if (!u_queue.reached_full()) begin
        fail($sformatf("queue burst %0d: at most %0d descriptors queued, so the burst never filled the queue", burst,
                       u_queue.peak));
      end
      $display("cycle %0d: queue burst %0d from cycle %0d, bit 5 set in %0d of %0d reads", cycle, burst, start,
               set_in_burst, BURST_READS);
    end

    // C must have shown the full queue at least once
    if (QUEUE_FULL_BIT && u_queue.set_reads == set_before) begin
      fail($sformatf("STATUS bit 5 never read 1 in %0d bursts that filled the descriptor queue", BURSTS));
    end
    $display("cycle %0d: %0d queue bursts, bit 5 set in %0d reads", cycle, BURSTS, u_queue.set_reads - set_before);
  endtask

  // Wait in the rising-edge thread until the source is in the given part of a block
  task automatic wait_source(int kind);
    do begin
      @(posedge clk);
    end while (!(u_source.tvalid && u_source.current_kind == kind));
  endtask

  // Wait until the APB side has surely seen the end of the core reset
  task automatic wait_apb_sees_release();
    while (pclk_since_release < APB_RESET_SEEN) begin
      @(posedge pclk);
    end
  endtask

  // Core reset alone, three times in mid-traffic
  task automatic test_reset_core();
    logic [31:0] data;
    bit error;
    bit completed;

    u_ready_stall.configure(MILD, seed);
    u_gap_stall.configure(NEVER, seed);
    traffic_from = 0;
    keep_traffic = 1;

    // Inside a block's data, with an access once the APB side sees the reset
    while (u_scoreboard.done_count < 4) begin
      @(posedge clk);
    end
    wait_source(DATA);
    core_reset_pending = 1;
    @(negedge rst_n);
    $display("cycle %0d: rst_n low inside a block's data, %0d blocks out", cycle, u_scoreboard.done_count);
    repeat (APB_RESET_SEEN + 1) @(negedge pclk);
    u_apb.transfer(0, 1, IRQ_ENABLE, 32'h3, -1, 0, data, error, completed);
    if (completed && (!error || data !== 32'h0)) begin
      fail($sformatf("write during the core reset: PSLVERR %b, PRDATA 0x%08h", error, data));
    end
    check_length(3, 4, "access during the core reset");
    if (!rst_n) begin
      @(posedge rst_n);
    end
    wait_apb_sees_release();
    apb_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write during the core reset");
    status_read(data, "STATUS after a core reset in a block's data");

    // At a descriptor, with a read in the first pclk cycle after the reset
    while (u_scoreboard.done_count < done_at_release + 3) begin
      @(posedge clk);
    end
    wait_source(HEADER0);
    core_reset_pending = 1;
    @(negedge rst_n);
    $display("cycle %0d: rst_n low at a descriptor, %0d blocks out", cycle, u_scoreboard.done_count);
    @(posedge rst_n);
    u_apb.transfer(0, 0, ID, '0, -1, 0, data, error, completed);
    if (!completed || (error && data !== 32'h0) || (!error && data !== ID_VALUE)) begin
      fail($sformatf("read in the first pclk cycle after rst_n: PSLVERR %b, PRDATA 0x%08h", error, data));
    end
    $display("read in the first pclk cycle after rst_n ended %s", string'(error ? "with PSLVERR" : "normally"));
    wait_apb_sees_release();
    status_read(data, "STATUS after a core reset at a descriptor");
    apb_write(IRQ_ENABLE, 32'h1);
    apb_expect(IRQ_ENABLE, 32'h1, "IRQ_ENABLE written after the core reset");

    // Between the descriptor beats, with a write in the first pclk cycle after the reset
    while (u_scoreboard.done_count < done_at_release + 3) begin
      @(posedge clk);
    end
    wait_source(HEADER1);
    core_reset_pending = 1;
    @(negedge rst_n);
    $display("cycle %0d: rst_n low between descriptor beats, %0d blocks out", cycle, u_scoreboard.done_count);
    @(posedge rst_n);
    u_apb.transfer(0, 1, IRQ_ENABLE, 32'h2, -1, 0, data, error, completed);
    if (!completed) begin
      fail("write in the first pclk cycle after rst_n did not complete");
    end
    $display("write in the first pclk cycle after rst_n ended %s", string'(error ? "with PSLVERR" : "normally"));
    wait_apb_sees_release();
    apb_expect(IRQ_ENABLE, error ? 32'h0 : 32'h2, "IRQ_ENABLE after a write in the first cycle after rst_n");

    // Let the restarted stream finish exactly
    wait_cycles(300);
    drain();
    apb_expect(BLOCK_COUNT, u_scoreboard.done_count - done_at_release, "BLOCK_COUNT since the last core reset");
    apb_expect(CONTROL, 32'h1, "CONTROL after the core resets");
    $display("core resets: %0d, s_axis_tready rose at most %0d cycles after rst_n", core_resets, tready_rise_worst);
  endtask

  // presetn alone at each cycle of a transfer, with traffic running
  task automatic test_reset_apb();
    logic [31:0] data;
    bit error;
    bit completed;
    int length;
    longint blocks_before;

    u_ready_stall.configure(MILD, seed);
    u_gap_stall.configure(MILD, seed + 1000);
    apb_write(IRQ_ENABLE, 32'h1);
    push_bad_descriptor();
    traffic_from = 0;
    keep_traffic = 1;
    apb_poll(IRQ_STATUS, 32'h1, 32'h1, 40, "drop status");
    expect_irq(1, "drop with IRQ_ENABLE 1");
    u_apb.irq_expected = 1;
    u_apb.irq_check = 1;
    apb_read(ID, data);
    length = u_apb.last_length;
    $display("cycle %0d: a transfer takes %0d pclk cycles", cycle, length);

    for (int k = 0; k <= length + 1; k++) begin
      pclk_stretch_ns = 0.1 * real'((3 * k) % 10 + 1);
      blocks_before = u_scoreboard.done_count;
      u_apb.transfer(1, k % 2 == 1, k % 2 == 1 ? IRQ_ENABLE : ID, 32'h1, k, 0, data, error, completed);
      u_apb.transfer(0, 0, IRQ_ENABLE, '0, -1, 0, data, error, completed);
      if (!completed || error || data !== 32'h1) begin
        fail($sformatf("read in the first pclk cycle after presetn at cycle %0d: PSLVERR %b, IRQ_ENABLE 0x%08h", k,
                       error, data));
      end
      check_length(4, 10, "first access after presetn");
      apb_expect(DROP_COUNT, 32'h1, "DROP_COUNT across presetn");
      apb_expect(CONTROL, 32'h1, "CONTROL across presetn");
      $display("cycle %0d: presetn at transfer cycle %0d done, %0d blocks out", cycle, k, u_scoreboard.done_count);
    end
    apb_expect(IRQ_STATUS, 32'h1, "IRQ_STATUS across presetn");
    apb_expect(LAST_DROP, 32'h2, "LAST_DROP across presetn");
    u_apb.irq_check = 0;
    drain();
    apb_expect(BLOCK_COUNT, u_scoreboard.done_count, "BLOCK_COUNT across presetn");
    $display("presetn pulses: %0d, %0d blocks out, longest transfer %0d pclk cycles", length + 2,
             u_scoreboard.done_count, u_apb.longest);
  endtask

  // Both resets together at many offsets, then exact traffic and registers
  task automatic test_reset_both();
    logic [31:0] data;
    bit error;
    bit completed;
    int length;
    int offset;
    int early_errors;
    int early_reads;
    int first_reads;
    int first_errors;
    int unsigned state;

    u_ready_stall.configure(MILD, seed);
    u_gap_stall.configure(MILD, seed + 1000);
    state = 32'h2545_F491 ^ seed;
    traffic_from = 0;
    keep_traffic = 1;
    apb_read(ID, data);
    length = u_apb.last_length;
    early_errors = 0;
    early_reads = 0;
    first_reads = 0;
    first_errors = 0;

    for (int i = 0; i < length + 6; i++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      wait_cycles(40 + int'(state % 160));
      pclk_stretch_ns = 0.1 * real'((7 * i) % 10 + 1) + real'(i % 3);
      offset = i <= length + 1 ? i : int'(state % (length + 2));
      u_apb.transfer(1, i % 2 == 1, i % 2 == 1 ? IRQ_ENABLE : ID, 32'h3, offset, 1, data, error, completed);

      // presetn ends first: an access then meets the core still in reset
      if (i % 2 == 0) begin
        u_apb.transfer(0, 0, ID, '0, -1, 0, data, error, completed);
        early_reads++;
        if (!completed) begin
          fail("read while only the core is in reset did not complete");
        end else if (error) begin
          early_errors++;
          if (data !== 32'h0) begin
            fail($sformatf("read while only the core is in reset: PSLVERR with PRDATA 0x%08h", data));
          end
        end else if (data !== ID_VALUE) begin
          fail($sformatf("read while only the core is in reset returned 0x%08h without PSLVERR", data));
        end
      end

      // An access in the first pclk cycle after rst_n rises
      if (!rst_n) begin
        @(posedge rst_n);
        u_apb.transfer(0, 0, ID, '0, -1, 0, data, error, completed);
        first_reads++;
        if (!completed || (error && data !== 32'h0) || (!error && data !== ID_VALUE)) begin
          fail($sformatf("read in the first pclk cycle after both resets: PSLVERR %b, PRDATA 0x%08h", error, data));
        end
        if (error) begin
          first_errors++;
        end
      end
      wait_apb_sees_release();
      apb_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
      status_read(data, "STATUS after both resets");
      $display("cycle %0d: both resets at transfer cycle %0d done, %0d blocks out", cycle, offset,
               u_scoreboard.done_count);
    end

    // Exact traffic and registers after the last reset
    wait_cycles(300);
    drain();
    apb_expect(BLOCK_COUNT, u_scoreboard.done_count - done_at_release, "BLOCK_COUNT after the last reset");
    apb_expect(CONTROL, 32'h1, "CONTROL after both resets");
    apb_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after both resets");
    apb_expect(DROP_COUNT, 32'h0, "DROP_COUNT after both resets");
    $write("both resets: %0d pulses, PSLVERR on %0d of %0d reads during the core reset ", core_resets - 1,
           early_errors, early_reads);
    $display("and on %0d of %0d reads in the first cycle after it", first_errors, first_reads);
  endtask

  // Main sequence

  initial begin
    string line;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    show_blocks = $test$plusargs("show_blocks");
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("run %s on case %s, seed %0d, clk period %.3f ns", test_name, case_name, seed, period_ns);

    // Load the vectors
    u_case.load(case_name);
    u_scoreboard.load(case_name);
    if (u_case.errors == 0 && u_scoreboard.expect_count != u_case.word_total) begin
      fail($sformatf("expect.hex holds %0d words, blocks.hex lists %0d", u_scoreboard.expect_count,
                     u_case.word_total));
    end
    if (error_total() > 0) begin
      finishing = 1;
      verdict();
    end
    cycle_limit = 40 * longint'(u_case.beat_count + u_scoreboard.expect_count) + 40000;

    // Both resets at their minimum lengths from power-up
    core_reset_edges = 0;
    fork
      u_apb.reset_pulse(0);
    join_none
    wait (rst_n === 1'b1 && presetn === 1'b1);
    wait_cycles(RESET_SETTLE + 2);
    apb_armed = 1;
    wait_pclk(4);

    case (test_name)
      "workload": test_workload();
      "sweep": test_sweep();
      "stalls": test_stalls();
      "qm": test_qm();
      "malformed": test_malformed();
      "latency": test_latency();
      "apb": test_apb();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      default: fail({"unknown test ", test_name});
    endcase

    // Nothing more may come out, and STATUS shows the design idle
    m_ready_force = 1;
    wait_cycles(200);
    status_expect(32'h0, "STATUS at the end of the run");
    u_queue.report();
    check_rates();
    u_ingest_hold.final_check(show_blocks);
    finishing = 1;
    u_scoreboard.final_check(cycle);
    verdict();
  end

endmodule
