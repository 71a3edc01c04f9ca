// Register handshake, core clock side

module rm_top_handshake_core (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [1:0]  request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,

  output logic        access,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [1:0]  access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic request_sync;

  rm_sync_bit #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  // Use the payload, stable since before the request
  assign access = request_sync & !acknowledge;
  assign access_write = request_write;
  assign access_address = request_address;
  assign access_wdata = request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Keep the response out of the core reset, so that an acknowledged response stays readable.
  always_ff @(posedge clk) begin
    if (access) begin
      response_rdata <= access_rdata;
      response_error <= access_error;
    end
  end

endmodule
