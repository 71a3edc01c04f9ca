// Output scoreboard

module rm_tb_scoreboard;

  localparam int MAX_WORDS = 131072;
  localparam int MAX_BLOCKS = 8192;
  localparam int MAX_LOG = 131072;

  // block states
  localparam int WAITING = 0;
  localparam int ACTIVE = 1;
  localparam int DONE = 2;
  localparam int ABANDONED = 3;

  logic [88:0] expect_file [0:MAX_WORDS];
  int          expect_count = 0;

  // block table, in the order the blocks were sent
  int     block_count = 0;
  int     block_desc        [MAX_BLOCKS];
  int     block_tag         [MAX_BLOCKS];
  int     block_mode        [MAX_BLOCKS];
  int     block_qm          [MAX_BLOCKS];
  int     block_e           [MAX_BLOCKS];
  int     block_expect      [MAX_BLOCKS];
  int     block_words       [MAX_BLOCKS];
  int     block_state       [MAX_BLOCKS];
  int     block_lane        [MAX_BLOCKS];
  int     block_progress    [MAX_BLOCKS];
  int     block_data_beats  [MAX_BLOCKS];
  bit     block_data_done   [MAX_BLOCKS];
  longint block_data_first  [MAX_BLOCKS];
  longint block_data_last   [MAX_BLOCKS];
  int     block_beats       [MAX_BLOCKS];
  longint block_data_end    [MAX_BLOCKS];
  longint block_first_word  [MAX_BLOCKS];
  longint block_last_word   [MAX_BLOCKS];
  bit     block_shared      [MAX_BLOCKS];
  longint block_stalls      [MAX_BLOCKS];
  longint stall_count = 0;

  int lane_block [4] = '{-1, -1, -1, -1};
  int lane_previous [4] = '{-1, -1, -1, -1};
  int first_open = 0;
  int done_count = 0;
  int started_count = 0;
  int last_started = -1;
  int abandoned_count = 0;
  int outstanding = 0;
  int errors = 0;
  int word_count = 0;

  // word log for the throughput figure
  longint log_cycle [MAX_LOG];
  int     log_lane  [MAX_LOG];
  int     log_bits  [MAX_LOG];
  int     log_count = 0;

  function automatic void complain(longint cycle, string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  task automatic load(string case_name);
    string path;
    path = {"tests/cases/", case_name, "/expect.hex"};
    expect_file[0] = '1;
    $readmemh(path, expect_file);
    if (expect_file[0] === '1) begin
      complain(0, {"missing or empty ", path});
      return;
    end
    expect_count = int'(expect_file[0]);
  endtask

  function automatic logic [88:0] expected(int block, int index);
    return expect_file[block_expect[block] + index + 1];
  endfunction

  // Register a block that is about to be sent and return its number
  function automatic int add_block(int desc, int tag, int mode, int qm, int e, int expect_start, int words, int beats);
    int b;
    b = block_count;
    if (b >= MAX_BLOCKS) begin
      complain(0, "bench block table full");
      return 0;
    end
    block_count++;
    block_desc[b] = desc;
    block_tag[b] = tag;
    block_mode[b] = mode;
    block_qm[b] = qm;
    block_e[b] = e;
    block_expect[b] = expect_start;
    block_words[b] = words;
    block_state[b] = WAITING;
    block_lane[b] = -1;
    block_progress[b] = 0;
    block_data_beats[b] = 0;
    block_data_done[b] = 0;
    block_data_first[b] = -1;
    block_data_last[b] = -1;
    block_beats[b] = beats;
    block_data_end[b] = -1;
    block_first_word[b] = -1;
    block_last_word[b] = -1;
    block_shared[b] = 0;
    block_stalls[b] = 0;
    if (expect_start + words > expect_count) begin
      complain(0, $sformatf("block %0d expects words beyond expect.hex", b));
    end
    outstanding++;
    return b;
  endfunction

  // Record a data beat of a block accepted in this cycle
  function automatic void data_beat(int b, longint cycle, bit last_data);
    if (block_data_beats[b] == 0) begin
      block_data_first[b] = cycle;
    end
    block_data_beats[b]++;

    // Mark the end of the block's data at its expected count or at an early tlast. The ingest discards the beats
    // of a long block after its expected count, so the block can come out before its tlast beat is accepted.
    if (block_data_end[b] < 0 && (block_data_beats[b] == block_beats[b] || last_data)) begin
      block_data_end[b] = cycle;
    end
    if (last_data) begin
      block_data_last[b] = cycle;
      block_data_done[b] = 1;
    end
  endfunction

  // Drop every block that has not finished, at a core reset
  function automatic void abandon_all();
    for (int b = first_open; b < block_count; b++) begin
      if (block_state[b] == WAITING || block_state[b] == ACTIVE) begin
        block_state[b] = ABANDONED;
        abandoned_count++;
        outstanding--;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_block[lane] = -1;
    end
    first_open = block_count;
  endfunction

  function automatic void advance_open();
    while (first_open < block_count && (block_state[first_open] == DONE || block_state[first_open] == ABANDONED)) begin
      first_open++;
    end
  endfunction

  function automatic bit same_word(logic [88:0] want, logic [63:0] data, logic [7:0] keep, logic last, logic [15:0] user);
    logic [88:0] got;
    got = {user & 16'hFE7F, keep, last, data};
    return got === want;
  endfunction

  function automatic string describe(logic [63:0] data, logic [7:0] keep, logic last, logic [15:0] user);
    return $sformatf("data %h keep %h last %b user %h (bits %0d first %b)", data, keep, last, user & 16'hFE7F,
                     user[6:0], user[15]);
  endfunction

  // Find the block that a first word on a free lane belongs to
  function automatic int find_start(longint cycle, int lane, logic [63:0] data, logic [7:0] keep, logic last,
                                    logic [15:0] user);
    int tag;
    int oldest;
    int early;
    int elsewhere;
    tag = int'(user[14:9]);
    oldest = -1;
    early = -1;
    elsewhere = -1;
    for (int b = first_open; b < block_count; b++) begin
      if (block_tag[b] != tag) begin
        continue;
      end
      if (block_state[b] == ACTIVE && elsewhere < 0) begin
        elsewhere = b;
      end
      if (block_state[b] != WAITING) begin
        continue;
      end
      if (block_data_end[b] >= 0 && block_data_end[b] < cycle) begin
        if (same_word(expected(b, 0), data, keep, last, user)) begin
          return b;
        end
        if (oldest < 0) begin
          oldest = b;
        end
      end else if (early < 0) begin
        early = b;
      end
    end
    if (oldest >= 0) begin
      return oldest;
    end
    if (elsewhere >= 0 && !user[15]) begin
      complain(cycle, $sformatf("tag %0d: word on lane %0d while the block is in progress on lane %0d: %s", tag, lane,
                                block_lane[elsewhere], describe(data, keep, last, user)));
    end else if (early >= 0) begin
      complain(cycle, $sformatf("tag %0d: word on lane %0d before the block's data was complete at the ingest: %s", tag,
                                lane, describe(data, keep, last, user)));
    end else begin
      complain(cycle, $sformatf("tag %0d: unexpected word on lane %0d, no block of this tag is due: %s", tag, lane,
                                describe(data, keep, last, user)));
    end
    return -1;
  endfunction

  // Check one word taken from the mapper port
  function automatic void word(longint cycle, logic [63:0] data, logic [7:0] keep, logic last, logic [15:0] user);
    int lane;
    int b;
    int full;
    int beat_bits;
    logic [88:0] want;

    lane = int'(user[8:7]);
    word_count++;
    if (log_count < MAX_LOG) begin
      log_cycle[log_count] = cycle;
      log_lane[log_count] = lane;
      log_bits[log_count] = int'(user[6:0]);
      log_count++;
    end

    // Words of other lanes that appear during a block mark it as shared
    for (int other = 0; other < 4; other++) begin
      if (other != lane && lane_block[other] >= 0) begin
        block_shared[lane_block[other]] = 1;
      end
    end

    b = lane_block[lane];
    if (b >= 0 && block_tag[b] != int'(user[14:9])) begin
      complain(cycle, $sformatf("lane %0d: block tag %0d ended after %0d of %0d words, then a word of tag %0d came",
                                lane, block_tag[b], block_progress[b], block_words[b], int'(user[14:9])));
      block_state[b] = ABANDONED;
      abandoned_count++;
      outstanding--;
      lane_block[lane] = -1;
      b = -1;
    end
    if (b < 0) begin
      b = find_start(cycle, lane, data, keep, last, user);
      if (b < 0) begin
        return;
      end
      if (b < lane_previous[lane]) begin
        complain(cycle, $sformatf("lane %0d: block tag %0d started after the later block tag %0d", lane, block_tag[b],
                                  block_tag[lane_previous[lane]]));
      end
      lane_previous[lane] = b;
      block_state[b] = ACTIVE;
      block_lane[b] = lane;
      block_first_word[b] = cycle;
      started_count++;
      last_started = b;
      block_stalls[b] = stall_count;
      lane_block[lane] = b;
      for (int other = 0; other < 4; other++) begin
        if (other != lane && lane_block[other] >= 0) begin
          block_shared[b] = 1;
        end
      end
    end

    // Compare with the model, the lane field aside
    want = expected(b, block_progress[b]);
    beat_bits = block_qm[b] == 6 ? 6 : 8;
    full = block_progress[b] == 0 ? 2 * beat_bits : 8 * beat_bits;
    if (!last && int'(user[6:0]) != full) begin
      complain(cycle, $sformatf("short beat inside a block: tag %0d lane %0d word %0d of %0d carries %0d bits, not %0d",
                                block_tag[b], lane, block_progress[b], block_words[b], int'(user[6:0]), full));
    end else if (!same_word(want, data, keep, last, user)) begin
      complain(cycle, $sformatf("mismatch: tag %0d lane %0d word %0d of %0d: expected %s, got %s", block_tag[b], lane,
                                block_progress[b], block_words[b],
                                describe(want[63:0], want[72:65], want[64], want[88:73]),
                                describe(data, keep, last, user)));
    end
    block_progress[b]++;
    if (block_progress[b] == block_words[b]) begin
      block_state[b] = DONE;
      block_last_word[b] = cycle;
      block_stalls[b] = stall_count - block_stalls[b];
      lane_block[lane] = -1;
      done_count++;
      outstanding--;
      advance_open();
    end
  endfunction

  // Describe the oldest block still due
  function automatic string oldest_due();
    for (int b = first_open; b < block_count; b++) begin
      if (block_state[b] == WAITING || block_state[b] == ACTIVE) begin
        return $sformatf("oldest due: tag %0d (descriptor %0d), %0d of %0d words, data %s", block_tag[b], block_desc[b],
                         block_progress[b], block_words[b], string'(block_data_done[b] ? "complete" : "incomplete"));
      end
    end
    return "no block due";
  endfunction

  // Report blocks that never finished
  function automatic void final_check(longint cycle);
    int shown;
    shown = 0;
    for (int b = first_open; b < block_count; b++) begin
      if (block_state[b] == WAITING || block_state[b] == ACTIVE) begin
        if (shown < 5) begin
          complain(cycle, $sformatf("block %0d (tag %0d, descriptor %0d) ended with %0d of %0d words, data %s", b,
                                    block_tag[b], block_desc[b], block_progress[b], block_words[b],
                                    string'(block_data_done[b] ? "complete" : "incomplete")));
        end else begin
          errors++;
        end
        shown++;
      end
    end
  endfunction

  // Scrambled bits per ns while all four lanes emit
  function automatic real output_gbps(real period_ns, output longint window_start, output longint window_end);
    longint lane_first [4];
    longint lane_last [4];
    longint bits;
    for (int lane = 0; lane < 4; lane++) begin
      lane_first[lane] = -1;
      lane_last[lane] = -1;
    end
    for (int i = 0; i < log_count; i++) begin
      if (lane_first[log_lane[i]] < 0) begin
        lane_first[log_lane[i]] = log_cycle[i];
      end
      lane_last[log_lane[i]] = log_cycle[i];
    end
    window_start = lane_first[0];
    window_end = lane_last[0];
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_first[lane] < 0) begin
        window_start = -1;
        window_end = -1;
        return 0.0;
      end
      if (lane_first[lane] > window_start) begin
        window_start = lane_first[lane];
      end
      if (lane_last[lane] < window_end) begin
        window_end = lane_last[lane];
      end
    end
    if (window_end <= window_start) begin
      return 0.0;
    end
    bits = 0;
    for (int i = 0; i < log_count; i++) begin
      if (log_cycle[i] > window_start && log_cycle[i] <= window_end) begin
        bits += log_bits[i];
      end
    end
    return real'(bits) / (real'(window_end - window_start) * period_ns);
  endfunction

  // Lowest ingest rate over NR blocks, from the first to the last data beat
  function automatic real ldpc_ingest_gbps(real period_ns, output int worst_block);
    real lowest;
    real rate;
    lowest = -1.0;
    worst_block = -1;
    for (int b = 0; b < block_count; b++) begin
      if ((block_mode[b] == 1 || block_mode[b] == 2) && block_data_done[b] && block_state[b] == DONE) begin
        rate = real'(64 * block_data_beats[b]) / (real'(block_data_last[b] - block_data_first[b] + 1) * period_ns);
        if (lowest < 0.0 || rate < lowest) begin
          lowest = rate;
          worst_block = b;
        end
      end
    end
    return lowest < 0.0 ? 0.0 : lowest;
  endfunction

endmodule
