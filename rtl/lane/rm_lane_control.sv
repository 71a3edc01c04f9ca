// Lane block control

module rm_lane_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Read parameters port
  input  logic         block_valid,
  input  logic [1:0]   block_mode,
  input  logic [3:0]   block_qm,
  input  logic [17:0]  block_e,
  input  logic [14:0]  block_ncb,
  input  logic [5:0]   block_tag,
  input  logic [7:0]   block_rows,
  input  logic [3:0]   block_pitch_log2,
  input  logic [6:0]   block_null_v01,
  input  logic [4:0]   block_dummy,
  input  logic [6:0]   block_k0_col,
  input  logic [119:0] block_start_pos,
  input  logic [14:0]  block_filler_start,
  input  logic [14:0]  block_filler_end,
  output logic         block_credit,
  output logic         block_done,

  // Write side events
  input  logic         header_arrived,
  input  logic         block_start,
  input  logic         block_start_set,
  input  logic [1:0]   set_last_write,

  // Next block to the selector
  output logic         next_valid,
  output logic         next_set,
  output logic [1:0]   next_mode,
  output logic [3:0]   next_qm,
  output logic [17:0]  next_e,
  output logic [14:0]  next_ncb,
  output logic [5:0]   next_tag,
  output logic [7:0]   next_rows,
  output logic [3:0]   next_pitch_log2,
  output logic [6:0]   next_null_v01,
  output logic [4:0]   next_dummy,
  output logic [6:0]   next_k0_col,
  output logic [119:0] next_start_pos,
  output logic [14:0]  next_filler_start,
  output logic [14:0]  next_filler_end,
  input  logic         next_take,
  input  logic         block_finished
);

  typedef enum logic [1:0] {
    SET_FREE,
    SET_WRITING,
    SET_COMPLETE,
    SET_READING
  } set_state_t;

  set_state_t [1:0] set_state;
  logic             read_set;
  logic             finish_set;
  logic             parameters_arrived;
  logic             parameters_full;
  logic             parameters_clk;
  logic [1:0]       blocks_held;

  // Capture the parameters straight into their holding register, which loads only while empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parameters_arrived <= 1'b0;
      parameters_full <= 1'b0;
    end else begin
      parameters_arrived <= block_valid;
      if (parameters_arrived) begin
        parameters_full <= 1'b1;
      end else if (next_take) begin
        parameters_full <= 1'b0;
      end
    end
  end

  rm_clock_gate u_parameters_gate (
    .clk         (clk),
    .enable      (!parameters_full && !parameters_arrived),
    .test_enable (scan_en),
    .reset_active(!rst_n),
    .gclk        (parameters_clk)
  );

  always_ff @(posedge parameters_clk) begin
    next_mode <= block_mode;
    next_qm <= block_qm;
    next_e <= block_e;
    next_ncb <= block_ncb;
    next_tag <= block_tag;
    next_rows <= block_rows;
    next_pitch_log2 <= block_pitch_log2;
    next_null_v01 <= block_null_v01;
    next_dummy <= block_dummy;
    next_k0_col <= block_k0_col;
    next_start_pos <= block_start_pos;
    next_filler_start <= block_filler_start;
    next_filler_end <= block_filler_end;
  end

  // Offer the next block once its set is written
  assign next_set = read_set;
  assign next_valid = parameters_full & (set_state[read_set] == SET_COMPLETE);

  // Follow each set from its header to the selector's last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_state <= {SET_FREE, SET_FREE};
      read_set <= 1'b0;
      finish_set <= 1'b0;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (block_start && (block_start_set == 1'(set))) begin
          set_state[set] <= SET_WRITING;
        end else if (set_last_write[set]) begin
          set_state[set] <= SET_COMPLETE;
        end else if (next_take && (read_set == 1'(set))) begin
          set_state[set] <= SET_READING;
        end else if (block_finished && (finish_set == 1'(set))) begin
          set_state[set] <= SET_FREE;
        end
      end
      if (next_take) begin
        read_set <= ~read_set;
      end
      if (block_finished) begin
        finish_set <= ~finish_set;
      end
    end
  end

  // Pulse the handshakes to the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_credit <= 1'b0;
      block_done <= 1'b0;
    end else begin
      block_credit <= next_take;
      block_done <= block_finished;
    end
  end

  // Count blocks from header arrival to the last beat, for the checks below
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_held <= '0;
    end else begin
      blocks_held <= blocks_held + {1'b0, header_arrived} - {1'b0, block_finished};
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

  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3)) !header_arrived || (blocks_held < 2'd2))
    else $error("lane header arrived while both sets are busy");

  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3))
                   !block_start || (set_state[block_start_set] == SET_FREE))
    else $error("lane block started on a busy set");

  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3))
                   !set_last_write[0] || (set_state[0] == SET_WRITING))
    else $error("set 0 completed outside a write");

  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3))
                   !set_last_write[1] || (set_state[1] == SET_WRITING))
    else $error("set 1 completed outside a write");

  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3)) !next_take || next_valid)
    else $error("selector took a block that was not offered");

  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3))
                   !block_finished || (set_state[finish_set] == SET_READING))
    else $error("selector finished a block that it was not reading");

  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3)) !parameters_arrived || !parameters_full)
    else $error("read parameters arrived without a credit");

endmodule
