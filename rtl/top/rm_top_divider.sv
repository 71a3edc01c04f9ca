// Iterative restoring divider, one quotient bit a cycle

module rm_top_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [20:0] dividend,
  input  logic [14:0] divisor,
  input  logic [4:0]  steps,

  output logic        busy,
  output logic        step,
  output logic [16:0] quotient,
  output logic [14:0] remainder
);

  // Choose steps so that dividend >> steps is below the divisor.
  logic [14:0] partial;
  logic [20:0] pending;
  logic [14:0] divisor_q;
  logic [4:0]  steps_q;
  logic [4:0]  remaining;
  logic        loading;
  logic [20:0] load_partial;
  logic [20:0] load_pending;

  // Align the dividend
  assign load_partial = pending >> steps_q;
  assign load_pending = pending << (5'd21 - steps_q);

  // Subtract for the next bit
  logic [15:0] trial;
  logic [16:0] difference;
  logic        step_bit;

  assign trial = {partial, pending[20]};
  assign difference = {1'b0, trial} - {2'd0, divisor_q};
  assign step_bit = !difference[16];
  assign step = busy & !loading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      loading <= 1'b0;
      remaining <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      loading <= 1'b1;
    end else if (loading) begin
      busy <= (steps_q != 5'd0);
      loading <= 1'b0;
      remaining <= steps_q;
    end else if (busy) begin
      busy <= (remaining != 5'd1);
      remaining <= remaining - 5'd1;
    end
  end

  logic datapath_clk;

  rm_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .reset_active(!rst_n),
    .gclk        (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      pending <= dividend;
      divisor_q <= divisor;
      steps_q <= steps;
    end else if (loading) begin
      partial <= load_partial[14:0];
      pending <= load_pending;
      quotient <= 17'd0;
    end else begin
      partial <= step_bit ? difference[14:0] : trial[14:0];
      pending <= {pending[19:0], 1'b0};
      quotient <= {quotient[15:0], step_bit};
    end
  end

  assign remainder = partial;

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

  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3)) loading |-> (load_partial < {6'd0, divisor_q}))
    else $error("divider quotient wider than its steps");

endmodule
