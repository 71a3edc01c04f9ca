// Read parameter unit

module rm_top_param (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         job_valid,
  input  logic [2:0]   job_index,
  output logic         job_take,
  input  logic [1:0]   job_mode,
  input  logic [3:0]   job_qm,
  input  logic [17:1]  job_e,
  input  logic [14:0]  job_ncb,
  input  logic [8:0]   job_zc,
  input  logic [1:0]   job_rv,
  input  logic [7:0]   job_rows,
  input  logic [14:0]  job_filler_start,
  input  logic [14:0]  job_filler_end,

  output logic         result_valid,
  output logic [2:0]   result_index,
  output logic [119:0] result_field
);

  typedef enum logic [3:0] {
    PARAM_IDLE,
    PARAM_SETUP,
    PARAM_LENGTH,
    PARAM_PRODUCT,
    PARAM_K0_START,
    PARAM_K0,
    PARAM_RANK,
    PARAM_COLUMN,
    PARAM_MOD_START,
    PARAM_MOD_GO,
    PARAM_MOD,
    PARAM_POINTER,
    PARAM_LTE,
    PARAM_LTE_K0,
    PARAM_WRITE
  } param_state_t;

  param_state_t state;

  logic [2:0]  index;
  logic        lte;
  logic        bg1;
  logic [3:0]  qm;
  logic [16:0] e_half;
  logic [14:0] ncb;
  logic [8:0]  zc;
  logic [1:0]  rv;
  logic [7:0]  rows;
  logic [14:0] filler_start;
  logic [14:0] filler_end;
  logic [14:0] filler;
  logic [14:0] cycle;

  assign job_take = (state == PARAM_IDLE) & job_valid;

  // Share one divider
  logic        divider_start;
  logic [20:0] divider_dividend;
  logic [14:0] divider_divisor;
  logic [4:0]  divider_steps;
  logic        divider_busy;
  logic        divider_step;
  logic [16:0] divider_quotient;
  logic [14:0] divider_remainder;

  rm_top_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (divider_start),
    .dividend (divider_dividend),
    .divisor  (divider_divisor),
    .steps    (divider_steps),
    .busy     (divider_busy),
    .step     (divider_step),
    .quotient (divider_quotient),
    .remainder(divider_remainder)
  );

  // Add each quotient bit of k0 / Zc a cycle late, to keep the add off the trial subtraction's path.
  logic bit_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_pending <= 1'b0;
    end else begin
      bit_pending <= divider_step;
    end
  end

  // Multiply by shift and add
  logic [20:0] accumulator;
  logic [20:0] accumulator_next;
  logic [6:0]  coefficient;
  logic [2:0]  coefficient_steps;
  logic        accumulate_bit;
  logic [14:0] accumulate_term;

  assign accumulator_next = {accumulator[19:0], 1'b0} + (accumulate_bit ? {6'd0, accumulate_term} : 21'd0);

  // Look up the k0 numerator (3GPP TS 38.212, Table 5.4.2.1-2)
  logic [6:0] numerator;

  always_comb begin
    case ({bg1, rv})
      3'b101: numerator = 7'd17;
      3'b110: numerator = 7'd33;
      3'b111: numerator = 7'd56;
      3'b001: numerator = 7'd13;
      3'b010: numerator = 7'd25;
      3'b011: numerator = 7'd43;
      default: numerator = 7'd0;
    endcase
  end

  logic [14:0] length;
  logic [14:0] k0;
  logic [14:0] rank;
  logic [16:0] column;
  logic [14:0] step;
  logic [2:0]  pointer;
  logic [4:0]  modulo_steps;
  logic [4:0]  modulo_steps_q;

  // Count the quotient bits needed
  logic [4:0] column_bits;
  logic [4:0] cycle_bits;

  always_comb begin
    column_bits = 5'd0;
    for (int i = 0; i < 17; i++) begin
      if (column[i]) begin
        column_bits = 5'(i + 1);
      end
    end
    cycle_bits = 5'd0;
    for (int i = 0; i < 15; i++) begin
      if (cycle[i]) begin
        cycle_bits = 5'(i + 1);
      end
    end
    modulo_steps = (column_bits >= cycle_bits) ? (column_bits - cycle_bits + 5'd1) : 5'd0;
  end

  // Rank k0 among readable positions
  logic [14:0] start_rank;

  always_comb begin
    if (k0 < filler_start) begin
      start_rank = k0;
    end else if (k0 < filler_end) begin
      start_rank = filler_start;
    end else begin
      start_rank = k0 - filler;
    end
  end

  // Step a pointer and map its rank
  logic [15:0] rank_sum;
  logic [15:0] rank_wrap;
  logic [14:0] rank_next;
  logic [14:0] position;

  assign rank_sum = {1'b0, rank} + {1'b0, step};
  assign rank_wrap = rank_sum - {1'b0, cycle};
  assign rank_next = rank_wrap[15] ? rank_sum[14:0] : rank_wrap[14:0];
  assign position = (rank < filler_start) ? rank : (rank + filler);

  // Compute the LTE k0 column
  logic [4:0] lte_blocks;
  logic [5:0] lte_product;

  assign lte_blocks = {1'b0, divider_quotient[3:0]} + {4'd0, (divider_remainder != 15'd0)};
  assign lte_product = (rv[0] ? {1'b0, lte_blocks} : 6'd0) + (rv[1] ? {lte_blocks, 1'b0} : 6'd0);

  always_comb begin
    divider_start = 1'b0;
    divider_dividend = {6'd0, ncb};
    divider_divisor = {4'd0, rows, 3'd0};
    divider_steps = 5'd4;
    accumulate_bit = 1'b0;
    accumulate_term = {6'd0, zc};
    case (state)
      PARAM_SETUP: begin
        divider_start = lte;
      end
      PARAM_LENGTH: begin
        accumulate_bit = coefficient[6];
      end
      PARAM_PRODUCT: begin
        accumulate_bit = coefficient[6];
        accumulate_term = ncb;
      end
      PARAM_K0_START: begin
        divider_start = 1'b1;
        divider_dividend = accumulator;
        divider_divisor = length;
        divider_steps = 5'd6;
      end
      PARAM_K0: begin
        accumulate_bit = divider_quotient[0];
      end
      PARAM_RANK: begin
        divider_start = (qm == 4'd6);
        divider_dividend = {4'd0, e_half};
        divider_divisor = 15'd3;
        divider_steps = 5'd17;
      end
      PARAM_MOD_GO: begin
        divider_start = 1'b1;
        divider_dividend = {4'd0, column};
        divider_divisor = cycle;
        divider_steps = modulo_steps_q;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PARAM_IDLE;
      result_valid <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      case (state)
        PARAM_IDLE: begin
          if (job_valid) begin
            state <= PARAM_SETUP;
          end
        end
        PARAM_SETUP: begin
          if (lte) begin
            state <= PARAM_LTE;
          end else if (rv == 2'd0) begin
            state <= PARAM_RANK;
          end else begin
            state <= PARAM_LENGTH;
          end
        end
        PARAM_LENGTH: begin
          if (coefficient_steps == 3'd0) begin
            state <= PARAM_PRODUCT;
          end
        end
        PARAM_PRODUCT: begin
          if (coefficient_steps == 3'd0) begin
            state <= PARAM_K0_START;
          end
        end
        PARAM_K0_START: begin
          state <= PARAM_K0;
        end
        PARAM_K0: begin
          if (!divider_busy && !bit_pending) begin
            state <= PARAM_RANK;
          end
        end
        PARAM_RANK: begin
          state <= (qm == 4'd6) ? PARAM_COLUMN : PARAM_MOD_START;
        end
        PARAM_COLUMN: begin
          if (!divider_busy) begin
            state <= PARAM_MOD_START;
          end
        end
        PARAM_MOD_START: begin
          state <= PARAM_MOD_GO;
        end
        PARAM_MOD_GO: begin
          state <= PARAM_MOD;
        end
        PARAM_MOD: begin
          if (!divider_busy) begin
            state <= PARAM_POINTER;
          end
        end
        PARAM_POINTER: begin
          if (pointer == 3'd7) begin
            state <= PARAM_WRITE;
          end
        end
        PARAM_LTE: begin
          if (!divider_busy) begin
            state <= PARAM_LTE_K0;
          end
        end
        PARAM_LTE_K0: begin
          state <= PARAM_WRITE;
        end
        default: begin
          result_valid <= 1'b1;
          state <= PARAM_IDLE;
        end
      endcase
    end
  end

  // Load the job
  logic job_clk;

  rm_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_take),
    .test_enable (scan_en),
    .reset_active(!rst_n),
    .gclk        (job_clk)
  );

  always_ff @(posedge job_clk) begin
    index <= job_index;
    lte <= (job_mode == 2'd0);
    bg1 <= (job_mode == 2'd1);
    qm <= job_qm;
    e_half <= job_e;
    ncb <= job_ncb;
    zc <= job_zc;
    rv <= job_rv;
    rows <= job_rows;
    filler_start <= job_filler_start;
    filler_end <= job_filler_end;
  end

  // Shift the start positions in from the top
  logic result_clk;
  logic result_shift;
  logic [14:0] result_slot;

  assign result_shift = (state == PARAM_POINTER) | (state == PARAM_LTE_K0);
  assign result_slot = (state == PARAM_LTE_K0) ? {8'd0, lte_product, 1'b0} + 15'd2
                     : (({1'b0, pointer} < qm) ? position : 15'd0);

  rm_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_shift),
    .test_enable (scan_en),
    .reset_active(!rst_n),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_field <= {result_slot, result_field[119:15]};
  end

  // Update the working registers
  always_ff @(posedge clk) begin
    case (state)
      PARAM_IDLE: begin
        k0 <= 15'd0;
      end
      PARAM_SETUP: begin
        filler <= filler_end - filler_start;
        accumulator <= 21'd0;
        coefficient <= bg1 ? 7'd66 : 7'd50;
        coefficient_steps <= 3'd6;
      end
      PARAM_LENGTH: begin
        accumulator <= accumulator_next;
        coefficient <= {coefficient[5:0], 1'b0};
        coefficient_steps <= coefficient_steps - 3'd1;
        if (coefficient_steps == 3'd0) begin
          coefficient <= numerator;
          coefficient_steps <= 3'd6;
        end
      end
      PARAM_PRODUCT: begin
        accumulator <= accumulator_next;
        coefficient <= {coefficient[5:0], 1'b0};
        coefficient_steps <= coefficient_steps - 3'd1;
        if (coefficient_steps == 3'd6) begin
          length <= accumulator[14:0];
          accumulator <= {6'd0, coefficient[6] ? ncb : 15'd0};
        end
      end
      PARAM_K0_START: begin
        accumulator <= 21'd0;
      end
      PARAM_K0: begin
        if (bit_pending) begin
          accumulator <= accumulator_next;
        end else if (!divider_busy) begin
          k0 <= accumulator[14:0];
        end
      end
      PARAM_RANK: begin
        rank <= start_rank;
        cycle <= ncb - filler;
        case (qm)
          4'd2: column <= e_half;
          4'd4: column <= {1'b0, e_half[16:1]};
          default: column <= {2'd0, e_half[16:2]};
        endcase
      end
      PARAM_COLUMN: begin
        column <= divider_quotient;
      end
      PARAM_MOD_START: begin
        modulo_steps_q <= modulo_steps;
      end
      PARAM_MOD: begin
        step <= divider_remainder;
        pointer <= 3'd0;
      end
      PARAM_POINTER: begin
        rank <= rank_next;
        pointer <= pointer + 3'd1;
      end
      default: begin
      end
    endcase
  end

  assign result_index = index;

endmodule
