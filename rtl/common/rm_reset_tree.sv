// Registered reset tree

module rm_reset_tree #(
  parameter int COPIES = 4
) (
  input  logic              clk,
  input  logic              rst_n_in,
  output logic [COPIES-1:0] rst_n_out
);

  logic captured;

  // Capture the incoming reset
  always_ff @(posedge clk) begin
    captured <= rst_n_in;
  end

  // Replicate it, one register per group of loads
  always_ff @(posedge clk) begin
    rst_n_out <= {COPIES{captured}};
  end

endmodule
