// Ingest steering to the lanes

module rm_top_steer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        desc_valid,
  input  logic [6:0]  desc_checks,
  input  logic [1:0]  desc_mode,
  input  logic [7:0]  desc_rows,
  input  logic [3:0]  desc_pitch_log2,
  input  logic [4:0]  desc_dummy,
  input  logic [6:0]  desc_null_v01,
  input  logic [14:0] desc_ncb,
  input  logic [8:0]  desc_words,
  output logic        desc_resolve,

  output logic        pick,
  output logic        pick_write,
  output logic [1:0]  pick_lane,
  output logic        drop,

  output logic        room_one,
  output logic        room_two,
  output logic        decision_free_one,
  output logic        decision_free_two,

  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic        head_last,
  output logic        pop,

  input  logic [3:0]  block_done,
  input  logic [3:0]  ingest_credit,
  output logic [3:0]  lane_busy,
  output logic        length_error,

  output logic [3:0]  ingest_valid,
  output logic        ingest_header,
  output logic        ingest_last,
  output logic [63:0] ingest_data
);

  // Count blocks held by each lane
  logic [1:0] held [4];
  logic [3:0] lane_open;
  logic [3:0] open_slots;

  always_comb begin
    open_slots = '0;
    for (int i = 0; i < 4; i++) begin
      lane_open[i] = (held[i] != 2'd2);
      open_slots = open_slots + {2'd0, 2'd2 - held[i]};
    end
  end

  assign room_one = |lane_open;
  assign room_two = (open_slots >= 4'd2);

  // Pick the lowest free lane
  always_comb begin
    pick_lane = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (lane_open[i]) begin
        pick_lane = 2'(i);
      end
    end
  end

  logic [1:0] decision_count;
  logic       decision_push;
  logic       decision_pop;

  assign decision_free_one = (decision_count != 2'd2);
  assign decision_free_two = (decision_count == 2'd0);

  // Resolve the descriptor
  logic failed;
  assign failed = |desc_checks;
  assign desc_resolve = desc_valid & decision_free_one & (failed | room_one);
  assign pick = desc_resolve & !failed;
  assign drop = desc_resolve & failed;

  // Write the queue entry before the checks settle, to keep them off the entry's gate enable.
  assign pick_write = desc_valid & decision_free_one & room_one;
  assign decision_push = desc_resolve;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        held[i] <= 2'd0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        held[i] <= held[i] + {1'b0, pick & (pick_lane == 2'(i))} - {1'b0, block_done[i]};
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_busy[i] = (held[i] != 2'd0);
    end
  end

  // Queue the decisions
  logic [52:0] decision [2];
  logic        decision_write_index;
  logic        decision_read_index;
  logic [52:0] decision_head;
  logic        head_drop;
  logic [1:0]  head_lane;
  logic [8:0]  head_words;
  logic [40:0] head_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_count <= '0;
      decision_write_index <= 1'b0;
      decision_read_index <= 1'b0;
    end else begin
      decision_count <= decision_count + {1'b0, decision_push} - {1'b0, decision_pop};
      if (decision_push) begin
        decision_write_index <= !decision_write_index;
      end
      if (decision_pop) begin
        decision_read_index <= !decision_read_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decision_push) begin
      decision[decision_write_index] <= {failed, pick_lane, desc_words, desc_ncb, desc_null_v01, desc_dummy,
                                         desc_pitch_log2, desc_rows, desc_mode};
    end
  end

  assign decision_head = decision[decision_read_index];
  assign head_drop = decision_head[52];
  assign head_lane = decision_head[51:50];
  assign head_words = decision_head[49:41];
  assign head_header = decision_head[40:0];

  // Count ingest credits
  logic [3:0] credit [4];
  logic [3:0] credit_ready;
  logic [3:0] send_lane;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      credit_ready[i] = (credit[i] != 4'd0) | ingest_credit[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        credit[i] <= 4'd8;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        credit[i] <= credit[i] - {3'd0, send_lane[i]} + {3'd0, ingest_credit[i]};
      end
    end
  end

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_DATA,
    DRAIN_PAD,
    DRAIN_DISCARD
  } drain_state_t;

  drain_state_t state;
  drain_state_t state_next;
  logic [1:0]   lane;
  logic [8:0]   words;
  logic [8:0]   sent;
  logic         lane_credit;
  logic         final_word;
  logic         send;
  logic         send_header;
  logic         send_zero;
  logic         send_last;

  assign lane_credit = credit_ready[lane];
  assign final_word = (sent == words - 9'd1);

  // Drain one block at a time
  always_comb begin
    state_next = state;
    decision_pop = 1'b0;
    pop = 1'b0;
    send = 1'b0;
    send_header = 1'b0;
    send_zero = 1'b0;
    send_last = 1'b0;
    length_error = 1'b0;
    case (state)
      DRAIN_IDLE: begin
        if (decision_count != 2'd0) begin
          if (head_drop) begin
            decision_pop = 1'b1;
            state_next = DRAIN_DISCARD;
          end else if (credit_ready[head_lane]) begin
            decision_pop = 1'b1;
            send = 1'b1;
            send_header = 1'b1;
            state_next = DRAIN_DATA;
          end
        end
      end
      DRAIN_DATA: begin
        if (lane_credit && head_valid) begin
          pop = 1'b1;
          send = 1'b1;
          send_last = final_word;
          if (final_word) begin
            state_next = head_last ? DRAIN_IDLE : DRAIN_DISCARD;
            length_error = !head_last;
          end else if (head_last) begin
            state_next = DRAIN_PAD;
            length_error = 1'b1;
          end
        end
      end
      DRAIN_PAD: begin
        if (lane_credit) begin
          send = 1'b1;
          send_zero = 1'b1;
          send_last = final_word;
          if (final_word) begin
            state_next = DRAIN_IDLE;
          end
        end
      end
      default: begin
        if (head_valid) begin
          pop = 1'b1;
          if (head_last) begin
            state_next = DRAIN_IDLE;
          end
        end
      end
    endcase
  end

  logic [1:0] send_target;
  assign send_target = send_header ? head_lane : lane;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      send_lane[i] = send & (send_target == 2'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DRAIN_IDLE;
      lane <= 2'd0;
      words <= 9'd0;
      sent <= 9'd0;
    end else begin
      state <= state_next;
      if (decision_pop) begin
        lane <= head_lane;
        words <= head_words;
        sent <= 9'd0;
      end else if (send) begin
        sent <= sent + 9'd1;
      end
    end
  end

  // Register the ingest bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingest_valid <= 4'd0;
    end else begin
      ingest_valid <= send_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      ingest_header <= send_header;
      ingest_last <= send_last;
    end
  end

  logic data_clk;

  rm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .reset_active(!rst_n),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (send_header) begin
      ingest_data <= {23'd0, head_header};
    end else if (send_zero) begin
      ingest_data <= 64'd0;
    end else begin
      ingest_data <= head_data;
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

  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3)) send |-> (send_header | (state != DRAIN_IDLE)))
    else $error("send outside a block");
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3)) (|block_done) |-> ((block_done & ~lane_busy) == 4'd0))
    else $error("block_done from a lane that holds no block");

endmodule
