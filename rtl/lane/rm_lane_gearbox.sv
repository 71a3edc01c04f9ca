// Turbo stream gearbox

module rm_lane_gearbox #(
  parameter  int TILE_ROWS = 8,
  localparam int ROW_INDEX_BITS = $clog2(TILE_ROWS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Block start
  input  logic                      start,
  input  logic [ROW_INDEX_BITS-1:0] dummy_in_group,

  // Data beats of interleaved triplets
  input  logic                      beat,
  input  logic                      beat_last,
  input  logic [63:0]               beat_data,
  output logic                      active,
  output logic                      ready,

  // Groups of TILE_ROWS bits of each stream
  output logic                      group_valid,
  output logic [TILE_ROWS-1:0]      group0,
  output logic [TILE_ROWS-1:0]      group1,
  output logic [TILE_ROWS-1:0]      group2,
  input  logic                      group_take,
  input  logic                      group_end
);

  localparam int GROUP_BITS = 3 * TILE_ROWS;
  localparam int CAPACITY = 64 + GROUP_BITS;

  logic [CAPACITY-1:0] store;
  logic [6:0]          fill;
  logic                last_taken;

  logic                full_group;
  logic [6:0]          fill_after;
  logic [CAPACITY-1:0] shifted;
  logic [CAPACITY-1:0] inserted;
  logic [6:0]          prefix;
  logic                store_clk;

  // Count the dummy bits ahead of the data in the first group
  assign prefix = 7'(3 * {2'd0, dummy_in_group});

  // Offer a group once it is whole, or pad the last one
  assign full_group = (fill >= 7'(GROUP_BITS));
  assign group_valid = active & (full_group | last_taken);

  assign fill_after = !group_take ? fill : (full_group ? (fill - 7'(GROUP_BITS)) : 7'd0);
  assign shifted = group_take ? (store >> GROUP_BITS) : store;
  assign ready = active & ~last_taken & (fill_after <= 7'(GROUP_BITS));

  // Append a beat above the bits still held
  assign inserted = {{GROUP_BITS{1'b0}}, beat_data} << fill_after;

  // Split the triplets into the three streams
  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_split
    assign group0[row] = store[3 * row];
    assign group1[row] = store[3 * row + 1];
    assign group2[row] = store[3 * row + 2];
  end

  // Clear the store at a block start, so that bits above the fill level stay zero
  rm_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (start | beat | group_take),
    .test_enable (scan_en),
    .reset_active(!rst_n),
    .gclk        (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (start) begin
      store <= '0;
    end else if (beat) begin
      store <= shifted | inserted;
    end else begin
      store <= shifted;
    end
  end

  // Track the fill level and block state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      last_taken <= 1'b0;
      fill <= '0;
    end else if (start) begin
      active <= 1'b1;
      last_taken <= 1'b0;
      fill <= prefix;
    end else begin
      fill <= fill_after + (beat ? 7'd64 : 7'd0);
      if (beat && beat_last) begin
        last_taken <= 1'b1;
      end
      if (group_take && group_end) begin
        active <= 1'b0;
      end
    end
  end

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

  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3)) !group_take || group_valid)
    else $error("gearbox group taken while not valid");

  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3)) !beat || ready)
    else $error("gearbox beat while not ready");

  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3)) !start || !active)
    else $error("gearbox started inside a block");

endmodule
