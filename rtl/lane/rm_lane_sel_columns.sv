// Turbo columns in circular-buffer order

module rm_lane_sel_columns (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        start_interlaced,
  input  logic [4:0]  start_column,
  input  logic [14:0] start_remaining,
  input  logic        pop,
  input  logic [7:0]  rows,
  input  logic [8:0]  double_rows,
  input  logic [3:0]  pitch_log2,
  input  logic [6:0]  null_v01,
  input  logic [4:0]  dummy,
  input  logic [14:0] ncb,
  output logic        head_valid,
  output logic        head_interlaced,
  output logic [8:0]  head_count,
  output logic [1:0]  head_v2_only,
  output logic [2:0]  head_nonempty,
  output logic [17:0] head_offset,
  output logic [20:0] head_first_word,
  output logic [20:0] head_last_word
);

  localparam int ENTRY = 75;

  logic running;
  logic step;

  // Walk the columns
  logic       walk_interlaced;
  logic [4:0] walk_column;
  logic [8:0] walk_width;

  rm_lane_sel_walk #(
    .KIND(0)
  ) u_walk (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .start_interlaced(start_interlaced),
    .start_column    (start_column),
    .start_remaining (start_remaining),
    .step            (step),
    .rows            (rows),
    .double_rows     (double_rows),
    .ncb             (ncb),
    .interlaced_size (15'd0),
    .interlaced      (walk_interlaced),
    .column          (walk_column),
    .width           (walk_width)
  );

  // Describe the walked column
  logic [8:0]  count;
  logic [1:0]  v2_only;
  logic [2:0]  nonempty;
  logic [17:0] start_offset;
  logic [20:0] first_word;
  logic [20:0] last_word;

  rm_lane_sel_column u_column (
    .rows        (rows),
    .pitch_log2  (pitch_log2),
    .null_v01    (null_v01),
    .dummy       (dummy),
    .interlaced  (walk_interlaced),
    .column      (walk_column),
    .width       (walk_width),
    .count       (count),
    .v2_only     (v2_only),
    .nonempty    (nonempty),
    .start_offset(start_offset),
    .first_word  (first_word),
    .last_word   (last_word)
  );

  // Two-entry queue ahead of the planner; a column without bits is walked past and never queued
  logic [ENTRY-1:0] generated;
  logic [ENTRY-1:0] entry0;
  logic [ENTRY-1:0] entry1;
  logic             valid0;
  logic             valid1;
  logic             useful;

  assign generated = {walk_interlaced, count, v2_only, nonempty, start_offset, first_word, last_word};
  assign useful = running && (count != 9'd0);
  assign step = running && (pop || !valid0 || !valid1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      valid0 <= 1'b0;
      valid1 <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      valid0 <= 1'b0;
      valid1 <= 1'b0;
    end else if (pop) begin
      valid0 <= valid1 || useful;
      valid1 <= valid1 && useful;
    end else if (!valid0) begin
      valid0 <= useful;
    end else if (!valid1) begin
      valid1 <= useful;
    end
  end

  // Entries are covered by their valid bits
  always_ff @(posedge clk) begin
    if (pop) begin
      entry0 <= valid1 ? entry1 : generated;
      entry1 <= generated;
    end else if (!valid0) begin
      entry0 <= generated;
    end else if (!valid1) begin
      entry1 <= generated;
    end
  end

  assign head_valid = valid0;
  assign {head_interlaced, head_count, head_v2_only, head_nonempty, head_offset, head_first_word, head_last_word} = entry0;

endmodule
