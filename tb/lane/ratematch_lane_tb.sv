// Lane partition testbench

module ratematch_lane_tb;

  localparam int MAX_WORDS = 16384;
  localparam int MAX_BLOCKS = 2048;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_RESETS = 16;
  localparam string VECTOR_FILES [3] = '{"ingest.hex", "params.hex", "emit.hex"};

  // credits after reset and blocks held, from the specification
  localparam int INGEST_CREDITS = 8;
  localparam int BLOCK_CREDITS = 1;
  localparam int EMIT_CREDITS = 16;
  localparam int LANE_BLOCKS = 2;

  // The lane's own reset tree, clock gates and a returning macro read take 4 of the 64 reset cycles. Its tree also
  // keeps the logic in reset for 2 cycles after rst_n rises, so the first transfer comes in the third cycle.
  localparam int RESET_CYCLES = 64;
  localparam int RESET_SETTLE = 4;
  localparam int RESET_RELEASE = 2;

  // latency: 15 + c cycles at the mapper port, less the output partition's 5
  localparam int LANE_LATENCY = 10;

  // emit credit return when the output partition does not stall
  localparam int CREDIT_RETURN = 3;

  // The lane sees a returned credit a cycle after its pulse and spends it up to three cycles before the beat leaves,
  // so a missing beat counts only while the bench has seen this many credits free for this many cycles
  localparam int CREDIT_MARGIN = 5;
  localparam int CREDIT_SETTLE = 4;

  // ingest to first read, from the specification less the top's 4 cycles
  localparam int NR_READY = 8;
  localparam int LTE_READY = 108;
  localparam int PARAM_READY = 8;

  // The top raises s_axis_tready from a register at most 6 cycles after a lane's last beat frees a set, and it
  // learns of the free set only from block_done, so block_done may come at most 5 cycles after that beat
  localparam int DONE_WAIT = 5;

  // An NR block behind a turbo block of at least 9 rows in the lane must find an ingest credit for every data word
  // from this many cycles after the turbo block's last data word (derived in the README)
  localparam int TURBO_HOLD_ROWS = 9;
  localparam int TURBO_HOLD_WAIT = 11;
  localparam int LDPC_INGEST_BITS = 64;

  // After each reset of the reset runs the output model frees no beat for this many cycles from the first beat, so
  // that an emit credit taken in reset would let a seventeenth beat out
  localparam int OUTPUT_HOLD = 40;

  // A turbo block passes the gearbox in 32 cycles a tile of TILE_ROWS rows, and may wait one tile period for the
  // previous block's last tile to drain
  localparam int TILE_ROWS = 4;
  localparam int TILE_CYCLES = 32;

  // The specification's rate table allows one cycle over in the NR blocks with a run of 1 to 5 bits before the
  // filler
  localparam int SHORT_PREFIX_BITS = 5;
  localparam int SHORT_PREFIX_GAPS = 1;
  localparam int WATCHDOG_IDLE = 5000;
  localparam int ERROR_LIMIT = 20;

  // stall modes of rm_tb_stall
  localparam int NEVER = 0;
  localparam int MILD = 1;
  localparam int HARSH = 2;

  // reset points
  localparam int AT_WORD = 0;
  localparam int AT_BEAT = 1;
  localparam int AT_PARAMS = 2;
  localparam int AT_FIRST_BEAT = 3;
  localparam int AT_DONE = 4;
  localparam int AT_HEADER = 5;

  // clock and reset
  logic clk = 0;
  logic rst_n = 0;
  real  period_ns = 1.0;

  // lane ports
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic         ingest_valid = 0;
  logic         ingest_header = 0;
  logic         ingest_last = 0;
  logic [63:0]  ingest_data = '0;
  logic         ingest_credit;
  logic         block_valid = 0;
  logic [1:0]   block_mode = '0;
  logic [3:0]   block_qm = '0;
  logic [17:0]  block_e = '0;
  logic [14:0]  block_ncb = '0;
  logic [5:0]   block_tag = '0;
  logic [7:0]   block_rows = '0;
  logic [3:0]   block_pitch_log2 = '0;
  logic [6:0]   block_null_v01 = '0;
  logic [4:0]   block_dummy = '0;
  logic [6:0]   block_k0_col = '0;
  logic [119:0] block_start_pos = '0;
  logic [14:0]  block_filler_start = '0;
  logic [14:0]  block_filler_end = '0;
  logic         block_credit;
  logic         block_done;
  logic         emit_valid;
  logic [7:0]   emit_data;
  logic [3:0]   emit_bits;
  logic         emit_first;
  logic         emit_last;
  logic [5:0]   emit_tag;
  logic         emit_credit = 0;

  ratematch_lane dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .ingest_valid      (ingest_valid),
    .ingest_header     (ingest_header),
    .ingest_last       (ingest_last),
    .ingest_data       (ingest_data),
    .ingest_credit     (ingest_credit),
    .block_valid       (block_valid),
    .block_mode        (block_mode),
    .block_qm          (block_qm),
    .block_e           (block_e),
    .block_ncb         (block_ncb),
    .block_tag         (block_tag),
    .block_rows        (block_rows),
    .block_pitch_log2  (block_pitch_log2),
    .block_null_v01    (block_null_v01),
    .block_dummy       (block_dummy),
    .block_k0_col      (block_k0_col),
    .block_start_pos   (block_start_pos),
    .block_filler_start(block_filler_start),
    .block_filler_end  (block_filler_end),
    .block_credit      (block_credit),
    .block_done        (block_done),
    .emit_valid        (emit_valid),
    .emit_data         (emit_data),
    .emit_bits         (emit_bits),
    .emit_first        (emit_first),
    .emit_last         (emit_last),
    .emit_tag          (emit_tag),
    .emit_credit       (emit_credit)
  );

  rm_tb_stall u_output_stall ();
  rm_tb_stall u_ingest_gap ();
  rm_tb_stall u_param_delay ();
  rm_tb_stall u_idle_values ();

  // vectors
  logic [67:0]  ingest_file [0:MAX_WORDS];
  logic [231:0] params_file [0:MAX_BLOCKS];
  logic [19:0]  emit_file   [0:MAX_BEATS];
  int word_total = 0;
  int block_total = 0;
  int beat_total = 0;

  // per block, from the vectors
  int block_word      [MAX_BLOCKS + 1];
  int block_beat      [MAX_BLOCKS + 1];
  int block_mode_of   [MAX_BLOCKS];
  int block_qm_of     [MAX_BLOCKS];
  int block_tag_of    [MAX_BLOCKS];
  int block_rows_of   [MAX_BLOCKS];
  int block_conflicts [MAX_BLOCKS];
  int block_filler_of [MAX_BLOCKS];
  bit block_packed    [MAX_BLOCKS];
  int beat_block      [MAX_BEATS];

  // per block, as run
  longint header_cycle     [MAX_BLOCKS];
  longint data_first_cycle [MAX_BLOCKS];
  longint data_last_cycle  [MAX_BLOCKS];
  longint params_cycle     [MAX_BLOCKS];
  longint first_beat_cycle [MAX_BLOCKS];
  longint last_beat_cycle  [MAX_BLOCKS];
  realtime first_beat_time [MAX_BLOCKS];
  realtime last_beat_time  [MAX_BLOCKS];
  longint first_read_cycle [MAX_BLOCKS];
  bit     block_written    [MAX_BLOCKS];
  bit     data_gapped      [MAX_BLOCKS];
  bit     done_late        [MAX_BLOCKS];
  bit     idle_start       [MAX_BLOCKS];
  int     gap_cycles       [MAX_BLOCKS];

  // run settings
  string test_name = "";
  string case_name = "";
  int    seed = 1;
  int    lane_latency = LANE_LATENCY;
  int    trace_from = -1;
  int    trace_to = -1;
  bit    one_at_a_time = 0;
  bit    gaps = 0;
  bit    idle_values = 1;

  // cycle engine
  longint cycle = 0;
  longint progress_cycle = 0;
  longint cycle_limit = 0;
  longint release_cycle = 0;
  bit     armed = 0;
  bit     finishing = 0;
  int     errors = 0;
  int     reset_count = 0;
  int     resets_done = 0;

  // traffic state, restarted by each reset
  int word_next = 0;
  int header_next = 0;
  int param_next = 0;
  int beat_next = 0;
  int credit_next = 0;
  int done_next = 0;
  int restart_block = 0;
  int ingest_credits = INGEST_CREDITS;
  int param_credits = BLOCK_CREDITS;
  int emit_outstanding = 0;
  int output_held = 0;
  int lane_blocks = 0;
  int credit_free_cycles = 0;
  bit turbo_since_reset = 0;
  longint last_done_cycle = 0;
  longint return_due [$];
  longint output_hold_until = 0;
  bit     hold_after_reset = 0;

  // macro log events taken so far, and the next blocks to own a first write and a first read
  int event_next = 0;
  int write_next = 0;
  int read_next = 0;

  // emit bus hold
  logic [3:0] previous_bits = '0;
  logic [5:0] previous_tag = '0;

  // reset plan: the point, the block and the word or beat inside it
  int reset_plan_count = 0;
  int reset_kind  [MAX_RESETS];
  int reset_block [MAX_RESETS];
  int reset_index [MAX_RESETS];

  // figures
  int     worst_latency [2] = '{default: -1};
  int     latency_blocks [2] = '{default: 0};
  real    lowest_ldpc_gbps = 0.0;
  real    lowest_ldpc_bits = 0.0;
  int     worst_ready [2] = '{default: -1};
  int     worst_turbo_wait = 0;
  int     turbo_wait_blocks = 0;
  real    lowest_turbo_bits = 0.0;
  int     nr_credit_starved = 0;

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void verdict();
    finishing = 1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("run %s on %s: %0d blocks, %0d beats, %0d resets, %0d cycles", test_name, case_name, block_total,
               beat_total, resets_done, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s on %s", errors, test_name, case_name);
    end
    $finish;
  endfunction

  // Vectors

  task automatic load();
    string folder;
    int block;
    folder = {"tests/cases/lane/", case_name, "/"};
    foreach (VECTOR_FILES[index]) begin
      int handle;
      handle = $fopen({folder, VECTOR_FILES[index]}, "r");
      if (handle == 0) begin
        fail({"cannot read ", folder, VECTOR_FILES[index]});
        return;
      end
      $fclose(handle);
    end
    $readmemh({folder, "ingest.hex"}, ingest_file);
    $readmemh({folder, "params.hex"}, params_file);
    $readmemh({folder, "emit.hex"}, emit_file);
    word_total = int'(ingest_file[0]);
    block_total = int'(params_file[0]);
    beat_total = int'(emit_file[0]);
    if (word_total > MAX_WORDS || block_total > MAX_BLOCKS || beat_total > MAX_BEATS) begin
      fail($sformatf("case %s too large: %0d words, %0d blocks, %0d beats", case_name, word_total, block_total,
                     beat_total));
      return;
    end

    // Find each block's header word and first beat
    block = 0;
    for (int word = 0; word < word_total; word++) begin
      if (ingest_file[word + 1][65]) begin
        if (block < MAX_BLOCKS) begin
          block_word[block] = word;
        end
        block++;
      end
    end
    block_word[block_total] = word_total;
    if (block != block_total) begin
      fail($sformatf("ingest.hex has %0d header words for %0d blocks", block, block_total));
    end
    block = -1;
    for (int beat = 0; beat < beat_total; beat++) begin
      if (emit_file[beat + 1][12]) begin
        block++;
        if (block < MAX_BLOCKS) begin
          block_beat[block] = beat;
        end
      end
      beat_block[beat] = block;
    end
    block_beat[block_total] = beat_total;
    if (block + 1 != block_total) begin
      fail($sformatf("emit.hex has %0d first beats for %0d blocks", block + 1, block_total));
    end

    // Unpack the read parameters
    for (int b = 0; b < block_total; b++) begin
      logic [231:0] record;
      record = params_file[b + 1];
      block_tag_of[b] = int'(record[188:183]);
      block_mode_of[b] = int'(record[190:189]);
      block_qm_of[b] = int'(record[194:191]);
      block_rows_of[b] = int'(record[202:195]);
      block_conflicts[b] = int'(record[229:226]);
      block_filler_of[b] = int'(record[134:120]);
      block_packed[b] = record[230];
      header_cycle[b] = -1;
      data_first_cycle[b] = -1;
      data_last_cycle[b] = -1;
      params_cycle[b] = -1;
      first_beat_cycle[b] = -1;
      last_beat_cycle[b] = -1;
      first_read_cycle[b] = -1;
      block_written[b] = 0;
      data_gapped[b] = 0;
      done_late[b] = 0;
      idle_start[b] = 0;
      gap_cycles[b] = 0;
    end
    $display("case %s: %0d blocks, %0d ingest words, %0d beats", case_name, block_total, word_total, beat_total);
  endtask

  // Drive one block's read parameters
  function automatic void drive_params(int b);
    logic [231:0] record;
    record = params_file[b + 1];
    block_valid = 1;
    block_start_pos = record[119:0];
    block_filler_start = record[134:120];
    block_filler_end = record[149:135];
    block_e = record[167:150];
    block_ncb = record[182:168];
    block_tag = record[188:183];
    block_mode = record[190:189];
    block_qm = record[194:191];
    block_rows = record[202:195];
    block_pitch_log2 = record[206:203];
    block_null_v01 = record[213:207];
    block_dummy = record[218:214];
    block_k0_col = record[225:219];

    // Give NR blocks a random k0 column, which the lane does not use in NR
    if (record[190:189] != 0) begin
      block_k0_col = 7'(u_idle_values.random_word());
    end
  endfunction

  // Fill the read parameter ports with random values between transfers
  function automatic void scramble_params();
    block_mode = 2'(u_idle_values.random_word());
    block_qm = 4'(u_idle_values.random_word());
    block_e = 18'(u_idle_values.random_word());
    block_ncb = 15'(u_idle_values.random_word());
    block_tag = 6'(u_idle_values.random_word());
    block_rows = 8'(u_idle_values.random_word());
    block_pitch_log2 = 4'(u_idle_values.random_word());
    block_null_v01 = 7'(u_idle_values.random_word());
    block_dummy = 5'(u_idle_values.random_word());
    block_k0_col = 7'(u_idle_values.random_word());
    for (int part = 0; part < 4; part++) begin
      block_start_pos[30 * part +: 30] = 30'(u_idle_values.random_word());
    end
    block_filler_start = 15'(u_idle_values.random_word());
    block_filler_end = 15'(u_idle_values.random_word());
  endfunction

  // Fill the ingest port with a random word, header and last flag between transfers
  function automatic void scramble_ingest();
    ingest_header = u_idle_values.random_word() % 2 == 1;
    ingest_last = u_idle_values.random_word() % 2 == 1;
    ingest_data = {u_idle_values.random_word(), u_idle_values.random_word()};
  endfunction

  // Offer random transfers on every input while the lane is in reset, none of which it may take
  function automatic void offer_in_reset();
    scramble_ingest();
    scramble_params();
    ingest_valid = u_idle_values.random_word() % 2 == 1;
    block_valid = u_idle_values.random_word() % 4 == 0;
    emit_credit = u_idle_values.random_word() % 2 == 1;
  endfunction

  // Resets

  function automatic void reset_start();
    rst_n = 0;
    reset_count = 0;
    ingest_valid = 0;
    block_valid = 0;
    emit_credit = 0;
    progress_cycle = cycle;
  endfunction

  // Restart the traffic from the block after every block that the reset discarded
  function automatic void restart_traffic();
    restart_block = header_next;
    word_next = block_word[restart_block];
    param_next = restart_block;
    beat_next = block_beat[restart_block];
    credit_next = restart_block;
    done_next = restart_block;
    ingest_credits = INGEST_CREDITS;
    param_credits = BLOCK_CREDITS;
    emit_outstanding = 0;
    output_held = 0;
    lane_blocks = 0;
    credit_free_cycles = 0;
    turbo_since_reset = 0;
    last_done_cycle = cycle;
    return_due.delete();
    release_cycle = cycle;
    output_hold_until = 0;
    for (int b = restart_block; b < block_total; b++) begin
      first_read_cycle[b] = -1;
      block_written[b] = 0;
      done_late[b] = 0;
    end
    clear_macro_log();
  endfunction

  function automatic void clear_macro_log();
    rm_tb_macro_log::clear();
    event_next = 0;
    write_next = restart_block;
    read_next = restart_block;
  endfunction

  // Return 1 when the next planned reset is due in this cycle
  function automatic bit reset_due();
    int plan;
    int b;
    if (resets_done >= reset_plan_count || !rst_n) begin
      return 0;
    end
    plan = resets_done;
    b = reset_block[plan];
    if (b < restart_block) begin
      b = restart_block;
    end
    if (b >= block_total) begin
      return 0;
    end
    case (reset_kind[plan])
      AT_WORD: return word_next == block_word[b] + reset_index[plan] + 1;
      AT_BEAT: return beat_next == block_beat[b] + reset_index[plan] + 1;
      AT_PARAMS: return params_cycle[b] == cycle - 1;
      AT_FIRST_BEAT: return first_beat_cycle[b] == cycle;
      AT_DONE: return done_next == b + 1 && last_done_cycle == cycle;
      AT_HEADER: return header_cycle[b] == cycle - 1;
      default: return 0;
    endcase
  endfunction

  // Cycle engine: at each falling edge sample the outputs, then drive the inputs for the next rising edge

  always @(negedge clk) begin
    if (!finishing) begin
      step();
    end
  end

  function automatic void step();
    bit beat;
    bit stalled;
    bit judged;

    cycle++;
    rm_tb_macro_log::cycle = cycle;

    // Count the reset cycles and release the reset at its minimum length
    if (!rst_n) begin
      reset_count++;
    end
    judged = armed && (rst_n || reset_count > RESET_SETTLE);

    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("trace %0d: rst_n %b ingest %b%b%b credit %b | params %b credit %b done %b | emit %b %02x/%0d %b%b tag %0d credit %b | credits %0d %0d %0d",
               cycle, rst_n, ingest_valid, ingest_header, ingest_last, ingest_credit, block_valid, block_credit,
               block_done, emit_valid, emit_data, emit_bits, emit_first, emit_last, emit_tag, emit_credit,
               ingest_credits, param_credits, EMIT_CREDITS - emit_outstanding);
    end

    // Check for unknown outputs
    if (judged && $isunknown({ingest_credit, block_credit, block_done, emit_valid, emit_bits, emit_first, emit_last,
                              emit_tag, scan_out})) begin
      fail($sformatf("unknown output: ingest_credit %b block_credit %b block_done %b emit_valid %b emit_bits %b emit_first %b emit_last %b emit_tag %b scan_out %b",
                     ingest_credit, block_credit, block_done, emit_valid, emit_bits, emit_first, emit_last, emit_tag,
                     scan_out));
    end
    if (judged && emit_valid === 1'b1 && $isunknown(emit_data)) begin
      fail($sformatf("unknown emit_data %b in a beat", emit_data));
    end

    // Hold every pulse low in reset once the lane's reset has acted
    if (!rst_n) begin
      if (judged && (ingest_credit !== 1'b0 || block_credit !== 1'b0 || block_done !== 1'b0 ||
                     emit_valid !== 1'b0)) begin
        fail($sformatf("reset cycle %0d: ingest_credit %b block_credit %b block_done %b emit_valid %b", reset_count,
                       ingest_credit, block_credit, block_done, emit_valid));
      end
      previous_bits = emit_bits;
      previous_tag = emit_tag;
      if (reset_count >= RESET_CYCLES) begin
        rst_n = 1;
        restart_traffic();
        armed = 1;
      end else begin
        if (hold_after_reset) begin
          offer_in_reset();
        end
        return;
      end
    end else if (armed) begin
      check_outputs();
    end

    // Reset in mid-traffic where the plan says
    if (reset_due()) begin
      $display("reset %0d at cycle %0d: blocks %0d to %0d in flight, beat %0d of %0d", resets_done + 1, cycle,
               done_next, header_next - 1, beat_next, beat_total);
      resets_done++;
      reset_start();
      return;
    end

    if (cycle >= release_cycle + RESET_RELEASE) begin
      drive_inputs();
    end else if (hold_after_reset) begin
      offer_in_reset();
    end
    if (armed) begin
      take_macro_events();
      watchdog();
    end
  endfunction

  // Give each first write of a set to the older of the next two blocks that owns that set, and each first read to
  // the next block. Blocks own the sets in turn from set 0 after reset. The next block's NR words can reach its set
  // in the same cycle as the drain of a turbo block ahead of it, so writes are matched by set and reads by order.
  function automatic void take_macro_events();
    while (event_next < rm_tb_macro_log::event_count) begin
      int     set;
      int     owner;
      longint when;
      set = rm_tb_macro_log::event_set[event_next];
      when = rm_tb_macro_log::event_cycle[event_next];
      if (rm_tb_macro_log::event_lane[event_next] != 0) begin
        fail($sformatf("macro log: access by lane %0d", rm_tb_macro_log::event_lane[event_next]));
      end else if (!rm_tb_macro_log::event_read[event_next]) begin
        owner = -1;
        for (int b = write_next; b < block_total && b <= write_next + 1 && owner < 0; b++) begin
          if (!block_written[b] && header_cycle[b] >= 0 && header_cycle[b] < when &&
              (b - restart_block) % 2 == set) begin
            owner = b;
          end
        end
        if (owner < 0) begin
          fail($sformatf("write to buffer set %0d in cycle %0d, which neither block %0d nor the next owns (set 0 first after reset, then in turn)",
                         set, when, write_next));
        end else begin
          block_written[owner] = 1;
        end
        while (write_next < block_total && block_written[write_next]) begin
          write_next++;
        end
      end else begin
        if (read_next >= block_total || !block_written[read_next]) begin
          fail($sformatf("read of buffer set %0d in cycle %0d with no block written", set, when));
        end else if (set != (read_next - restart_block) % 2) begin
          fail($sformatf("block %0d (tag %0d) read from set %0d, not set %0d", read_next, block_tag_of[read_next], set,
                         (read_next - restart_block) % 2));
        end else if (data_last_cycle[read_next] < 0 || when <= data_last_cycle[read_next]) begin
          fail($sformatf("block %0d (tag %0d) read in cycle %0d, not after its last data word (cycle %0d)", read_next,
                         block_tag_of[read_next], when, data_last_cycle[read_next]));
        end
        if (read_next < block_total) begin
          first_read_cycle[read_next] = when;
        end
        read_next++;
      end
      event_next++;
    end
  endfunction

  // Check every lane output of this cycle
  function automatic void check_outputs();
    logic [19:0] expected;
    int b;

    // ingest credits
    if (ingest_credit) begin
      ingest_credits++;
      if (ingest_credits > INGEST_CREDITS) begin
        fail($sformatf("ingest_credit returned %0d credits, more than the %0d entries", ingest_credits,
                       INGEST_CREDITS));
        ingest_credits = INGEST_CREDITS;
      end
    end

    // block credit: one per block, after its parameters
    if (block_credit) begin
      param_credits++;
      if (param_credits > BLOCK_CREDITS || credit_next >= param_next) begin
        fail($sformatf("block_credit with no parameters held (block %0d, parameters sent up to %0d)", credit_next,
                       param_next));
        param_credits = BLOCK_CREDITS;
      end else begin
        credit_next++;
      end
    end

    // emit beat
    if (emit_valid) begin
      emit_outstanding++;
      output_held++;
      progress_cycle = cycle;
      if (emit_outstanding > EMIT_CREDITS) begin
        fail($sformatf("beat %0d without a free emit credit (%0d beats outstanding)", beat_next, emit_outstanding));
        emit_outstanding = EMIT_CREDITS;
      end
      if (beat_next >= beat_total) begin
        fail($sformatf("beat with no beat due: data %02x bits %0d first %b last %b tag %0d", emit_data, emit_bits,
                       emit_first, emit_last, emit_tag));
      end else begin
        b = beat_block[beat_next];
        expected = emit_file[beat_next + 1];
        if (emit_bits !== expected[11:8] || emit_first !== expected[12] || emit_last !== expected[13] ||
            emit_tag !== expected[19:14] ||
            ((emit_data ^ expected[7:0]) & 8'((1 << expected[11:8]) - 1)) != 0) begin
          fail($sformatf("beat %0d (block %0d, beat %0d of it): data %02x bits %0d first %b last %b tag %0d, expected data %02x bits %0d first %b last %b tag %0d",
                         beat_next, b, beat_next - block_beat[b], emit_data, emit_bits, emit_first, emit_last,
                         emit_tag, expected[7:0], expected[11:8], expected[12], expected[13], expected[19:14]));
        end
        if (beat_next == block_beat[b]) begin
          first_beat(b);
        end
        if (beat_next == block_beat[b + 1] - 1) begin
          last_beat_cycle[b] = cycle;
          last_beat_time[b] = $realtime;
        end
        beat_next++;
      end
    end else begin
      if (emit_bits !== previous_bits || emit_tag !== previous_tag) begin
        fail($sformatf("emit_bits %0d and emit_tag %0d changed without a beat, from %0d and %0d", emit_bits, emit_tag,
                       previous_bits, previous_tag));
      end
      missing_beat();
    end
    previous_bits = emit_bits;
    previous_tag = emit_tag;

    // block done: one per block, after its last beat
    if (block_done) begin
      if (done_next >= block_total || last_beat_cycle[done_next] < 0) begin
        fail($sformatf("block_done for block %0d before its last beat", done_next));
      end
      if (credit_next <= done_next) begin
        fail($sformatf("block_done for block %0d before its block_credit", done_next));
      end
      done_next++;
      lane_blocks--;
      last_done_cycle = cycle;
      progress_cycle = cycle;
      if (lane_blocks < 0) begin
        fail("block_done with no block in the lane");
        lane_blocks = 0;
      end
    end else if (done_next < block_total && last_beat_cycle[done_next] >= 0 && !done_late[done_next] &&
                 cycle - last_beat_cycle[done_next] > DONE_WAIT) begin
      done_late[done_next] = 1;
      fail($sformatf("no block_done for block %0d (tag %0d) %0d cycles after its last beat, limit %0d", done_next,
                     block_tag_of[done_next], cycle - last_beat_cycle[done_next], DONE_WAIT));
    end
  endfunction

  // Check a block's first beat: its credit, and the latency from the first read of its set
  function automatic void first_beat(int b);
    longint read_cycle;
    int ready;
    int latency;
    int limit;
    first_beat_cycle[b] = cycle;
    first_beat_time[b] = $realtime;
    if (credit_next <= b) begin
      fail($sformatf("block %0d emits before its block_credit", b));
    end
    if (!one_at_a_time || !idle_start[b]) begin
      return;
    end
    read_cycle = first_read_cycle[b];
    limit = lane_latency + block_conflicts[b];
    if (read_cycle < 0) begin
      fail($sformatf("latency: block %0d (tag %0d) emits with no read of its buffer set", b, block_tag_of[b]));
      return;
    end

    // ingest to first read, with the lane idle and the parameters sent with the header
    ready = int'(read_cycle - data_last_cycle[b]);
    if (ready > (block_mode_of[b] == 0 ? LTE_READY : NR_READY)) begin
      fail($sformatf("ingest to first read: block %0d (tag %0d, %s) read %0d cycles after its last data word, limit %0d",
                     b, block_tag_of[b], block_mode_of[b] == 0 ? "LTE" : "NR", ready,
                     block_mode_of[b] == 0 ? LTE_READY : NR_READY));
    end
    if (ready > worst_ready[block_mode_of[b] != 0]) begin
      worst_ready[block_mode_of[b] != 0] = ready;
    end
    latency = int'(cycle - read_cycle + 1);
    if (latency > limit) begin
      fail($sformatf("latency: block %0d (tag %0d, %s, Qm %0d, c %0d) first beat %0d cycles from its first read, limit %0d",
                     b, block_tag_of[b], block_mode_of[b] == 0 ? "LTE" : "NR", block_qm_of[b], block_conflicts[b],
                     latency, limit));
    end
    if (latency - block_conflicts[b] > worst_latency[block_mode_of[b] != 0]) begin
      worst_latency[block_mode_of[b] != 0] = latency - block_conflicts[b];
    end
    latency_blocks[block_mode_of[b] != 0]++;
  endfunction

  // A cycle without a beat: inside a block, or between blocks that were both ready, it needs the lane out of credit
  function automatic void missing_beat();
    int b;
    bit due;
    if (beat_next >= beat_total || credit_free_cycles < CREDIT_SETTLE) begin
      return;
    end
    b = beat_block[beat_next];
    due = 0;
    if (beat_next > block_beat[b]) begin
      due = 1;
    end else if (b > restart_block && last_beat_cycle[b - 1] >= 0 &&
                 !(block_packed[b] ^ block_packed[b - 1]) && data_last_cycle[b] >= 0 && params_cycle[b] >= 0) begin
      // the next block was ready well before the previous one ended
      due = data_last_cycle[b] + (block_mode_of[b] == 0 ? LTE_READY : NR_READY) < last_beat_cycle[b - 1] &&
            params_cycle[b] + PARAM_READY < last_beat_cycle[b - 1];
    end
    if (due) begin
      gap_cycles[b]++;
      if (block_mode_of[b] != 0 && block_filler_of[b] <= SHORT_PREFIX_BITS && gap_cycles[b] <= SHORT_PREFIX_GAPS) begin
        $display("cycle %0d: block %0d (tag %0d, NR, Qm %0d, run of %0d bits before the filler) without a beat at beat %0d, allowed",
                 cycle, b, block_tag_of[b], block_qm_of[b], block_filler_of[b], beat_next - block_beat[b]);
      end else if (gap_cycles[b] <= 3) begin
        fail($sformatf("no beat in cycle %0d of block %0d (tag %0d, %s, Qm %0d, beat %0d of %0d) with %0d emit credits free for %0d cycles",
                       cycle, b, block_tag_of[b], block_mode_of[b] == 0 ? "LTE" : "NR", block_qm_of[b],
                       beat_next - block_beat[b], block_beat[b + 1] - block_beat[b], EMIT_CREDITS - emit_outstanding,
                       credit_free_cycles));
      end
    end
  endfunction

  // Drive the inputs for the next rising edge
  function automatic void drive_inputs();
    bit gap;
    bit stall;
    int b;

    ingest_valid = 0;
    ingest_header = 0;
    ingest_last = 0;
    block_valid = 0;
    emit_credit = 0;

    // ingest: a header only while the lane holds fewer than two blocks, one word a credit
    gap = gaps && u_ingest_gap.stall();
    if (word_next < word_total && !gap) begin
      logic [67:0] word;
      word = ingest_file[word_next + 1];
      b = word[65] ? header_next : header_next - 1;
      if (word[65] && (lane_blocks >= LANE_BLOCKS || (one_at_a_time && !lane_idle()))) begin
        // wait for the lane
      end else if (ingest_credits == 0) begin
        if (!word[65] && block_mode_of[b] != 0 && !turbo_since_reset && !gaps) begin
          nr_credit_starved++;
          if (nr_credit_starved <= 3) begin
            fail($sformatf("no ingest credit for word %0d of NR block %0d with no turbo block since reset",
                           word_next - block_word[b], b));
          end
        end
        if (!word[65] && behind_turbo(b)) begin
          turbo_wait(b);
        end
      end else begin
        ingest_valid = 1;
        ingest_header = word[65];
        ingest_last = word[64];
        ingest_data = word[63:0];
        if (word[65] && one_at_a_time) begin
          idle_start[b] = 1;
          check_idle_credits();
        end
        ingest_credits--;
        progress_cycle = cycle;
        if (word[65]) begin
          header_cycle[b] = cycle;
          header_next++;
          lane_blocks++;
          if (block_mode_of[b] == 0) begin
            turbo_since_reset = 1;
          end
        end else begin
          if (data_first_cycle[b] < 0 || word_next == block_word[b] + 1) begin
            data_first_cycle[b] = cycle;
          end
          if (word[64]) begin
            data_last_cycle[b] = cycle;
            if (behind_turbo(b)) begin
              turbo_wait_blocks++;
            end
          end
          if (gaps) begin
            data_gapped[b] = 1;
          end
        end
        word_next++;
      end
    end
    if (!ingest_valid && idle_values) begin
      scramble_ingest();
    end

    // read parameters one block ahead, after the block's header
    if (param_next < header_next && param_credits > 0 && !(gaps && u_param_delay.stall())) begin
      drive_params(param_next);
      params_cycle[param_next] = cycle;
      param_next++;
      param_credits--;
      progress_cycle = cycle;
    end else if (idle_values) begin
      scramble_params();
    end

    // output partition: free one beat a cycle unless the port stalls, and return its credit
    stall = u_output_stall.stall();
    if (hold_after_reset && output_hold_until == 0 && beat_next > block_beat[restart_block]) begin
      output_hold_until = cycle + OUTPUT_HOLD;
    end
    if (cycle < output_hold_until) begin
      stall = 1;
    end
    if (output_held > 0 && !stall) begin
      output_held--;
      return_due.push_back(cycle + CREDIT_RETURN - 1);
    end
    if (return_due.size() > 0 && return_due[0] <= cycle) begin
      void'(return_due.pop_front());
      emit_credit = 1;
      emit_outstanding--;
    end
    if (emit_outstanding <= EMIT_CREDITS - CREDIT_MARGIN) begin
      credit_free_cycles++;
    end else begin
      credit_free_cycles = 0;
    end
  endfunction

  // An NR block right behind a turbo block of at least TURBO_HOLD_ROWS rows, both sent without gaps since the reset
  function automatic bit behind_turbo(int b);
    return !gaps && b > restart_block && block_mode_of[b] != 0 && block_mode_of[b - 1] == 0 &&
           block_rows_of[b - 1] >= TURBO_HOLD_ROWS && data_last_cycle[b - 1] >= 0;
  endfunction

  // A data word of such a block waits for a credit: it may do so only up to TURBO_HOLD_WAIT cycles after the turbo
  // block's last data word
  function automatic void turbo_wait(int b);
    int wait_cycles;
    wait_cycles = int'(cycle - data_last_cycle[b - 1]);
    if (wait_cycles > worst_turbo_wait) begin
      worst_turbo_wait = wait_cycles;
    end
    if (wait_cycles > TURBO_HOLD_WAIT) begin
      fail($sformatf("no ingest credit for word %0d of NR block %0d (tag %0d) %0d cycles after the last data word of turbo block %0d (R %0d), limit %0d",
                     word_next - block_word[b], b, block_tag_of[b], wait_cycles, b - 1, block_rows_of[b - 1],
                     TURBO_HOLD_WAIT));
    end
  endfunction

  // The lane holds no block and has returned its credits
  function automatic bit lane_idle();
    return lane_blocks == 0 && cycle - last_done_cycle > 16 && emit_outstanding == 0;
  endfunction

  function automatic void check_idle_credits();
    if (ingest_credits != INGEST_CREDITS || param_credits != BLOCK_CREDITS) begin
      fail($sformatf("idle lane holds %0d of %0d ingest credits and %0d of %0d block credits", ingest_credits,
                     INGEST_CREDITS, param_credits, BLOCK_CREDITS));
    end
  endfunction

  function automatic void watchdog();
    if (cycle - progress_cycle > WATCHDOG_IDLE) begin
      fail($sformatf("watchdog: nothing moved for %0d cycles at word %0d of %0d, beat %0d of %0d, block %0d done",
                     WATCHDOG_IDLE, word_next, word_total, beat_next, beat_total, done_next));
      verdict();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      verdict();
    end
  endfunction

  // Runs

  function automatic void plan_reset(int kind, int block, int index);
    if (reset_plan_count < MAX_RESETS) begin
      reset_kind[reset_plan_count] = kind;
      reset_block[reset_plan_count] = block;
      reset_index[reset_plan_count] = index;
      reset_plan_count++;
    end
  endfunction

  // Resets at spread points of the case, each in another phase of a block
  function automatic void plan_resets();
    int step;
    step = block_total / 8;
    if (step < 1) begin
      step = 1;
    end
    plan_reset(AT_WORD, 0, 2 + seed % 3);
    plan_reset(AT_BEAT, step, 5 + seed % 7);
    plan_reset(AT_PARAMS, 2 * step, 0);
    plan_reset(AT_FIRST_BEAT, 3 * step, 0);
    plan_reset(AT_DONE, 4 * step, 0);
    plan_reset(AT_HEADER, 5 * step, 0);
    plan_reset(AT_WORD, 6 * step, 9 + seed % 5);
    plan_reset(AT_BEAT, 7 * step, 1);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait until every beat is out and every block done
  task automatic drain();
    while (!(beat_next >= beat_total && done_next >= block_total && return_due.size() == 0 && output_held == 0)) begin
      @(negedge clk);
    end
  endtask

  // Workload figures: the steady state runs from the second block's first beat to the last but one's last beat
  function automatic void workload_figures();
    int from_block;
    int to_block;
    longint bits;
    real window;
    from_block = 1;
    to_block = block_total - 2;
    if (to_block <= from_block) begin
      fail("workload: too few blocks for a steady state");
      return;
    end
    bits = 0;
    for (int beat = block_beat[from_block]; beat < block_beat[to_block + 1]; beat++) begin
      bits += emit_file[beat + 1][11:8];
    end
    window = real'(last_beat_cycle[to_block] - first_beat_cycle[from_block] + 1) * period_ns;
    $display("steady state: %0d bits in %.1f ns from block %0d to block %0d", bits, window, from_block, to_block);
    $display("FIGURE output_gbps %.1f", real'(bits) / window);
    $display("FIGURE steady_from_ns %.1f", first_beat_time[from_block]);
    $display("FIGURE steady_to_ns %.1f", last_beat_time[to_block] + period_ns);
    if (real'(bits) / window < 7.95) begin
      fail($sformatf("workload: %.2f Gb/s in the steady state, not one beat of 8 bits a cycle", real'(bits) / window));
    end
  endfunction

  // Ingest figures: LDPC blocks at 64 bits a cycle, turbo blocks at 3 TILE_ROWS bits a cycle
  function automatic void ingest_figures();
    real rate;
    int words;
    int limit;
    int ldpc_blocks;
    int turbo_blocks;
    lowest_ldpc_gbps = 1000.0;
    lowest_ldpc_bits = 1000.0;
    lowest_turbo_bits = 1000.0;
    ldpc_blocks = 0;
    turbo_blocks = 0;
    for (int b = restart_block; b < block_total; b++) begin
      words = block_word[b + 1] - block_word[b] - 1;
      if (data_first_cycle[b] < 0 || data_last_cycle[b] < 0 || data_gapped[b] || words < 2) begin
        continue;
      end
      rate = 64.0 * words / real'(data_last_cycle[b] - data_first_cycle[b] + 1);
      if (block_mode_of[b] != 0) begin
        ldpc_blocks++;
        if (rate / period_ns < lowest_ldpc_gbps) begin
          lowest_ldpc_gbps = rate / period_ns;
        end
        if (rate < lowest_ldpc_bits) begin
          lowest_ldpc_bits = rate;
        end
      end else begin
        turbo_blocks++;
        if (rate < lowest_turbo_bits) begin
          lowest_turbo_bits = rate;
        end
        limit = TILE_CYCLES * ((block_rows_of[b] + TILE_ROWS - 1) / TILE_ROWS + 1);
        if (data_last_cycle[b] - data_first_cycle[b] + 1 > limit) begin
          fail($sformatf("turbo block %0d (tag %0d, R %0d) took %0d cycles for its %0d data words, limit %0d", b,
                         block_tag_of[b], block_rows_of[b], data_last_cycle[b] - data_first_cycle[b] + 1, words,
                         limit));
        end
      end
    end
    if (ldpc_blocks > 0) begin
      $display("FIGURE ldpc_ingest_gbps %.1f", lowest_ldpc_gbps);
    end
    if (test_name == "workload" && (ldpc_blocks == 0 || lowest_ldpc_bits < real'(LDPC_INGEST_BITS))) begin
      fail($sformatf("workload: NR ingest %.1f bits a cycle over %0d blocks, below %0d", lowest_ldpc_bits, ldpc_blocks,
                     LDPC_INGEST_BITS));
    end
    if (turbo_wait_blocks > 0) begin
      $display("worst wait for an ingest credit behind a turbo block: %0d cycles after its last data word, over %0d NR blocks",
               worst_turbo_wait, turbo_wait_blocks);
      $display("FIGURE nr_behind_turbo_wait_cycles %0d", worst_turbo_wait);
    end
    if (turbo_blocks > 0) begin
      $display("lowest turbo ingest %.2f bits a cycle over %0d blocks", lowest_turbo_bits, turbo_blocks);
    end
  endfunction

  initial begin
    int stall_mode;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lane_latency=%d", lane_latency));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    $display("run %s on case %s, seed %0d, clk period %.3f ns", test_name, case_name, seed, period_ns);
    if (lane_latency != LANE_LATENCY) begin
      $display("lane latency limit lowered to %0d + c cycles, to test the check", lane_latency);
    end

    load();
    if (errors > 0) begin
      verdict();
    end
    cycle_limit = 30 * longint'(word_total + beat_total) + 50000;

    // choose the run
    stall_mode = NEVER;
    case (test_name)
      "workload": begin
        // Hold the inputs between transfers, as the top does, so that the power run sees the top's activity
        stall_mode = NEVER;
        idle_values = 0;
      end
      "latency": stall_mode = NEVER;
      "sweep", "qm", "modes", "packed": stall_mode = MILD;
      "stalls": begin
        stall_mode = HARSH;
        gaps = 1;
      end
      "reset": begin
        stall_mode = MILD;
        hold_after_reset = 1;
        plan_resets();
      end
      default: begin
        fail({"unknown test ", test_name});
        verdict();
      end
    endcase
    one_at_a_time = test_name == "latency";
    u_output_stall.configure(stall_mode, seed);
    u_ingest_gap.configure(gaps ? HARSH : NEVER, seed + 1000);
    u_param_delay.configure(gaps ? MILD : NEVER, seed + 2000);
    u_idle_values.configure(NEVER, seed + 3000);

    // reset at its minimum length from power-up, then let the plan run
    reset_start();
    wait (armed);
    clear_macro_log();
    if (rm_tb_macro_log::macros != 8 || rm_tb_macro_log::unplaced != 0) begin
      fail($sformatf("%0d register-file macros, %0d not placed in a buffer set, need 8", rm_tb_macro_log::macros,
                     rm_tb_macro_log::unplaced));
    end
    drain();
    if (reset_plan_count > 0 && resets_done != reset_plan_count) begin
      fail($sformatf("only %0d of %0d planned resets happened", resets_done, reset_plan_count));
    end

    // nothing more may come out, and every credit must be back
    wait_cycles(100);
    check_idle_credits();
    if (emit_outstanding != 0) begin
      fail($sformatf("%0d emit credits still outstanding at the end", emit_outstanding));
    end
    ingest_figures();
    if (test_name == "workload") begin
      workload_figures();
    end
    if (one_at_a_time) begin
      $display("worst lane latency from the first read, less conflicts: NR %0d over %0d blocks, LTE %0d over %0d blocks",
               worst_latency[1], latency_blocks[1], worst_latency[0], latency_blocks[0]);
      $display("FIGURE lane_latency_nr_cycles %0d", worst_latency[1]);
      $display("FIGURE lane_latency_lte_cycles %0d", worst_latency[0]);
      $display("FIGURE lane_ingest_to_read_nr_cycles %0d", worst_ready[1]);
      $display("FIGURE lane_ingest_to_read_lte_cycles %0d", worst_ready[0]);
      if (latency_blocks[0] == 0 || latency_blocks[1] == 0) begin
        fail("latency: blocks of both modes must be measured");
      end
    end
    verdict();
  end

endmodule
