// Turbo column walk

module rm_lane_sel_walk #(
  // Walk order (0 circular buffer, 1 v0 columns only, 2 interlaced columns only)
  parameter int KIND = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        start_interlaced,
  input  logic [4:0]  start_column,
  input  logic [14:0] start_remaining,
  input  logic        step,
  input  logic [7:0]  rows,
  input  logic [8:0]  double_rows,
  input  logic [14:0] ncb,
  input  logic [14:0] interlaced_size,
  output logic        interlaced,
  output logic [4:0]  column,
  output logic [8:0]  width,
  output logic        last
);

  // Remaining circular-buffer positions from the start of the column
  logic [14:0] remaining;

  // Step to the next column
  logic        next_interlaced;
  logic [4:0]  next_column;
  logic [14:0] next_remaining;
  logic [14:0] after_v0;
  logic [14:0] after_interlaced;
  logic        last_interlaced;

  assign after_v0 = remaining - {7'd0, rows};
  assign after_interlaced = remaining - {6'd0, double_rows};
  assign last_interlaced = remaining <= {6'd0, double_rows};

  // Leave column 0 of v0 out after the buffer's last column, since the queue takes it from its own copy
  logic [14:0] after_zero;

  assign after_zero = ncb - {7'd0, rows};
  assign last = (KIND == 0) && (interlaced ? last_interlaced : ((column == 5'd31) && (after_v0 == 15'd0)));

  always_comb begin
    next_interlaced = interlaced;
    next_column = column + 5'd1;
    next_remaining = remaining;
    if (KIND == 1) begin
      next_interlaced = 1'b0;
    end else if (KIND == 2) begin
      next_interlaced = 1'b1;
      next_remaining = after_interlaced;
      if (last_interlaced) begin
        next_column = 5'd0;
        next_remaining = interlaced_size;
      end
    end else if (!interlaced) begin
      next_remaining = after_v0;
      if (column == 5'd31) begin
        next_interlaced = after_v0 != 15'd0;
        if (after_v0 == 15'd0) begin
          next_column = 5'd1;
          next_remaining = after_zero;
        end
      end
    end else begin
      next_remaining = after_interlaced;
      if (last_interlaced) begin
        next_interlaced = 1'b0;
        next_column = 5'd1;
        next_remaining = after_zero;
      end
    end
  end

  // Load or advance the walk
  logic        load_interlaced;
  logic [4:0]  load_column;
  logic [14:0] load_remaining;

  assign load_interlaced = start ? start_interlaced : next_interlaced;
  assign load_column = start ? start_column : next_column;
  assign load_remaining = start ? start_remaining : next_remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interlaced <= 1'b0;
      column <= 5'd0;
      remaining <= 15'd0;
      width <= 9'd0;
    end else if (start || step) begin
      interlaced <= load_interlaced;
      column <= load_column;
      remaining <= load_remaining;
      if (!load_interlaced) begin
        width <= {1'b0, rows};
      end else if (load_remaining < {6'd0, double_rows}) begin
        width <= load_remaining[8:0];
      end else begin
        width <= double_rows;
      end
    end
  end

endmodule
