// Turbo column runs

module rm_lane_sel_column (
  input  logic [7:0]  rows,
  input  logic [3:0]  pitch_log2,
  input  logic [6:0]  null_v01,
  input  logic [4:0]  dummy,
  input  logic        interlaced,
  input  logic [4:0]  column,
  input  logic [8:0]  width,
  output logic [8:0]  count,
  output logic [1:0]  v2_only,
  output logic [2:0]  nonempty,
  output logic [17:0] start_offset,
  output logic [20:0] first_word,
  output logic [20:0] last_word
);

  // The column permutation is the bit reversal of the column index
  logic [4:0] permuted;

  assign permuted = {column[0], column[1], column[2], column[3], column[4]};

  // Count the leading NULL rows of v0 and v1
  logic       null_row0;
  logic       null_row1;
  logic       null_row2;
  logic [1:0] null_raw;
  logic [1:0] null_rows;

  assign null_row0 = {2'b00, permuted} < null_v01;
  assign null_row1 = {2'b01, permuted} < null_v01;
  assign null_row2 = {2'b10, permuted} < null_v01;
  assign null_raw = {1'b0, null_row0} + {1'b0, null_row1} + {1'b0, null_row2};
  assign null_rows = ({6'd0, null_raw} > rows) ? rows[1:0] : null_raw;

  // Find the NULL row 0 of v2 outside the last column
  logic last_column;
  logic v2_null;

  assign last_column = column == 5'd31;
  assign v2_null = !last_column && (({1'b0, permuted} + 6'd1) < {1'b0, dummy});

  // Halve the column width into v1 and v2 rows
  logic [7:0] half_up;
  logic [7:0] half_down;

  assign half_up = width[8:1] + {7'd0, width[0]};
  assign half_down = width[8:1];

  // Size the run of each stream
  logic       nonempty0;
  logic       nonempty1;
  logic       nonempty2;
  logic [7:0] length0;
  logic [7:0] length1;
  logic [7:0] length2;
  logic [7:0] last_rows;

  assign last_rows = (half_down < rows - 8'd1) ? half_down : rows - 8'd1;
  assign nonempty0 = rows > {6'd0, null_rows};
  assign nonempty1 = half_up > {6'd0, null_rows};
  assign nonempty2 = last_column ? (last_rows != 8'd0) : (half_down > {7'd0, v2_null});
  assign length0 = nonempty0 ? rows - {6'd0, null_rows} : 8'd0;
  assign length1 = nonempty1 ? half_up - {6'd0, null_rows} : 8'd0;
  assign length2 = last_column ? last_rows : (nonempty2 ? half_down - {7'd0, v2_null} : 8'd0);

  assign nonempty = {interlaced & nonempty2, interlaced & nonempty1, !interlaced & nonempty0};
  assign count = interlaced ? {1'b0, length1} + {1'b0, length2} : {1'b0, length0};

  // Count the v2 bits that precede the first v1 bit of the column
  logic [1:0] v2_lead;

  assign v2_lead = null_rows - {1'b0, v2_null};
  assign v2_only = !(interlaced && nonempty2) ? 2'd0 : (({6'd0, v2_lead} < length2) ? v2_lead : length2[1:0]);

  // First and last stored rows of each run
  logic [7:0] first_row [3];
  logic [7:0] last_row [3];

  assign first_row[0] = {6'd0, null_rows};
  assign first_row[1] = {6'd0, null_rows};
  assign first_row[2] = last_column ? 8'd1 : {7'd0, v2_null};
  assign last_row[0] = rows - 8'd1;
  assign last_row[1] = half_up - 8'd1;
  assign last_row[2] = last_column ? last_rows : half_down - 8'd1;

  // Place the column in its stream image
  logic       wide;
  logic [6:0] column_word;
  logic [5:0] column_bit;

  assign wide = pitch_log2 >= 4'd6;
  assign column_word = wide ? ({2'b00, column} << (pitch_log2 - 4'd6)) : ({2'b00, column} >> (4'd6 - pitch_log2));
  assign column_bit = wide ? 6'd0 : 6'({1'b0, column} << pitch_log2);

  for (genvar stream = 0; stream < 3; stream++) begin : g_stream
    assign first_word[7 * stream +: 7] = column_word;
    assign last_word[7 * stream +: 7] = wide ? (column_word | {5'd0, last_row[stream][7:6]}) : column_word;
    assign start_offset[6 * stream +: 6] = column_bit + first_row[stream][5:0];
  end

endmodule
