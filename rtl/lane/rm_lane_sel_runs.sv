// Turbo fetch runs of one stream

module rm_lane_sel_runs #(
  parameter int STREAM = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [4:0]  start_column,
  input  logic [14:0] start_remaining,
  input  logic [7:0]  rows,
  input  logic [8:0]  double_rows,
  input  logic [3:0]  pitch_log2,
  input  logic [6:0]  null_v01,
  input  logic [4:0]  dummy,
  input  logic [14:0] interlaced_size,
  input  logic        take,
  output logic        run_valid,
  output logic        run_fetch,
  output logic [8:0]  run_first,
  output logic [8:0]  run_last
);

  logic running;

  // Walk the columns of this stream
  logic       walk_interlaced;
  logic [4:0] walk_column;
  logic [8:0] walk_width;
  logic       walk_last;
  logic       walk_step;

  rm_lane_sel_walk #(
    .KIND((STREAM == 0) ? 1 : 2)
  ) u_walk (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .start_interlaced(STREAM != 0),
    .start_column    (start_column),
    .start_remaining (start_remaining),
    .step            (walk_step),
    .rows            (rows),
    .double_rows     (double_rows),
    .ncb             (15'd0),
    .interlaced_size (interlaced_size),
    .interlaced      (walk_interlaced),
    .column          (walk_column),
    .width           (walk_width),
    .last            (walk_last)
  );

  // Describe the walked column
  logic [2:0]  nonempty;
  logic [20:0] first_word;
  logic [20:0] last_word;
  logic [8:0]  unused_count;
  logic [1:0]  unused_v2_only;
  logic [17:0] unused_offset;

  rm_lane_sel_column u_column (
    .rows        (rows),
    .pitch_log2  (pitch_log2),
    .null_v01    (null_v01),
    .dummy       (dummy),
    .interlaced  (walk_interlaced),
    .column      (walk_column),
    .width       (walk_width),
    .count       (unused_count),
    .v2_only     (unused_v2_only),
    .nonempty    (nonempty),
    .start_offset(unused_offset),
    .first_word  (first_word),
    .last_word   (last_word)
  );

  // Column stage, then the run stage that merges a word shared with the previous run
  logic       column_valid;
  logic       column_nonempty;
  logic [6:0] column_first;
  logic [6:0] column_last;
  logic       run_free;
  logic       column_free;
  logic       fetched_valid;
  logic [6:0] fetched_last;
  logic       shared;
  logic [6:0] merged_first;

  assign run_free = !run_valid || take;
  assign column_free = !column_valid || run_free;
  assign walk_step = running && column_free;
  assign shared = fetched_valid && (column_first == fetched_last);
  assign merged_first = column_first + {6'd0, shared};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      column_valid <= 1'b0;
      run_valid <= 1'b0;
      fetched_valid <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      column_valid <= 1'b0;
      run_valid <= 1'b0;
      fetched_valid <= 1'b0;
    end else begin
      if (column_free) begin
        column_valid <= running;
      end
      if (run_free) begin
        run_valid <= column_valid;
        if (column_valid && column_nonempty) begin
          fetched_valid <= 1'b1;
        end
      end
    end
  end

  // Run words are covered by the valid bits
  always_ff @(posedge clk) begin
    if (column_free) begin
      column_nonempty <= nonempty[STREAM];
      column_first <= first_word[7 * STREAM +: 7];
      column_last <= last_word[7 * STREAM +: 7];
    end
    if (run_free && column_valid) begin
      run_fetch <= column_nonempty && (merged_first <= column_last) && !(shared && (column_first == 7'd127));
      run_first <= {2'b00, merged_first};
      run_last <= {2'b00, column_last};
      if (column_nonempty) begin
        fetched_last <= column_last;
      end
    end
  end

  logic unused;

  assign unused = ^{unused_count, unused_v2_only, unused_offset, walk_interlaced, walk_last, nonempty, first_word, last_word};

endmodule
