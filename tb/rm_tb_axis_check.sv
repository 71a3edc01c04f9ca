// AXI4-Stream hold check

module rm_tb_axis_check #(
  parameter int    WIDTH = 64,
  parameter string NAME = "axis"
);

  bit               have_previous = 0;
  bit               previous_valid = 0;
  bit               previous_ready = 0;
  logic [WIDTH-1:0] previous_payload = '0;
  int               errors = 0;

  // Forget the last cycle across a reset, which releases a stalled transfer
  function automatic void clear();
    have_previous = 0;
  endfunction

  // Check one cycle: a stalled transfer keeps tvalid and its payload
  function automatic void observe(longint cycle, logic valid, logic ready, logic [WIDTH-1:0] payload);
    if (have_previous && previous_valid && !previous_ready) begin
      if (valid !== 1'b1) begin
        errors++;
        $display("BENCH FAIL cycle %0d: %s tvalid fell before the handshake (payload %h)", cycle, NAME, previous_payload);
      end else if (payload !== previous_payload) begin
        errors++;
        $display("BENCH FAIL cycle %0d: %s payload changed while stalled: %h became %h", cycle, NAME,
                 previous_payload, payload);
      end
    end
    have_previous = 1;
    previous_valid = valid;
    previous_ready = ready;
    previous_payload = payload;
  endfunction

endmodule
