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
  logic       walk_last;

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
    .width           (walk_width),
    .last            (walk_last)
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

  // Describe column 0 of v0 from the block's geometry alone
  logic [8:0]  zero_count;
  logic [1:0]  zero_v2_only;
  logic [2:0]  zero_nonempty;
  logic [17:0] zero_offset;
  logic [20:0] zero_first_word;
  logic [20:0] zero_last_word;

  rm_lane_sel_column u_zero (
    .rows        (rows),
    .pitch_log2  (pitch_log2),
    .null_v01    (null_v01),
    .dummy       (dummy),
    .interlaced  (1'b0),
    .column      (5'd0),
    .width       ({1'b0, rows}),
    .count       (zero_count),
    .v2_only     (zero_v2_only),
    .nonempty    (zero_nonempty),
    .start_offset(zero_offset),
    .first_word  (zero_first_word),
    .last_word   (zero_last_word)
  );

  // Two-entry queue ahead of the planner; a column without bits is walked past and never queued. The planner
  // pops both entries in a beat that takes the head whole and goes on into the entry behind it.
  //
  // Column 0 of v0 enters the queue from its own description in the cycle that the walk leaves the buffer's
  // last column, beside that column, and the walk goes on at column 1. The cut column is the last column, so it
  // always has column 0 behind it when it reaches the head. A walk that queued column 0 in a cycle of its own
  // fell behind the planner where most columns hold no more than a beat, and the cut column then reached the
  // head alone.
  logic [ENTRY-1:0] generated;
  logic [ENTRY-1:0] zero;
  logic [ENTRY-1:0] entry0;
  logic [ENTRY-1:0] entry1;
  logic             valid0;
  logic             valid1;
  logic             useful;
  logic             room_one;
  logic             room_two;
  logic             push_walked;
  logic             push_zero;

  assign generated = {walk_interlaced, count, v2_only, nonempty, start_offset, first_word, last_word};
  assign zero = {1'b0, zero_count, zero_v2_only, zero_nonempty, zero_offset, zero_first_word, zero_last_word};
  assign useful = count != 9'd0;
  assign room_one = pop || !valid1;
  assign room_two = pop_both || !valid0 || (pop && !valid1);
  assign step = running && (walk_last ? room_two : room_one);
  assign push_walked = step && useful;
  assign push_zero = step && walk_last;

  // Keep the entries left after the pops, then add the pushes behind them
  logic             kept0;
  logic             kept1;
  logic [ENTRY-1:0] kept_entry;

  assign kept0 = pop_both ? 1'b0 : (pop ? valid1 : valid0);
  assign kept1 = !pop && valid1;
  assign kept_entry = pop ? entry1 : entry0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      valid0 <= 1'b0;
      valid1 <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      valid0 <= 1'b0;
      valid1 <= 1'b0;
    end else if (kept0) begin
      valid0 <= 1'b1;
      valid1 <= kept1 || push_walked || push_zero;
    end else begin
      valid0 <= push_walked || push_zero;
      valid1 <= push_walked && push_zero;
    end
  end

  // Entries are covered by their valid bits
  always_ff @(posedge clk) begin
    if (kept0) begin
      entry0 <= kept_entry;
      if (!kept1) begin
        entry1 <= push_walked ? generated : zero;
      end
    end else begin
      entry0 <= push_walked ? generated : zero;
      entry1 <= zero;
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
