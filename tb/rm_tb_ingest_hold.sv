// LDPC ingest behind a turbo block

module rm_tb_ingest_hold;

  localparam int MAX_BLOCKS = 8192;
  localparam int LTE = 0;
  localparam int DONE = 2;

  // Limits on s_axis_tready low inside the data of an NR block whose lane took a turbo block just before it. From
  // R = 9 up the lane's credit hold leaves only a few turbo beats queued when the last one is taken, so the limits
  // are fixed. A shorter turbo block can still be queued whole, and the limits grow by the 8 R cycles that the
  // gearbox takes for it.
  localparam int HOLD_LIMIT = 15;
  localparam int HOLD_WINDOW = 22;
  localparam int QUEUED_ROWS = 9;
  localparam int GEARBOX_CYCLES_PER_ROW = 8;

  int     block_low        [MAX_BLOCKS];
  longint block_last_low   [MAX_BLOCKS];
  longint block_data_first [MAX_BLOCKS];
  longint block_data_last  [MAX_BLOCKS];
  int     block_epoch      [MAX_BLOCKS];

  int     open_block = -1;
  int     epoch = 0;
  int     checked = 0;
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

  // Check every NR block that follows a turbo block in the same lane
  function automatic void final_check(bit show);
    int previous [4];
    int lane;
    int earlier;
    int k;
    int rows;
    int desc;
    int limit;
    int window;
    longint after_start;

    for (int i = 0; i < 4; i++) begin
      previous[i] = -1;
    end
    for (int b = 0; b < ratematch_tb.u_scoreboard.block_count && b < MAX_BLOCKS; b++) begin
      lane = ratematch_tb.u_scoreboard.block_lane[b];
      if (ratematch_tb.u_scoreboard.block_state[b] != DONE || lane < 0) begin
        continue;
      end
      earlier = previous[lane];
      previous[lane] = b;
      if (ratematch_tb.u_scoreboard.block_mode[b] == LTE || earlier < 0
          || ratematch_tb.u_scoreboard.block_mode[earlier] != LTE || block_epoch[b] != block_epoch[earlier]
          || block_data_last[b] < 0 || block_data_last[earlier] < 0) begin
        continue;
      end

      // Skip a short turbo block, whose zero padding still passes the gearbox at the turbo rate
      desc = ratematch_tb.u_scoreboard.block_desc[earlier];
      if (ratematch_tb.u_case.desc_length_error[desc]) begin
        continue;
      end

      k = ratematch_tb.u_case.desc_k[desc];
      rows = (k + 4 + 31) / 32;
      limit = rows >= QUEUED_ROWS ? HOLD_LIMIT : HOLD_LIMIT + GEARBOX_CYCLES_PER_ROW * rows;
      window = rows >= QUEUED_ROWS ? HOLD_WINDOW : HOLD_WINDOW + GEARBOX_CYCLES_PER_ROW * rows;
      after_start = block_last_low[b] < 0 ? -1 : block_last_low[b] - block_data_first[b];
      checked++;
      worst = block_low[b] > worst ? block_low[b] : worst;
      latest = after_start > latest ? after_start : latest;
      if (show) begin
        $display("ingest hold: tag %0d (lane %0d) after turbo tag %0d, K %0d, R %0d: %0d low cycles, last %0d cycles into its data, data from cycle %0d, turbo data to %0d",
                 ratematch_tb.u_scoreboard.block_tag[b], lane, ratematch_tb.u_scoreboard.block_tag[earlier], k,
                 rows, block_low[b], after_start, block_data_first[b], block_data_last[earlier]);
      end
      if (block_low[b] > limit) begin
        complain($sformatf("tag %0d (lane %0d, after turbo tag %0d, K %0d): tready low on %0d cycles of its data, limit %0d",
                           ratematch_tb.u_scoreboard.block_tag[b], lane, ratematch_tb.u_scoreboard.block_tag[earlier], k,
                           block_low[b], limit));
      end
      if (after_start > window) begin
        complain($sformatf("tag %0d (lane %0d, after turbo tag %0d, K %0d): tready low %0d cycles after its first data beat, limit %0d",
                           ratematch_tb.u_scoreboard.block_tag[b], lane, ratematch_tb.u_scoreboard.block_tag[earlier], k,
                           after_start, window));
      end
    end
    $display("ingest hold: %0d NR blocks behind a turbo block, worst %0d low cycles, last %0d cycles into the data",
             checked, worst, latest);
  endfunction

endmodule
