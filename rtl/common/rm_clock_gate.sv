// Clock gate wrapper

module rm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_active,
  output logic gclk
);

  // Open the gate during reset so that synchronous resets reach the registers behind it
  logic gate_enable;
  assign gate_enable = enable | reset_active;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (gate_enable),
    .SE  (test_enable),
    .GCLK(gclk)
  );

endmodule
