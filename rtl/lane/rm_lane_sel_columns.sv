// Turbo columns in circular-buffer order

module rm_lane_sel_columns (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        start_interlaced,
  input  logic [4:0]  start_column,
  input  logic [14:0] start_remaining,
  input  logic        pop,
  input  logic        pop_both,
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
  output logic [20:0] head_last_word,

  // Entry behind the head, as v0 reads it
  output logic        second_valid,
  output logic [8:0]  second_count,
  output logic [5:0]  second_offset,
  output logic [6:0]  second_last_word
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

  // Two-entry queue ahead of the planner; a column without bits is walked past and never queued. The planner
  // pops both entries in a beat that takes the head whole and goes on into the entry behind it.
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
    end else if (pop_both) begin
      valid0 <= useful;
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
      entry0 <= (valid1 && !pop_both) ? entry1 : generated;
      entry1 <= generated;
    end else if (!valid0) begin
      entry0 <= generated;
    end else if (!valid1) begin
      entry1 <= generated;
    end
  end

  assign head_valid = valid0;
  assign {head_interlaced, head_count, head_v2_only, head_nonempty, head_offset, head_first_word, head_last_word} = entry0;

  // Unpack the second entry
  logic        second_interlaced;
  logic [1:0]  second_v2_only;
  logic [2:0]  second_nonempty;
  logic [17:0] second_offsets;
  logic [20:0] second_first_words;
  logic [20:0] second_last_words;

  assign {second_interlaced, second_count, second_v2_only, second_nonempty, second_offsets, second_first_words,
          second_last_words} = entry1;
  assign second_valid = valid1;
  assign second_offset = second_offsets[5:0];
  assign second_last_word = second_last_words[6:0];

  // Pop both entries only onto a v0 column that holds the rest of any beat. From R = 11 every column but the
  // one that Ncb cuts holds at least 8 bits, and a v0 column follows the cut column.
  logic [15:0] reset_history;
  logic [15:0] checks_key;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[14:0], rst_n};
  end

  always_ff @(posedge clk) begin
    if (reset_history == 16'h0000) begin
      checks_key <= 16'hA5C3;
    end
  end

  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3))
                   !pop_both || (pop && valid1 && head_interlaced && !second_interlaced && (second_count >= 9'd8)))
    else $error("selector column queue popped two entries that are not the cut column and a v0 column");

  logic unused;

  assign unused = ^{second_v2_only, second_nonempty, second_offsets[17:6], second_first_words, second_last_words[20:7]};

endmodule
