// Round-robin word arbiter

module rm_out_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       advance,
  output logic [3:0] grant,
  output logic [1:0] grant_lane,
  output logic       any_request
);

  logic [1:0] last_lane;

  // Search from the lane after the one last served
  always_comb begin
    grant_lane = last_lane;
    any_request = 1'b0;
    for (int i = 1; i <= 4; i++) begin
      if (!any_request && request[last_lane + 2'(i)]) begin
        grant_lane = last_lane + 2'(i);
        any_request = 1'b1;
      end
    end
  end

  always_comb begin
    grant = '0;
    if (any_request) begin
      grant[grant_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= 2'd3;
    end else if (advance) begin
      last_lane <= grant_lane;
    end
  end

endmodule
