// Nulls ahead of a packed block's start

module rm_lane_sel_nulls (
  input  logic [6:0] k0_col,
  input  logic [6:0] null_v01,
  input  logic [4:0] dummy,
  output logic [7:0] nulls
);

  // Inter-column permutation P
  localparam int PERMUTATION [32] = '{0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30, 1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31};

  // Count whole columns ahead of k0 in w order: column k0 / R of v0, or column (k0 / R - 32) / 2 of the
  // interlaced part, whose columns also hold a v2 null each where P(c) + 1 < N_D
  logic       interlaced;
  logic [4:0] limit;

  assign interlaced = k0_col >= 7'd32;
  assign limit = interlaced ? 5'((k0_col - 7'd32) >> 1) : k0_col[4:0];

  always_comb begin
    nulls = '0;
    for (int column = 0; column < 31; column++) begin
      if (5'(column) < limit) begin
        nulls = nulls + 8'({2'b00, 5'(PERMUTATION[column])} < null_v01)
              + 8'({2'b01, 5'(PERMUTATION[column])} < null_v01)
              + 8'({2'b10, 5'(PERMUTATION[column])} < null_v01)
              + 8'(interlaced && ((6'(PERMUTATION[column]) + 6'd1) < {1'b0, dummy}));
      end
    end
  end

endmodule
