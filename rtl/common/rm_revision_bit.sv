// Metal revision bit

module rm_revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Place a tie cell of each polarity, so that a metal-only change can swap the bit
  TIEHIx1_ASAP7_75t_R u_high (
    .H(high)
  );

  TIELOx1_ASAP7_75t_R u_low (
    .L(low)
  );

  // Drive the bit from the cell of its polarity and leave the other open
  assign value = VALUE ? high : low;

endmodule
