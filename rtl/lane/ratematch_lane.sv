// Rate-matching lane partition

module ratematch_lane #(
  parameter int TILE_ROWS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // Ingest
  input  logic         ingest_valid,
  input  logic         ingest_header,
  input  logic         ingest_last,
  input  logic [63:0]  ingest_data,
  output logic         ingest_credit,

  // Read parameters of the next block in write order
  input  logic         block_valid,
  input  logic [1:0]   block_mode,
  input  logic [3:0]   block_qm,
  input  logic [17:0]  block_e,
  input  logic [14:0]  block_ncb,
  input  logic [5:0]   block_tag,
  input  logic [7:0]   block_rows,
  input  logic [3:0]   block_pitch_log2,
  input  logic [6:0]   block_null_v01,
  input  logic [4:0]   block_dummy,
  input  logic [6:0]   block_k0_col,
  input  logic [119:0] block_start_pos,
  input  logic [14:0]  block_filler_start,
  input  logic [14:0]  block_filler_end,
  output logic         block_credit,
  output logic         block_done,

  // Emit beats
  output logic         emit_valid,
  output logic [7:0]   emit_data,
  output logic [3:0]   emit_bits,
  output logic         emit_first,
  output logic         emit_last,
  output logic [5:0]   emit_tag,
  input  logic         emit_credit
);

  if (!(TILE_ROWS == 4 || TILE_ROWS == 8 || TILE_ROWS == 16)) begin : g_tile_rows_check
    $fatal(1, "ratematch_lane: TILE_ROWS must be 4, 8 or 16, so that a tile column stays inside one word");
  end

  localparam int ROW_INDEX_BITS = $clog2(TILE_ROWS);

  // Hold back some ingest credits in turbo blocks, leaving enough for 3 x TILE_ROWS bits a cycle
  localparam int CREDIT_HOLD = (TILE_ROWS == 16) ? 2 : ((TILE_ROWS == 8) ? 5 : 6);

  // Fan out the local resets
  logic [3:0] reset_n;

  rm_reset_tree #(
    .COPIES(4)
  ) u_reset_tree (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(reset_n)
  );

  // Tie off scan until the chains are stitched after placement
  logic unused_scan;

  assign unused_scan = ^{scan_in, test_mode};
  assign scan_out = '0;

  // Buffer the ingest words
  logic        header_arrived;
  logic        head_valid;
  logic        head_header;
  logic        head_last;
  logic [63:0] head_data;
  logic        pop;
  logic        credit_hold;

  rm_lane_ingest #(
    .CREDIT_HOLD(CREDIT_HOLD)
  ) u_ingest (
    .clk           (clk),
    .rst_n         (reset_n[0]),
    .scan_en       (scan_en),
    .ingest_valid  (ingest_valid),
    .ingest_header (ingest_header),
    .ingest_last   (ingest_last),
    .ingest_data   (ingest_data),
    .ingest_credit (ingest_credit),
    .credit_hold   (credit_hold),
    .header_arrived(header_arrived),
    .head_valid    (head_valid),
    .head_header   (head_header),
    .head_last     (head_last),
    .head_data     (head_data),
    .pop           (pop)
  );

  // Sequence blocks at the buffer head
  logic        gearbox_active;
  logic        gearbox_ready;
  logic        turbo_start;
  logic [7:0]  turbo_rows;
  logic [3:0]  turbo_pitch_log2;
  logic [4:0]  turbo_dummy;
  logic [6:0]  turbo_null_v01;
  logic [14:0] turbo_ncb;
  logic        turbo_set;
  logic        turbo_beat;
  logic        turbo_beat_last;
  logic        ldpc_write;
  logic [8:0]  ldpc_word;
  logic        ldpc_set;
  logic        ldpc_last;
  logic        block_start;
  logic        block_start_set;
  logic        block_start_ldpc;

  rm_lane_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (reset_n[0]),
    .head_valid      (head_valid),
    .head_header     (head_header),
    .head_last       (head_last),
    .head_fields     (head_data[40:0]),
    .pop             (pop),
    .gearbox_active  (gearbox_active),
    .gearbox_ready   (gearbox_ready),
    .turbo_start     (turbo_start),
    .turbo_rows      (turbo_rows),
    .turbo_pitch_log2(turbo_pitch_log2),
    .turbo_dummy     (turbo_dummy),
    .turbo_null_v01  (turbo_null_v01),
    .turbo_ncb       (turbo_ncb),
    .turbo_set       (turbo_set),
    .turbo_beat      (turbo_beat),
    .turbo_beat_last (turbo_beat_last),
    .credit_hold     (credit_hold),
    .ldpc_write      (ldpc_write),
    .ldpc_word       (ldpc_word),
    .ldpc_set        (ldpc_set),
    .ldpc_last       (ldpc_last),
    .block_start     (block_start),
    .block_start_set (block_start_set),
    .block_start_ldpc(block_start_ldpc)
  );

  // Split turbo triplets into stream groups
  logic                 group_valid;
  logic [TILE_ROWS-1:0] group0;
  logic [TILE_ROWS-1:0] group1;
  logic [TILE_ROWS-1:0] group2;
  logic                 group_take;
  logic                 group_end;

  rm_lane_gearbox #(
    .TILE_ROWS(TILE_ROWS)
  ) u_gearbox (
    .clk           (clk),
    .rst_n         (reset_n[1]),
    .scan_en       (scan_en),
    .start         (turbo_start),
    .dummy_in_group(turbo_dummy[ROW_INDEX_BITS-1:0]),
    .beat          (turbo_beat),
    .beat_last     (turbo_beat_last),
    .beat_data     (head_data),
    .active        (gearbox_active),
    .ready         (gearbox_ready),
    .group_valid   (group_valid),
    .group0        (group0),
    .group1        (group1),
    .group2        (group2),
    .group_take    (group_take),
    .group_end     (group_end)
  );

  // Interleave turbo sub-blocks
  logic                 drain_valid;
  logic [TILE_ROWS-1:0] column0;
  logic [TILE_ROWS-1:0] column1;
  logic [TILE_ROWS-1:0] column2;
  logic [6:0]           drain_word;
  logic [5:0]           drain_offset;
  logic [3:0]           drain_pitch_log2;
  logic [4:0]           drain_index;
  logic [7:0]           drain_row;
  logic                 drain_set;
  logic                 drain_last;

  rm_lane_interleaver #(
    .TILE_ROWS(TILE_ROWS)
  ) u_interleaver (
    .clk             (clk),
    .rst_n           (reset_n[1]),
    .scan_en         (scan_en),
    .start           (turbo_start),
    .rows            (turbo_rows),
    .pitch_log2      (turbo_pitch_log2),
    .first_group     (turbo_dummy[4:ROW_INDEX_BITS]),
    .set             (turbo_set),
    .group_valid     (group_valid),
    .group0          (group0),
    .group1          (group1),
    .group2          (group2),
    .group_take      (group_take),
    .group_end       (group_end),
    .drain_valid     (drain_valid),
    .column0         (column0),
    .column1         (column1),
    .column2         (column2),
    .drain_word      (drain_word),
    .drain_offset    (drain_offset),
    .drain_pitch_log2(drain_pitch_log2),
    .drain_index     (drain_index),
    .drain_row       (drain_row),
    .drain_set       (drain_set),
    .drain_last      (drain_last)
  );

  // Write the macros
  logic [1:0]   set_last_write;
  logic [7:0]   wr_en;
  logic [55:0]  wr_addr;
  logic [511:0] wr_data;
  logic [511:0] wr_mask;
  logic [19:0]  set_packed_interlaced;
  logic [17:0]  set_packed_head;

  rm_lane_writer #(
    .TILE_ROWS(TILE_ROWS)
  ) u_writer (
    .clk             (clk),
    .rst_n           (reset_n[1]),
    .scan_en         (scan_en),
    .block_start     (block_start),
    .block_start_set (block_start_set),
    .block_start_ldpc(block_start_ldpc),
    .block_start_rows(turbo_rows),
    .block_start_null_v01(turbo_null_v01),
    .block_start_dummy   (turbo_dummy),
    .block_start_ncb     (turbo_ncb),
    .ldpc_write      (ldpc_write),
    .ldpc_data       (head_data),
    .ldpc_word       (ldpc_word),
    .ldpc_set        (ldpc_set),
    .ldpc_last       (ldpc_last),
    .drain_valid     (drain_valid),
    .column0         (column0),
    .column1         (column1),
    .column2         (column2),
    .drain_word      (drain_word),
    .drain_offset    (drain_offset),
    .drain_pitch_log2(drain_pitch_log2),
    .drain_index     (drain_index),
    .drain_row       (drain_row),
    .drain_set       (drain_set),
    .drain_last      (drain_last),
    .set_last_write  (set_last_write),
    .set_packed_interlaced(set_packed_interlaced),
    .set_packed_head (set_packed_head),
    .wr_en           (wr_en),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_mask         (wr_mask)
  );

  // Track blocks and hand them to the selector
  logic         next_valid;
  logic         next_set;
  logic [1:0]   next_mode;
  logic [3:0]   next_qm;
  logic [17:0]  next_e;
  logic [14:0]  next_ncb;
  logic [5:0]   next_tag;
  logic [7:0]   next_rows;
  logic [3:0]   next_pitch_log2;
  logic [6:0]   next_null_v01;
  logic [4:0]   next_dummy;
  logic [6:0]   next_k0_col;
  logic [119:0] next_start_pos;
  logic [14:0]  next_filler_start;
  logic [14:0]  next_filler_end;
  logic         next_take;
  logic         block_finished;

  rm_lane_control u_control (
    .clk               (clk),
    .rst_n             (reset_n[2]),
    .scan_en           (scan_en),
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
    .header_arrived    (header_arrived),
    .block_start       (block_start),
    .block_start_set   (block_start_set),
    .set_last_write    (set_last_write),
    .next_valid        (next_valid),
    .next_set          (next_set),
    .next_mode         (next_mode),
    .next_qm           (next_qm),
    .next_e            (next_e),
    .next_ncb          (next_ncb),
    .next_tag          (next_tag),
    .next_rows         (next_rows),
    .next_pitch_log2   (next_pitch_log2),
    .next_null_v01     (next_null_v01),
    .next_dummy        (next_dummy),
    .next_k0_col       (next_k0_col),
    .next_start_pos    (next_start_pos),
    .next_filler_start (next_filler_start),
    .next_filler_end   (next_filler_end),
    .next_take         (next_take),
    .block_finished    (block_finished)
  );

  // Hold blocks in two macro sets
  logic [7:0]   rd_en;
  logic [55:0]  rd_addr;
  logic [511:0] rd_data;

  rm_lane_buffer u_buffer (
    .clk    (clk),
    .scan_en(scan_en),
    .wr_en  (wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_mask(wr_mask),
    .rd_en  (rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

  // Register the emit credit before the selector counts it
  logic emit_credit_in;

  always_ff @(posedge clk) begin
    if (!reset_n[3]) begin
      emit_credit_in <= 1'b0;
    end else begin
      emit_credit_in <= emit_credit;
    end
  end

  // Select and emit bits
  rm_lane_selector u_selector (
    .clk              (clk),
    .rst_n            (reset_n[3]),
    .scan_en          (scan_en),
    .next_valid       (next_valid),
    .next_set         (next_set),
    .next_mode        (next_mode),
    .next_qm          (next_qm),
    .next_e           (next_e),
    .next_ncb         (next_ncb),
    .next_tag         (next_tag),
    .next_rows        (next_rows),
    .next_pitch_log2  (next_pitch_log2),
    .next_null_v01    (next_null_v01),
    .next_dummy       (next_dummy),
    .next_k0_col      (next_k0_col),
    .next_start_pos   (next_start_pos),
    .next_filler_start(next_filler_start),
    .next_filler_end  (next_filler_end),
    .next_packed_interlaced(set_packed_interlaced[10 * next_set +: 10]),
    .next_packed_head (set_packed_head[9 * next_set +: 9]),
    .next_take        (next_take),
    .block_finished   (block_finished),
    .rd_en            (rd_en),
    .rd_addr          (rd_addr),
    .rd_data          (rd_data),
    .emit_valid       (emit_valid),
    .emit_data        (emit_data),
    .emit_bits        (emit_bits),
    .emit_first       (emit_first),
    .emit_last        (emit_last),
    .emit_tag         (emit_tag),
    .emit_credit      (emit_credit_in)
  );

endmodule
