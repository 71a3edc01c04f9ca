// Turbo sub-block interleaver

module rm_lane_interleaver #(
  parameter  int TILE_ROWS = 8,
  localparam int GROUPS = 32 / TILE_ROWS,
  localparam int GROUP_INDEX_BITS = $clog2(GROUPS),
  localparam int ROW_INDEX_BITS = $clog2(TILE_ROWS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Block start
  input  logic                        start,
  input  logic [7:0]                  rows,
  input  logic [3:0]                  pitch_log2,
  input  logic [GROUP_INDEX_BITS-1:0] first_group,
  input  logic                        set,

  // Groups from the gearbox
  input  logic                        group_valid,
  input  logic [TILE_ROWS-1:0]        group0,
  input  logic [TILE_ROWS-1:0]        group1,
  input  logic [TILE_ROWS-1:0]        group2,
  output logic                        group_take,
  output logic                        group_end,

  // Column writes
  output logic                        drain_valid,
  output logic [TILE_ROWS-1:0]        column0,
  output logic [TILE_ROWS-1:0]        column1,
  output logic [TILE_ROWS-1:0]        column2,
  output logic [6:0]                  drain_word,
  output logic [5:0]                  drain_offset,
  output logic [3:0]                  drain_pitch_log2,
  output logic [4:0]                  drain_index,
  output logic [7:0]                  drain_row,
  output logic                        drain_set,
  output logic                        drain_last
);

  // Fill context of the block in the gearbox
  logic                        fill_active;
  logic                        fill_set;
  logic [7:0]                  fill_rows;
  logic [3:0]                  fill_pitch_log2;
  logic [7:0]                  fill_row;
  logic [GROUP_INDEX_BITS-1:0] fill_group;
  logic                        fill_bank;

  // Banks waiting for or in their drain, with the block data of each
  logic [1:0]                  bank_full;
  logic [1:0]                  bank_set;
  logic [1:0][7:0]             bank_row_base;
  logic [1:0][3:0]             bank_pitch_log2;
  logic [1:0]                  bank_last;

  // Drain position
  logic                        drain_bank;
  logic [4:0]                  drain_column;
  logic [4:0]                  next_column;
  logic [4:0]                  next_position;
  logic [4:0]                  read_position;

  logic                        last_group;
  logic                        last_row;
  logic                        tile_end;
  logic [12:0]                 drain_address;

  // Take a group while the fill bank is free
  assign group_take = group_valid & fill_active & ~bank_full[fill_bank];
  assign last_group = (fill_group == GROUP_INDEX_BITS'(GROUPS - 1));
  assign last_row = (fill_row == fill_rows - 8'd1);
  assign tile_end = last_group & ((fill_row[ROW_INDEX_BITS-1:0] == ROW_INDEX_BITS'(TILE_ROWS - 1)) | last_row);
  assign group_end = last_group & last_row;

  // Fill the tile row by row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_bank <= 1'b0;
      fill_row <= '0;
      fill_group <= '0;
    end else if (start) begin
      fill_active <= 1'b1;
      fill_row <= '0;
      fill_group <= first_group;
    end else if (group_take) begin
      fill_group <= fill_group + 1'b1;
      if (last_group) begin
        fill_row <= fill_row + 8'd1;
      end
      if (tile_end) begin
        fill_bank <= ~fill_bank;
      end
      if (group_end) begin
        fill_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fill_set <= set;
      fill_rows <= rows;
      fill_pitch_log2 <= pitch_log2;
    end
  end

  // Hand a full tile to the drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (group_take && tile_end && (fill_bank == 1'(bank))) begin
          bank_full[bank] <= 1'b1;
        end else if (drain_valid && (drain_column == 5'd31) && (drain_bank == 1'(bank))) begin
          bank_full[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (group_take && tile_end && (fill_bank == 1'(bank))) begin
        bank_set[bank] <= fill_set;
        bank_row_base[bank] <= {fill_row[7:ROW_INDEX_BITS], {ROW_INDEX_BITS{1'b0}}};
        bank_pitch_log2[bank] <= fill_pitch_log2;
        bank_last[bank] <= last_row;
      end
    end
  end

  // Drain one column a cycle in v order
  assign drain_valid = bank_full[drain_bank];

  // Keep the tile position of the next column, P(c), ready in a register
  assign next_column = drain_column + 5'd1;
  assign next_position = {next_column[0], next_column[1], next_column[2], next_column[3], next_column[4]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_bank <= 1'b0;
      drain_column <= '0;
      read_position <= '0;
    end else if (drain_valid) begin
      drain_column <= next_column;
      read_position <= next_position;
      if (drain_column == 5'd31) begin
        drain_bank <= ~drain_bank;
      end
    end
  end

  // Place column c, rows from the base, at bit address c * 2^pitch_log2 + base
  assign drain_pitch_log2 = bank_pitch_log2[drain_bank];
  assign drain_address = ({8'd0, drain_column} << drain_pitch_log2) | {5'd0, bank_row_base[drain_bank]};
  assign drain_word = drain_address[12:6];
  assign drain_offset = drain_address[5:0];
  assign drain_index = drain_column;
  assign drain_row = bank_row_base[drain_bank];
  assign drain_set = bank_set[drain_bank];
  assign drain_last = bank_last[drain_bank] & (drain_column == 5'd31);

  // Store the tile
  rm_lane_tile #(
    .TILE_ROWS(TILE_ROWS)
  ) u_tile (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write           (group_take),
    .write_bank      (fill_bank),
    .write_row       (fill_row[ROW_INDEX_BITS-1:0]),
    .write_group     (fill_group),
    .write0          (group0),
    .write1          (group1),
    .write2          (group2),
    .read_bank       (drain_bank),
    .read_position   (read_position),
    .read0           (column0),
    .read1           (column1),
    .read2           (column2)
  );

  // Arm the checks only after 16 cycles of reset in a row. The reset trees hold random values for their
  // first cycles from a random or all-ones start, and a false reset there must not arm checks on random state.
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

  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3)) !start || !fill_active)
    else $error("interleaver started inside a block");

  // Check that the base row lies below the pitch, as the address ORs it in
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3))
                   !drain_valid || ((13'(bank_row_base[drain_bank]) >> bank_pitch_log2[drain_bank]) == 13'd0))
    else $error("tile row base outside the column pitch");

endmodule
