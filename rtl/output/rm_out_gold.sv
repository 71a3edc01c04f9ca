// Gold sequence generator and scrambler

module rm_out_gold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request_valid,
  input  logic [24:0] request_steps,
  input  logic [30:0] request_cinit,
  input  logic        request_beat6,
  output logic        slot_pending,
  output logic [24:0] slot_steps,
  output logic [30:0] slot_cinit,
  input  logic        result_valid,
  input  logic [30:0] result_x1,
  input  logic [30:0] result_x2,
  input  logic        beat_take,
  input  logic        beat_first,
  input  logic [7:0]  beat_data,
  input  logic [3:0]  beat_bits,
  output logic [7:0]  scrambled_data,
  output logic        beat6,
  output logic        block_credit,
  output logic        block_ready
);

  logic [30:0] slot_x1;
  logic [30:0] slot_x2;
  logic        slot_beat6;
  logic [30:0] generator_x1;
  logic [30:0] generator_x2;
  logic        generator_beat6;
  logic [30:0] source_x1;
  logic [30:0] source_x2;
  logic [30:0] six_x1;
  logic [30:0] six_x2;
  logic [30:0] eight_x1;
  logic [30:0] eight_x2;
  logic [7:0]  slot_sequence;
  logic [7:0]  generator_sequence;
  logic [7:0]  sequence_bits;
  logic [7:0]  bit_mask;
  logic        slot_clock;
  logic        generator_clock;

  function automatic logic [30:0] step_x1(input logic [30:0] state);
    step_x1 = {state[3] ^ state[0], state[30:1]};
  endfunction

  function automatic logic [30:0] step_x2(input logic [30:0] state);
    step_x2 = {state[3] ^ state[2] ^ state[1] ^ state[0], state[30:1]};
  endfunction

  // Mark the slot pending from the request until its state is ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pending <= 1'b0;
      block_credit <= 1'b0;
      block_ready <= 1'b0;
    end else begin
      if (request_valid) begin
        slot_pending <= 1'b1;
      end else if (result_valid) begin
        slot_pending <= 1'b0;
      end
      block_credit <= beat_take && beat_first;
      block_ready <= result_valid;
    end
  end

  // Hold the request until the jump engine replaces it with the advanced state
  rm_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (request_valid || result_valid),
    .test_enable (scan_en),
    .reset_active(!rst_n),
    .gclk        (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    if (request_valid) begin
      slot_x1 <= {6'd0, request_steps};
      slot_x2 <= request_cinit;
      slot_beat6 <= request_beat6;
    end else begin
      slot_x1 <= result_x1;
      slot_x2 <= result_x2;
    end
  end

  assign slot_steps = slot_x1[24:0];
  assign slot_cinit = slot_x2;

  // Take the slot state on a block's first beat
  assign source_x1 = beat_first ? slot_x1 : generator_x1;
  assign source_x2 = beat_first ? slot_x2 : generator_x2;
  assign beat6 = beat_first ? slot_beat6 : generator_beat6;

  // Advance by six and by eight positions
  always_comb begin
    six_x1 = source_x1;
    six_x2 = source_x2;
    for (int i = 0; i < 6; i++) begin
      six_x1 = step_x1(six_x1);
      six_x2 = step_x2(six_x2);
    end
    eight_x1 = step_x1(step_x1(six_x1));
    eight_x2 = step_x2(step_x2(six_x2));
  end

  // Step the generator once a beat
  rm_clock_gate u_generator_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .reset_active(!rst_n),
    .gclk        (generator_clock)
  );

  always_ff @(posedge generator_clock) begin
    generator_x1 <= beat6 ? six_x1 : eight_x1;
    generator_x2 <= beat6 ? six_x2 : eight_x2;
    generator_beat6 <= beat6;
  end

  // Scramble the valid bits and clear the rest of a short beat
  assign slot_sequence = slot_x1[7:0] ^ slot_x2[7:0];
  assign generator_sequence = generator_x1[7:0] ^ generator_x2[7:0];
  assign sequence_bits = beat_first ? slot_sequence : generator_sequence;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      bit_mask[j] = (beat_bits > 4'(j));
    end
  end

  assign scrambled_data = (beat_data ^ sequence_bits) & bit_mask;

endmodule
