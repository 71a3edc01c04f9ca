// Lane block sequencer

module rm_lane_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // Buffer head
  input  logic        head_valid,
  input  logic        head_header,
  input  logic        head_last,
  input  logic [40:0] head_fields,
  output logic        pop,

  // Turbo path
  input  logic        gearbox_active,
  input  logic        gearbox_ready,
  output logic        turbo_start,
  output logic [7:0]  turbo_rows,
  output logic [3:0]  turbo_pitch_log2,
  output logic [4:0]  turbo_dummy,
  output logic [6:0]  turbo_null_v01,
  output logic [14:0] turbo_ncb,
  output logic        turbo_set,
  output logic        turbo_beat,
  output logic        turbo_beat_last,
  output logic        credit_hold,

  // LDPC writes
  output logic        ldpc_write,
  output logic [8:0]  ldpc_word,
  output logic        ldpc_set,
  output logic        ldpc_last,

  // Block start
  output logic        block_start,
  output logic        block_start_set,
  output logic        block_start_ldpc
);

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    LDPC_DATA,
    TURBO_DATA
  } state_t;

  state_t     state;
  logic       write_set;
  logic [8:0] word_count;
  logic       header_is_ldpc;
  logic       header_pop;
  logic       data_pop;

  // Decode the header word
  assign header_is_ldpc = (head_fields[1:0] != 2'd0);
  assign turbo_rows = head_fields[9:2];
  assign turbo_pitch_log2 = head_fields[13:10];
  assign turbo_dummy = head_fields[18:14];
  assign turbo_null_v01 = head_fields[25:19];
  assign turbo_ncb = head_fields[40:26];
  assign turbo_set = write_set;

  // Pop words at the buffer head, a turbo header only once the gearbox is free
  always_comb begin
    header_pop = 1'b0;
    data_pop = 1'b0;
    turbo_beat = 1'b0;
    ldpc_write = 1'b0;
    case (state)
      EXPECT_HEADER: begin
        if (head_valid) begin
          if (!head_header) begin
            data_pop = 1'b1;
          end else if (header_is_ldpc || !gearbox_active) begin
            header_pop = 1'b1;
          end
        end
      end
      LDPC_DATA: begin
        data_pop = head_valid;
        ldpc_write = head_valid;
      end
      TURBO_DATA: begin
        // Drop beats past the end of the interleaver's block
        if (head_valid && !gearbox_active) begin
          data_pop = 1'b1;
        end else if (head_valid && gearbox_ready) begin
          data_pop = 1'b1;
          turbo_beat = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  assign pop = header_pop | data_pop;
  assign credit_hold = gearbox_active & (state != LDPC_DATA);
  assign turbo_start = header_pop & ~header_is_ldpc;
  assign turbo_beat_last = head_last;

  assign ldpc_word = word_count;
  assign ldpc_set = write_set;
  assign ldpc_last = head_last;

  assign block_start = header_pop;
  assign block_start_set = write_set;
  assign block_start_ldpc = header_is_ldpc;

  // Advance the block state and write set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= EXPECT_HEADER;
      write_set <= 1'b0;
      word_count <= '0;
    end else begin
      if (header_pop) begin
        state <= header_is_ldpc ? LDPC_DATA : TURBO_DATA;
        word_count <= '0;
      end else if (data_pop && head_last && (state != EXPECT_HEADER)) begin
        state <= EXPECT_HEADER;
        write_set <= ~write_set;
      end
      if (ldpc_write) begin
        word_count <= word_count + 9'd1;
      end
    end
  end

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

  // Check that every block starts with a header
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3))
                   !(state == EXPECT_HEADER && head_valid) || head_header)
    else $error("lane data word without a header");

endmodule
