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
  input  logic                 drain_set,
  input  logic                 drain_last,

  // The write registers hold the last write of a set's block
  output logic [1:0]           set_last_write,

  // Buffer write ports
  output logic [7:0]           wr_en,
  output logic [55:0]          wr_addr,
  output logic [511:0]         wr_data,
  output logic [511:0]         wr_mask
);

  logic [1:0]           set_ldpc;
  logic [1:0][6:0]      set_address;
  logic [7:0]           enable;
  logic [1:0]           last_write;

  logic                 ldpc_clk;
  logic [63:0]          ldpc_word_data;
  logic                 turbo_clk;
  logic [2:0][63:0]     turbo_data;
  logic [63:0]          turbo_mask;

  logic [1:0]           ldpc_macro;
  logic [3:0]           width_log2;
  logic [TILE_ROWS-1:0] slot0;
  logic [TILE_ROWS-1:0] slot1;
  logic [TILE_ROWS-1:0] slot2;
  logic [2:0][63:0]     replicated;
  logic [63:0]          mask;

  // Record the mode of each set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_ldpc <= '0;
    end else if (block_start) begin
      set_ldpc[block_start_set] <= block_start_ldpc;
    end
  end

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
                                   || (drain_valid && (drain_set == 1'(set)) && (macro < 3));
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

  always_ff @(posedge turbo_clk) begin
    turbo_data <= replicated;
    turbo_mask <= mask;
  end

  // Route the registers to the macros, LDPC sets taking the word register
  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar macro = 0; macro < 4; macro++) begin : g_macro
      localparam int INDEX = 4 * set + macro;

      assign wr_addr[7 * INDEX +: 7] = set_address[set];

      if (macro == 3) begin : g_ldpc_only
        assign wr_data[64 * INDEX +: 64] = ldpc_word_data;
        assign wr_mask[64 * INDEX +: 64] = '1;
      end else begin : g_shared
        assign wr_data[64 * INDEX +: 64] = set_ldpc[set] ? ldpc_word_data : turbo_data[macro];
        assign wr_mask[64 * INDEX +: 64] = turbo_mask | {64{set_ldpc[set]}};
      end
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

  // Check that the two writers never meet on one set
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3))
                   !(ldpc_write && drain_valid && (ldpc_set == drain_set)))
    else $error("LDPC and turbo writes to one set");

endmodule
