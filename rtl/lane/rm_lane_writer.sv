// Lane buffer writer

module rm_lane_writer #(
  parameter  int TILE_ROWS = 8,
  localparam int ROW_INDEX_BITS = $clog2(TILE_ROWS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Mode of each set, fixed at its block start
  input  logic                 block_start,
  input  logic                 block_start_set,
  input  logic                 block_start_ldpc,
  input  logic [7:0]           block_start_rows,
  input  logic [6:0]           block_start_null_v01,
  input  logic [4:0]           block_start_dummy,
  input  logic [14:0]          block_start_ncb,

  // LDPC words
  input  logic                 ldpc_write,
  input  logic [63:0]          ldpc_data,
  input  logic [8:0]           ldpc_word,
  input  logic                 ldpc_set,
  input  logic                 ldpc_last,

  // Turbo columns
  input  logic                 drain_valid,
  input  logic [TILE_ROWS-1:0] column0,
  input  logic [TILE_ROWS-1:0] column1,
  input  logic [TILE_ROWS-1:0] column2,
  input  logic [6:0]           drain_word,
  input  logic [5:0]           drain_offset,
  input  logic [3:0]           drain_pitch_log2,
  input  logic [4:0]           drain_index,
  input  logic [7:0]           drain_row,
  input  logic                 drain_set,
  input  logic                 drain_last,

  // The write registers hold the last write of a set's block
  output logic [1:0]           set_last_write,

  // Packed short blocks of each set: interlaced bits below Ncb, and bits 0 to 6 of v0 and 0 to 1 of the
  // interlaced part
  output logic [19:0]          set_packed_interlaced,
  output logic [17:0]          set_packed_head,

  // Buffer write ports
  output logic [7:0]           wr_en,
  output logic [55:0]          wr_addr,
  output logic [511:0]         wr_data,
  output logic [511:0]         wr_mask
);

  logic [1:0]           set_ldpc;
  logic [1:0]           set_packed;
  logic [1:0][6:0]      set_address;
  logic [7:0]           enable;
  logic [1:0]           last_write;

  logic                 ldpc_clk;
  logic [63:0]          ldpc_word_data;
  logic                 turbo_clk;
  logic [2:0][63:0]     turbo_data;
  logic [3:0][63:0]     turbo_mask;

  logic [1:0]           ldpc_macro;
  logic [3:0]           width_log2;
  logic [TILE_ROWS-1:0] slot0;
  logic [TILE_ROWS-1:0] slot1;
  logic [TILE_ROWS-1:0] slot2;
  logic [2:0][63:0]     replicated;
  logic [63:0]          mask;

  // Record the mode of each set, and pack turbo blocks of up to 10 rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_ldpc <= '0;
      set_packed <= '0;
    end else if (block_start) begin
      set_ldpc[block_start_set] <= block_start_ldpc;
      set_packed[block_start_set] <= !block_start_ldpc && (block_start_rows <= 8'd10);
    end
  end

  // Keep the geometry of each set's turbo block for its drain, which can outlast the next block's start
  logic [1:0][7:0]      set_rows;
  logic [1:0][6:0]      set_null_v01;
  logic [1:0][4:0]      set_dummy;
  logic [1:0][9:0]      set_interlaced_size;

  always_ff @(posedge clk) begin
    if (block_start && !block_start_ldpc) begin
      set_rows[block_start_set] <= block_start_rows;
      set_null_v01[block_start_set] <= block_start_null_v01;
      set_dummy[block_start_set] <= block_start_dummy;
      set_interlaced_size[block_start_set] <= 10'(block_start_ncb - {2'b00, block_start_rows, 5'd0});
    end
  end

  // Pack the drained column of a short block
  localparam int COUNT_BITS = $clog2(2 * TILE_ROWS + 1);

  logic                  packed_drain;
  logic [9:0]            start_a;
  logic [9:0]            start_b;
  logic [9:0]            start_pair;
  logic [9:0]            column_a;
  logic [9:0]            column_b;
  logic [COUNT_BITS-1:0] count_b;
  logic [63:0]           packed_data_a;
  logic [63:0]           packed_data_b;
  logic [3:0][63:0]      packed_mask;
  logic [3:0][3:0]       packed_address;
  logic [3:0]            packed_enable;

  assign packed_drain = drain_valid && set_packed[drain_set];

  rm_lane_packer #(
    .TILE_ROWS(TILE_ROWS)
  ) u_packer (
    .column         (drain_index),
    .row_base       (drain_row),
    .column0        (column0),
    .column1        (column1),
    .column2        (column2),
    .rows           (set_rows[drain_set]),
    .null_v01       (set_null_v01[drain_set]),
    .dummy          (set_dummy[drain_set]),
    .interlaced_size(set_interlaced_size[drain_set]),
    .start_a        (start_a),
    .start_b        (start_b),
    .start_pair     (start_pair),
    .column_a       (column_a),
    .column_b       (column_b),
    .count_b        (count_b),
    .data_a         (packed_data_a),
    .data_b         (packed_data_b),
    .mask           (packed_mask),
    .address        (packed_address),
    .enable         (packed_enable)
  );

  // Step the column starts, back to 0 after column 31 of each tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_a <= '0;
      start_b <= '0;
      start_pair <= '0;
    end else if (packed_drain) begin
      if (drain_index == 5'd31) begin
        start_a <= '0;
        start_b <= '0;
        start_pair <= '0;
      end else begin
        start_a <= start_a + column_a;
        start_b <= start_b + column_b;
        start_pair <= start_pair + {1'b0, set_rows[drain_set], 1'b0};
      end
    end
  end

  // Count the interlaced bits of each set, and keep the first bits of both parts for the selector's wrap
  logic [1:0][9:0] packed_interlaced;
  logic [1:0][8:0] packed_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packed_interlaced <= '0;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (block_start && (block_start_set == 1'(set))) begin
          packed_interlaced[set] <= '0;
        end else if (packed_drain && (drain_set == 1'(set))) begin
          packed_interlaced[set] <= packed_interlaced[set] + 10'(count_b);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (packed_drain && (drain_set == 1'(set))) begin
        for (int index = 0; index < 7; index++) begin
          if ((packed_address[0] == 4'd0) && packed_mask[0][index]) begin
            packed_head[set][index] <= packed_data_a[index];
          end
        end
        for (int index = 0; index < 2; index++) begin
          if ((packed_address[2] == 4'd0) && packed_mask[2][index]) begin
            packed_head[set][7 + index] <= packed_data_b[index];
          end
        end
      end
    end
  end

  assign set_packed_interlaced = packed_interlaced;
  assign set_packed_head = packed_head;

  // Skew LDPC words across the four macros of the set
  assign ldpc_macro = ldpc_word[1:0] + ldpc_word[3:2];

  // Write columns in slots of min(pitch, TILE_ROWS) bits, so a short pitch never spills into the next column
  assign width_log2 = (drain_pitch_log2 < 4'(ROW_INDEX_BITS)) ? drain_pitch_log2 : 4'(ROW_INDEX_BITS);

  always_comb begin
    for (int row = 0; row < TILE_ROWS; row++) begin
      slot0[row] = column0[row & ((1 << width_log2) - 1)];
      slot1[row] = column1[row & ((1 << width_log2) - 1)];
      slot2[row] = column2[row & ((1 << width_log2) - 1)];
    end
  end

  assign replicated[0] = {(64 / TILE_ROWS){slot0}};
  assign replicated[1] = {(64 / TILE_ROWS){slot1}};
  assign replicated[2] = {(64 / TILE_ROWS){slot2}};

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      mask[bit_index] = ((6'(bit_index) >> width_log2) == (drain_offset >> width_log2));
    end
  end

  // Register enables and addresses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '0;
      last_write <= '0;
    end else begin
      for (int set = 0; set < 2; set++) begin
        for (int macro = 0; macro < 4; macro++) begin
          enable[4 * set + macro] <= (ldpc_write && (ldpc_set == 1'(set)) && (ldpc_macro == 2'(macro)))
                                   || (drain_valid && (drain_set == 1'(set))
                                       && (set_packed[set] ? packed_enable[macro] : (macro < 3)));
        end
        last_write[set] <= (ldpc_write && ldpc_last && (ldpc_set == 1'(set)))
                         || (drain_valid && drain_last && (drain_set == 1'(set)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (ldpc_write && (ldpc_set == 1'(set))) begin
        set_address[set] <= ldpc_word[8:2];
      end else if (drain_valid && (drain_set == 1'(set))) begin
        set_address[set] <= drain_word;
      end
    end
  end

  // Register the data behind gates opened by their own writes
  rm_clock_gate u_ldpc_gate (
    .clk         (clk),
    .enable      (ldpc_write),
    .test_enable (scan_en),
    .reset_active(!rst_n),
    .gclk        (ldpc_clk)
  );

  always_ff @(posedge ldpc_clk) begin
    ldpc_word_data <= ldpc_data;
  end

  rm_clock_gate u_turbo_gate (
    .clk         (clk),
    .enable      (drain_valid),
    .test_enable (scan_en),
    .reset_active(!rst_n),
    .gclk        (turbo_clk)
  );

  // A packed block sends v0's pattern to macros 0 and 1 and the interlaced pattern to macros 2 and 3, each
  // macro with its own mask and address
  logic [3:0][3:0] packed_address_out;

  always_ff @(posedge turbo_clk) begin
    turbo_data[0] <= set_packed[drain_set] ? packed_data_a : replicated[0];
    turbo_data[1] <= set_packed[drain_set] ? packed_data_a : replicated[1];
    turbo_data[2] <= set_packed[drain_set] ? packed_data_b : replicated[2];
    for (int macro = 0; macro < 3; macro++) begin
      turbo_mask[macro] <= set_packed[drain_set] ? packed_mask[macro] : mask;
    end
    turbo_mask[3] <= packed_mask[3];
    packed_address_out <= packed_address;
  end

  // Route the registers to the macros, LDPC sets taking the word register
  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar macro = 0; macro < 4; macro++) begin : g_macro
      localparam int INDEX = 4 * set + macro;

      assign wr_addr[7 * INDEX +: 7] = set_packed[set] ? {3'd0, packed_address_out[macro]} : set_address[set];

      assign wr_data[64 * INDEX +: 64] = set_ldpc[set] ? ldpc_word_data : turbo_data[(macro < 3) ? macro : 2];
      assign wr_mask[64 * INDEX +: 64] = turbo_mask[macro] | {64{set_ldpc[set]}};
    end
  end

  assign wr_en = enable;
  assign set_last_write = last_write;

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

  // Check that column 31 of v2 starts with a dummy, which the packer drops
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3))
                   !(block_start && !block_start_ldpc && (block_start_rows <= 8'd10) && (block_start_dummy == 5'd0)))
    else $error("packed turbo block without dummy positions");

  // Check that the two writers never meet on one set
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3))
                   !(ldpc_write && drain_valid && (ldpc_set == drain_set)))
    else $error("LDPC and turbo writes to one set");

endmodule
