// Short turbo block packer

module rm_lane_packer #(
  parameter  int TILE_ROWS = 8,
  localparam int PAIRS = 2 * TILE_ROWS,
  localparam int ROW_INDEX_BITS = $clog2(TILE_ROWS),
  localparam int COUNT_BITS = $clog2(PAIRS + 1)
) (
  // Drained column and the first tile row that it holds
  input  logic [4:0]            column,
  input  logic [7:0]            row_base,
  input  logic [TILE_ROWS-1:0]  column0,
  input  logic [TILE_ROWS-1:0]  column1,
  input  logic [TILE_ROWS-1:0]  column2,

  // Block geometry
  input  logic [7:0]            rows,
  input  logic [6:0]            null_v01,
  input  logic [4:0]            dummy,
  input  logic [9:0]            interlaced_size,

  // Stream positions of the column's first bit in each region, and 2 c R
  input  logic [9:0]            start_a,
  input  logic [9:0]            start_b,
  input  logic [9:0]            start_pair,

  // Stream positions that the whole column takes in each region
  output logic [9:0]            column_a,
  output logic [9:0]            column_b,
  output logic [COUNT_BITS-1:0] count_b,

  // Writes of v0's bits to macros 0 and 1 and of the interlaced bits to macros 2 and 3
  output logic [63:0]           data_a,
  output logic [63:0]           data_b,
  output logic [3:0][63:0]      mask,
  output logic [3:0][3:0]       address,
  output logic [3:0]            enable
);

  logic [4:0] position;

  assign position = {column[0], column[1], column[2], column[3], column[4]};

  // Count the column's nulls in rows 0 to 2 of v0 and v1, and find the v2 null in stored row 0. Column 31
  // of v2 is stored without the row shift, so its stored row r is row r - 1 of v order and its stored row 0,
  // a dummy because N_D > 0 for every legal K, is the column's last.
  logic       last_column;
  logic [1:0] nulls01;
  logic       v2_null;

  assign last_column = column == 5'd31;
  assign nulls01 = 2'({2'b00, position} < null_v01) + 2'({2'b01, position} < null_v01)
                 + 2'({2'b10, position} < null_v01);
  assign v2_null = last_column || (({1'b0, position} + 6'd1) < {1'b0, dummy});

  // Keep the stored rows that are not null, and interlaced positions below Ncb. Column 31 puts each v2 bit
  // ahead of the v1 bit of its stored row, one position earlier.
  logic [11:0]          room;
  logic [TILE_ROWS-1:0] keep_a;
  logic [PAIRS-1:0]     keep_b;
  logic [PAIRS-1:0]     pairs;

  assign room = {2'b00, interlaced_size} - {2'b00, start_pair} - {3'b000, row_base, 1'b0} + {11'd0, last_column};

  for (genvar k = 0; k < TILE_ROWS; k++) begin : g_row
    logic [7:0] row;
    logic       stored;
    logic       keep1;
    logic       keep2;

    assign row = row_base + 8'(k);
    assign stored = row < rows;
    assign keep_a[k] = stored && (row >= {6'd0, nulls01});
    assign keep1 = keep_a[k];
    assign keep2 = stored && !(v2_null && (row == 8'd0));
    assign keep_b[2 * k] = (last_column ? keep2 : keep1) && !room[11] && (room[10:0] > 11'(2 * k));
    assign keep_b[2 * k + 1] = (last_column ? keep1 : keep2) && !room[11] && (room[10:0] > 11'(2 * k + 1));
    assign pairs[2 * k] = last_column ? column2[k] : column1[k];
    assign pairs[2 * k + 1] = last_column ? column1[k] : column2[k];
  end

  // Drop the leading nulls of v0, which lie in the tile of row 0 alone
  logic [TILE_ROWS-1:0]  segment_a;
  logic [COUNT_BITS-1:0] count_a;
  logic [9:0]            first_a;

  assign segment_a = column0 >> ((row_base == 8'd0) ? nulls01 : 2'd0);
  assign first_a = start_a + ((row_base == 8'd0) ? 10'd0 : ({2'b00, row_base} - {8'd0, nulls01}));

  always_comb begin
    count_a = '0;
    for (int k = 0; k < TILE_ROWS; k++) begin
      count_a = count_a + COUNT_BITS'(keep_a[k]);
    end
  end

  // Close up the interlaced bits around their nulls
  logic [PAIRS-1:0] segment_b;
  logic [9:0]       first_b;

  always_comb begin
    segment_b = '0;
    count_b = '0;
    for (int j = 0; j < PAIRS; j++) begin
      if (keep_b[j]) begin
        segment_b[count_b[COUNT_BITS-2:0]] = pairs[j];
        count_b = count_b + 1'b1;
      end
    end
  end

  assign first_b = start_b + ((row_base == 8'd0) ? 10'd0
                                                  : ({1'b0, row_base, 1'b0} - {8'd0, nulls01} - {9'd0, v2_null}));

  assign column_a = {2'b00, rows} - {8'd0, nulls01};
  assign column_b = {1'b0, rows, 1'b0} - {8'd0, nulls01} - {9'd0, v2_null};

  // Repeat each segment at its own period, turned so that every copy lines up with its stream position
  logic [TILE_ROWS-1:0] turned_a;
  logic [PAIRS-1:0]     turned_b;

  always_comb begin
    for (int x = 0; x < TILE_ROWS; x++) begin
      turned_a[x] = segment_a[ROW_INDEX_BITS'(x) - first_a[ROW_INDEX_BITS-1:0]];
    end
    for (int x = 0; x < PAIRS; x++) begin
      turned_b[x] = segment_b[(ROW_INDEX_BITS + 1)'(x) - first_b[ROW_INDEX_BITS:0]];
    end
  end

  assign data_a = {(64 / TILE_ROWS){turned_a}};
  assign data_b = {(64 / PAIRS){turned_b}};

  // Mark each segment's bits in its word pair, even word in the low half. A segment of one period's length
  // at most covers the end of one group of the period and the start of the next.
  logic [127:0] span_a;
  logic [127:0] span_b;

  rm_lane_span #(
    .PERIOD    (TILE_ROWS),
    .COUNT_BITS(COUNT_BITS)
  ) u_span_a (
    .first(first_a[6:0]),
    .count(count_a),
    .span (span_a)
  );

  rm_lane_span #(
    .PERIOD    (PAIRS),
    .COUNT_BITS(COUNT_BITS)
  ) u_span_b (
    .first(first_b[6:0]),
    .count(count_b),
    .span (span_b)
  );

  // Store even words in the first macro of each pair and odd words in the second. A write whose mask misses
  // its macro's word changes nothing.
  assign mask[0] = span_a[63:0];
  assign mask[1] = span_a[127:64];
  assign mask[2] = span_b[63:0];
  assign mask[3] = span_b[127:64];

  assign address[0] = {1'b0, first_a[9:7]} + {3'd0, first_a[6]};
  assign address[1] = {1'b0, first_a[9:7]};
  assign address[2] = {1'b0, first_b[9:7]} + {3'd0, first_b[6]};
  assign address[3] = {1'b0, first_b[9:7]};

  assign enable = {{2{count_b != '0}}, {2{count_a != '0}}};

endmodule
