// Running transport-block offset

module rm_top_offset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pick,
  input  logic        first,
  input  logic [17:0] e,
  output logic [23:0] offset
);

  logic [23:0] total;

  // Restart at a transport block's first block
  assign offset = first ? 24'd0 : total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total <= 24'd0;
    end else if (pick) begin
      total <= offset + {6'd0, e};
    end
  end

endmodule
