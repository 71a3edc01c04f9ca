// Gold jump-ahead engine

module rm_out_jump (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   pending,
  input  logic [99:0]  steps,
  input  logic [123:0] cinit,
  output logic [3:0]   result_valid,
  output logic [30:0]  result_x1,
  output logic [30:0]  result_x2
);

  // Feedback terms of x^31 in each polynomial
  localparam logic [30:0] TAPS_X1 = 31'h0000_0009;
  localparam logic [30:0] TAPS_X2 = 31'h0000_000F;

  typedef enum logic [1:0] {
    IDLE,
    POWER,
    EVALUATE,
    DONE
  } phase_t;

  // Column i holds x^(4i) modulo x^31 + taps
  function automatic logic [30:0][30:0] fourth_power_matrix(input logic [30:0] taps);
    logic [30:0] column;
    logic [30:0][30:0] matrix;
    matrix = '0;
    column = 31'd1;
    for (int i = 0; i < 31; i++) begin
      for (int row = 0; row < 31; row++) begin
        matrix[row][i] = column[row];
      end
      for (int k = 0; k < 4; k++) begin
        column = {column[29:0], 1'b0} ^ (taps & {31{column[30]}});
      end
    end
    return matrix;
  endfunction

  localparam logic [30:0][30:0] FOURTH_X1 = fourth_power_matrix(TAPS_X1);
  localparam logic [30:0][30:0] FOURTH_X2 = fourth_power_matrix(TAPS_X2);

  function automatic logic [30:0] times_x(input logic [30:0] value, input logic [30:0] taps);
    times_x = {value[29:0], 1'b0} ^ (taps & {31{value[30]}});
  endfunction

  // Raise to the fourth power and multiply by x^digit
  function automatic logic [30:0] power_step(input logic [30:0] value, input logic [30:0][30:0] matrix,
                                             input logic [30:0] taps, input logic [1:0] digit);
    logic [30:0] fourth;
    logic [30:0] once;
    logic [30:0] twice;
    logic [30:0] thrice;
    for (int row = 0; row < 31; row++) begin
      fourth[row] = ^(value & matrix[row]);
    end
    once = times_x(fourth, taps);
    twice = times_x(once, taps);
    thrice = times_x(twice, taps);
    case (digit)
      2'd0: power_step = fourth;
      2'd1: power_step = once;
      2'd2: power_step = twice;
      default: power_step = thrice;
    endcase
  endfunction

  // Advance a register state by one position
  function automatic logic [30:0] shift_state(input logic [30:0] state, input logic [3:0] taps);
    shift_state = {^(state[3:0] & taps), state[30:1]};
  endfunction

  // Advance by four positions and add the next four terms of r applied to the start state
  function automatic logic [30:0] horner_step(input logic [30:0] accumulator, input logic [30:0] start,
                                              input logic [3:0] taps, input logic [3:0] terms);
    logic [30:0] result;
    logic [30:0] shifted;
    result = accumulator;
    for (int k = 0; k < 4; k++) begin
      result = shift_state(result, taps);
    end
    shifted = start;
    for (int k = 0; k < 4; k++) begin
      result = result ^ (shifted & {31{terms[k]}});
      shifted = shift_state(shifted, taps);
    end
    return result;
  endfunction

  phase_t      phase;
  logic [3:0]  counter;
  logic [1:0]  last_lane;
  logic [1:0]  chosen;
  logic        found;
  logic [23:0] exponent;
  logic [1:0]  digit_x1;
  logic [1:0]  digit_x2;
  logic [31:0] polynomial_x1;
  logic [31:0] polynomial_x2;
  logic [30:0] start_x2;
  logic [30:0] accumulator_x1;
  logic [30:0] accumulator_x2;
  logic        load;
  logic        power_clock;
  logic        evaluate_clock;

  // Pick the next pending lane after the one last served
  always_comb begin
    chosen = last_lane;
    found = 1'b0;
    for (int i = 1; i <= 4; i++) begin
      if (!found && pending[last_lane + 2'(i)]) begin
        chosen = last_lane + 2'(i);
        found = 1'b1;
      end
    end
  end

  // Sequence the phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      counter <= '0;
      last_lane <= 2'd3;
    end else begin
      case (phase)
        IDLE: begin
          if (found) begin
            phase <= POWER;
            counter <= 4'd12;
            last_lane <= chosen;
          end
        end
        POWER: begin
          counter <= counter - 4'd1;
          if (counter == 4'd0) begin
            phase <= EVALUATE;
            counter <= 4'd7;
          end
        end
        EVALUATE: begin
          counter <= counter - 4'd1;
          if (counter == 4'd0) begin
            phase <= DONE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // The state n positions on is r(A) applied to the start state, where A is the one-step matrix and
  // r = x^n modulo the recurrence's characteristic polynomial. r is formed first, two exponent bits a
  // cycle from the top, and then evaluated, so only 31-bit polynomial arithmetic runs each cycle.
  assign load = (phase == IDLE) && found;

  rm_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (load || phase == POWER || phase == EVALUATE),
    .test_enable (scan_en),
    .reset_active(!rst_n),
    .gclk        (power_clock)
  );

  // Keep one copy of the digit for each polynomial to halve the load on its select lines
  always_ff @(posedge power_clock) begin
    if (load) begin
      digit_x1 <= {1'b0, steps[25*chosen + 24]};
      digit_x2 <= {1'b0, steps[25*chosen + 24]};
      exponent <= steps[25*chosen +: 24];
      polynomial_x1 <= 32'd1;
      polynomial_x2 <= 32'd1;
    end else if (phase == POWER) begin
      digit_x1 <= exponent[23:22];
      digit_x2 <= exponent[23:22];
      exponent <= {exponent[21:0], 2'b00};
      polynomial_x1 <= {1'b0, power_step(polynomial_x1[30:0], FOURTH_X1, TAPS_X1, digit_x1)};
      polynomial_x2 <= {1'b0, power_step(polynomial_x2[30:0], FOURTH_X2, TAPS_X2, digit_x2)};
    end else begin
      polynomial_x1 <= {polynomial_x1[27:0], 4'd0};
      polynomial_x2 <= {polynomial_x2[27:0], 4'd0};
    end
  end

  // Evaluate r at A on the start states, four terms a cycle
  rm_clock_gate u_evaluate_gate (
    .clk         (clk),
    .enable      (load || phase == EVALUATE),
    .test_enable (scan_en),
    .reset_active(!rst_n),
    .gclk        (evaluate_clock)
  );

  always_ff @(posedge evaluate_clock) begin
    if (load) begin
      start_x2 <= cinit[31*chosen +: 31];
      accumulator_x1 <= '0;
      accumulator_x2 <= '0;
    end else begin
      accumulator_x1 <= horner_step(accumulator_x1, 31'd1, TAPS_X1[3:0], polynomial_x1[31:28]);
      accumulator_x2 <= horner_step(accumulator_x2, start_x2, TAPS_X2[3:0], polynomial_x2[31:28]);
    end
  end

  // Hand the advanced states to the lane's slot
  always_comb begin
    result_valid = '0;
    if (phase == DONE) begin
      result_valid[last_lane] = 1'b1;
    end
  end

  assign result_x1 = accumulator_x1;
  assign result_x2 = accumulator_x2;

endmodule
