// Write mask of a packed segment

module rm_lane_span #(
  parameter  int PERIOD = 8,
  parameter  int COUNT_BITS = 5,
  localparam int GROUPS = 128 / PERIOD,
  localparam int OFFSET_BITS = $clog2(PERIOD),
  localparam int GROUP_BITS = 7 - OFFSET_BITS
) (
  input  logic [6:0]            first,
  input  logic [COUNT_BITS-1:0] count,
  output logic [127:0]          span
);

  // Mark the segment in a window of two groups from the first bit's group
  logic [GROUP_BITS-1:0]  group;
  logic [OFFSET_BITS-1:0] offset;
  logic [2*PERIOD-1:0]    window;
  logic [GROUPS-1:0]      here;

  assign group = first[6:OFFSET_BITS];
  assign offset = first[OFFSET_BITS-1:0];

  logic [2*PERIOD-1:0] ones;

  assign ones = ((2 * PERIOD)'(1) << count) - (2 * PERIOD)'(1);
  assign window = ones << offset;

  // Place the window's halves on the first group and the one after it, wrapping at the pair's end
  for (genvar index = 0; index < GROUPS; index++) begin : g_group
    assign here[index] = group == GROUP_BITS'(index);
  end

  for (genvar index = 0; index < GROUPS; index++) begin : g_span
    assign span[PERIOD * index +: PERIOD] = ({PERIOD{here[index]}} & window[PERIOD-1:0])
                                          | ({PERIOD{here[(index + GROUPS - 1) % GROUPS]}} & window[2*PERIOD-1:PERIOD]);
  end

endmodule
