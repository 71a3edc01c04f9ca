// NR ingest behind a turbo block

module rm_tb_ingest_hold;

  localparam int MAX_BLOCKS = 8192;
  localparam int LTE = 0;
  localparam int DONE = 2;

  // Limits on s_axis_tready low inside the data of an NR block behind a turbo block, in its own lane or anywhere
  // ahead of it in the ingest. From R = 9 up the lane's credit hold leaves only a few turbo beats queued when the
  // last one is taken, so the limits are fixed. A shorter turbo block can still be queued whole, and the limits grow
  // by the 8 R cycles that the gearbox takes for it.
  int hold_limit = 15;
  int hold_window = 22;
  localparam int QUEUED_ROWS = 9;
  localparam int GEARBOX_CYCLES_PER_ROW = 8;

  int     block_low        [MAX_BLOCKS];
  longint block_last_low   [MAX_BLOCKS];
  longint block_data_first [MAX_BLOCKS];
  longint block_data_last  [MAX_BLOCKS];
  int     block_epoch      [MAX_BLOCKS];

  // Lower the limits only to see the check fail
  initial begin
    void'($value$plusargs("hold_limit=%d", hold_limit));
    void'($value$plusargs("hold_window=%d", hold_window));
  end

  int     open_block = -1;
  int     epoch = 0;
  int     checked = 0;
  int     held = 0;
  int     skipped = 0;
  int     worst = 0;
  longint latest = -1;
  int     errors = 0;

  function automatic void complain(string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL ingest hold: %s", text);
    end
  endfunction

  // Open a block's window at its first data beat and close it at its last
  function automatic void data_beat(int b, longint cycle, bit first, bit last_data);
    if (b < 0 || b >= MAX_BLOCKS) begin
      return;
    end
    if (first) begin
      block_low[b] = 0;
      block_last_low[b] = -1;
      block_data_first[b] = cycle;
      block_data_last[b] = -1;
      block_epoch[b] = epoch;
      open_block = b;
    end
    if (last_data) begin
      block_data_last[b] = cycle;
      open_block = -1;
    end
  endfunction

  // Count the cycles with tready low inside the open window
  function automatic void observe(longint cycle, bit ready);
    if (open_block >= 0 && !ready) begin
      block_low[open_block]++;
      block_last_low[open_block] = cycle;
    end
  endfunction

  // Forget the open window at a core reset, and never pair blocks across it
  function automatic void clear();
    open_block = -1;
    epoch++;
  endfunction

  // Hold limits behind a turbo block of R rows
  function automatic int turbo_limit(int rows);
    return rows >= QUEUED_ROWS ? hold_limit : hold_limit + GEARBOX_CYCLES_PER_ROW * rows;
  endfunction

  function automatic int turbo_window(int rows);
    return rows >= QUEUED_ROWS ? hold_window : hold_window + GEARBOX_CYCLES_PER_ROW * rows;
  endfunction

  function automatic bit counted(int b);
    return ratematch_tb.u_scoreboard.block_state[b] == DONE && ratematch_tb.u_scoreboard.block_lane[b] >= 0
           && block_data_last[b] >= 0;
  endfunction

  function automatic bit turbo(int b);
    return ratematch_tb.u_scoreboard.block_mode[b] == LTE;
  endfunction

  function automatic int rows_of(int b);
    return (ratematch_tb.u_case.desc_k[ratematch_tb.u_scoreboard.block_desc[b]] + 4 + 31) / 32;
  endfunction

  function automatic bit short_block(int b);
    return ratematch_tb.u_case.desc_length_error[ratematch_tb.u_scoreboard.block_desc[b]];
  endfunction

  // Check every NR block against the last turbo block ahead of it in the ingest and the last one of its lane
  function automatic void final_check(bit show);
    int     previous [4];
    int     last_turbo;
    int     lane;
    int     source;
    bit     short_ahead;
    int     limit;
    int     window;
    longint after_start;

    for (int i = 0; i < 4; i++) begin
      previous[i] = -1;
    end
    last_turbo = -1;
    for (int b = 0; b < ratematch_tb.u_scoreboard.block_count && b < MAX_BLOCKS; b++) begin
      if (!counted(b)) begin
        continue;
      end
      lane = ratematch_tb.u_scoreboard.block_lane[b];
      if (turbo(b)) begin
        last_turbo = b;
        previous[lane] = b;
        continue;
      end

      // Take the larger limit of the two turbo blocks, and none where neither exists since the last core reset
      source = -1;
      short_ahead = 0;
      limit = 0;
      window = -1;
      foreach (previous[i]) begin
        if (previous[i] >= 0 && block_epoch[previous[i]] != block_epoch[b]) begin
          previous[i] = -1;
        end
      end
      if (last_turbo >= 0 && block_epoch[last_turbo] != block_epoch[b]) begin
        last_turbo = -1;
      end
      if (last_turbo >= 0) begin
        short_ahead = short_block(last_turbo);
        source = last_turbo;
        limit = turbo_limit(rows_of(source));
        window = turbo_window(rows_of(source));
      end
      if (previous[lane] >= 0 && turbo(previous[lane]) && short_block(previous[lane])) begin
        short_ahead = 1;
      end
      if (previous[lane] >= 0 && turbo(previous[lane]) && turbo_limit(rows_of(previous[lane])) > limit) begin
        source = previous[lane];
        limit = turbo_limit(rows_of(source));
        window = turbo_window(rows_of(source));
      end
      previous[lane] = b;

      // Leave out a block behind a short turbo block, whose zero padding still passes the gearbox at the turbo rate
      if (short_ahead) begin
        skipped++;
        continue;
      end

      after_start = block_last_low[b] < 0 ? -1 : block_last_low[b] - block_data_first[b];
      checked++;
      held += (source >= 0);
      worst = block_low[b] > worst ? block_low[b] : worst;
      latest = after_start > latest ? after_start : latest;
      if (show && block_low[b] > 0) begin
        $display("ingest hold: tag %0d (lane %0d, %0d blocks after turbo tag %0d in lane %0d, R %0d): %0d low cycles (limit %0d), last %0d cycles into its data (limit %0d)",
                 ratematch_tb.u_scoreboard.block_tag[b], lane, source < 0 ? -1 : b - source,
                 source < 0 ? -1 : ratematch_tb.u_scoreboard.block_tag[source],
                 source < 0 ? -1 : ratematch_tb.u_scoreboard.block_lane[source], source < 0 ? 0 : rows_of(source),
                 block_low[b], limit, after_start, window);
      end
      if (block_low[b] > limit) begin
        complain($sformatf("tag %0d (lane %0d): tready low on %0d cycles of its data, limit %0d",
                           ratematch_tb.u_scoreboard.block_tag[b], lane, block_low[b], limit));
      end
      if (after_start > window) begin
        complain($sformatf("tag %0d (lane %0d): tready low %0d cycles after its first data beat, limit %0d",
                           ratematch_tb.u_scoreboard.block_tag[b], lane, after_start, window));
      end
    end
    $display("ingest hold: %0d NR blocks, %0d behind a turbo block, %0d behind a short one left out, worst %0d low cycles, last %0d cycles into the data",
             checked, held, skipped, worst, latest);
  endfunction

endmodule
