// Stall pattern generator

module rm_tb_stall;

  localparam int NEVER = 0;
  localparam int MILD = 1;
  localparam int HARSH = 2;

  int          mode = NEVER;
  int unsigned state = 32'h1234_5678;
  int          segment_kind = 0;
  int          segment_left = 0;
  int          burst_left = 0;

  function automatic int unsigned random_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic void configure(int new_mode, int seed);
    mode = new_mode;
    state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    if (state == 0) begin
      state = 1;
    end
    segment_kind = 0;
    segment_left = 0;
    burst_left = 0;
  endfunction

  // Choose the next segment: open, single drops, bursts, a long hold or alternation
  function automatic void next_segment();
    segment_kind = random_range(0, 4);
    case (segment_kind)
      0: segment_left = random_range(20, 200);
      1: segment_left = random_range(40, 200);
      2: segment_left = random_range(40, 240);
      3: segment_left = random_range(60, 300);
      default: segment_left = random_range(10, 60);
    endcase
    burst_left = 0;
  endfunction

  // Return 1 when this cycle stalls
  function automatic bit stall();
    bit result;
    result = 0;
    case (mode)
      MILD: result = (random_word() % 100) < 5;
      HARSH: begin
        if (segment_left == 0) begin
          next_segment();
        end
        segment_left--;
        case (segment_kind)
          0: result = 0;
          1: result = (random_word() % 100) < 30;
          2: begin
            if (burst_left > 0) begin
              burst_left--;
              result = 1;
            end else if ((random_word() % 100) < 8) begin
              burst_left = random_range(1, 7);
              result = 1;
            end
          end
          3: result = 1;
          default: result = segment_left[0];
        endcase
      end
      default: result = 0;
    endcase
    return result;
  endfunction

endmodule
