// Sub-block interleaver tile

module rm_lane_tile #(
  parameter  int TILE_ROWS = 8,
  localparam int GROUPS = 32 / TILE_ROWS,
  localparam int GROUP_INDEX_BITS = $clog2(GROUPS),
  localparam int ROW_INDEX_BITS = $clog2(TILE_ROWS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Row-wise fill, one group of each stream a cycle
  input  logic                        write,
  input  logic                        write_bank,
  input  logic [ROW_INDEX_BITS-1:0]   write_row,
  input  logic [GROUP_INDEX_BITS-1:0] write_group,
  input  logic [TILE_ROWS-1:0]        write0,
  input  logic [TILE_ROWS-1:0]        write1,
  input  logic [TILE_ROWS-1:0]        write2,

  // Column-wise drain
  input  logic                        read_bank,
  input  logic [4:0]                  read_position,
  output logic [TILE_ROWS-1:0]        read0,
  output logic [TILE_ROWS-1:0]        read1,
  output logic [TILE_ROWS-1:0]        read2
);

  // Rows of each bank, indexed by the y column, v2 one column ahead
  logic [1:0][TILE_ROWS-1:0][31:0] rows0;
  logic [1:0][TILE_ROWS-1:0][31:0] rows1;
  logic [1:0][TILE_ROWS-1:0][31:0] rows2;
  logic [1:0][TILE_ROWS-1:0][31:0] rows2_ahead;

  // Gate each group of a row on its own, so that the cells need no hold multiplexer
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic                 cell_clk;
        logic [TILE_ROWS-1:0] cell0;
        logic [TILE_ROWS-1:0] cell1;
        logic [TILE_ROWS-1:0] cell2;

        rm_clock_gate u_gate (
          .clk         (clk),
          .enable      (write && (write_bank == 1'(bank)) && (write_row == ROW_INDEX_BITS'(row))
                        && (write_group == GROUP_INDEX_BITS'(group))),
          .test_enable (scan_en),
          .reset_active(!rst_n),
          .gclk        (cell_clk)
        );

        always_ff @(posedge cell_clk) begin
          cell0 <= write0;
          cell1 <= write1;
          cell2 <= write2;
        end

        assign rows0[bank][row][group * TILE_ROWS +: TILE_ROWS] = cell0;
        assign rows1[bank][row][group * TILE_ROWS +: TILE_ROWS] = cell1;
        assign rows2[bank][row][group * TILE_ROWS +: TILE_ROWS] = cell2;
      end
    end
  end

  // Read y column P(c) of v0 and v1 and y column P(c) + 1 of v2 (column 0 after column 31)
  for (genvar bank = 0; bank < 2; bank++) begin : g_ahead
    for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row
      assign rows2_ahead[bank][row] = {rows2[bank][row][0], rows2[bank][row][31:1]};
    end
  end

  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_read
    assign read0[row] = rows0[read_bank][row][read_position];
    assign read1[row] = rows1[read_bank][row][read_position];
    assign read2[row] = rows2_ahead[read_bank][row][read_position];
  end

endmodule
