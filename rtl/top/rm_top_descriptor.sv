// Descriptor parser and range checks

module rm_top_descriptor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic [62:0] beat_data,
  input  logic        beat_last,
  input  logic        beat_user,

  input  logic        ingest_enable,
  input  logic        room_one,
  input  logic        room_two,
  input  logic        decision_free_one,
  input  logic        decision_free_two,

  output logic        ready_want,
  output logic        ready_careful,
  output logic        ready_shallow,
  output logic        ready_stop_last,
  output logic        push,
  output logic        in_block,

  output logic        desc_valid,
  input  logic        desc_resolve,
  output logic [6:0]  desc_checks,
  output logic [1:0]  desc_mode,
  output logic        desc_first,
  output logic [17:0] desc_e,
  output logic [1:0]  desc_rv,
  output logic [3:0]  desc_qm,
  output logic [5:0]  desc_tag,
  output logic [14:0] desc_ncb,
  output logic [8:0]  desc_zc,
  output logic [30:0] desc_cinit,
  output logic [7:0]  desc_rows,
  output logic [3:0]  desc_pitch_log2,
  output logic [4:0]  desc_dummy,
  output logic [6:0]  desc_null_v01,
  output logic [14:0] desc_filler_start,
  output logic [14:0] desc_filler_end,
  output logic [8:0]  desc_words
);

  typedef enum logic [1:0] {
    PARSE_IDLE,
    PARSE_SECOND,
    PARSE_DATA
  } parse_state_t;

  parse_state_t state;
  parse_state_t state_next;
  logic         started;
  logic         started_next;
  logic         take_first;
  logic         take_second;
  logic         take_data;

  // Classify the accepted beat
  assign take_first = beat_valid & beat_user & (state == PARSE_IDLE);
  assign take_second = beat_valid & beat_user & (state == PARSE_SECOND);
  assign take_data = beat_valid & (state == PARSE_DATA);
  assign push = take_data;

  always_comb begin
    state_next = state;
    started_next = started;
    if (take_first) begin
      state_next = PARSE_SECOND;
    end
    if (take_second) begin
      state_next = PARSE_DATA;
      started_next = 1'b0;
    end
    if (take_data) begin
      started_next = 1'b1;
      if (beat_last) begin
        state_next = PARSE_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PARSE_IDLE;
      started <= 1'b0;
    end else begin
      state <= state_next;
      started <= started_next;
    end
  end

  assign in_block = (state != PARSE_IDLE);

  // Capture the descriptor beats
  logic [60:0] first_beat;
  logic [54:0] second_beat;

  always_ff @(posedge clk) begin
    if (take_first) begin
      first_beat <= {beat_data[61:4], beat_data[2:0]};
    end
    if (take_second) begin
      second_beat <= {beat_data[62:32], beat_data[24:16], beat_data[14:0]};
    end
  end

  logic [1:0]  mode;
  logic        first;
  logic [13:0] k;
  logic [13:0] f;
  logic [17:0] e;
  logic [1:0]  rv;
  logic [3:0]  qm;
  logic [5:0]  tag;
  logic [14:0] ncb;
  logic [8:0]  zc;
  logic [30:0] cinit;

  assign mode = first_beat[1:0];
  assign first = first_beat[2];
  assign k = first_beat[16:3];
  assign f = first_beat[30:17];
  assign e = first_beat[48:31];
  assign rv = first_beat[50:49];
  assign qm = first_beat[54:51];
  assign tag = first_beat[60:55];
  assign ncb = second_beat[14:0];
  assign zc = second_beat[23:15];
  assign cinit = second_beat[54:24];

  logic stage1_valid;
  logic stage2_valid;
  logic unresolved_older;
  logic unresolved_own;
  logic room_for_next;
  logic room_for_own;

  // Predict room for the next block. An older descriptor still in the checks may take a slot first.
  assign unresolved_older = stage1_valid | stage2_valid;
  assign room_for_next = unresolved_older ? (room_two & decision_free_two) : (room_one & decision_free_one);
  assign unresolved_own = take_second | stage1_valid | stage2_valid;
  assign room_for_own = !unresolved_own | (room_one & decision_free_one);

  // Hold data until its block has a lane, stopping right after the descriptor when none is free. With ingest
  // disabled the data keep their full rate, and the ready falls right after the beat with tlast.
  always_comb begin
    ready_want = 1'b0;
    ready_careful = 1'b0;
    ready_shallow = 1'b0;
    ready_stop_last = 1'b0;
    case (state_next)
      PARSE_IDLE: begin
        ready_want = ingest_enable;
      end
      PARSE_SECOND: begin
        ready_want = 1'b1;
        ready_careful = !room_for_next;
      end
      default: begin
        ready_want = started_next | room_for_own;
        ready_shallow = (mode == 2'd0);
        ready_stop_last = !ingest_enable;
      end
    endcase
  end

  // Compute K - F and R from the first beat. The cycle after it always comes before stage 1.
  logic [14:0] k_minus_f;
  logic [9:0]  rows_early;

  always_ff @(posedge clk) begin
    k_minus_f <= {1'b0, k} - {1'b0, f};
    rows_early <= 10'(({1'b0, k} + 15'd35) >> 5);
  end

  logic lte;
  logic nr;
  logic bg1;

  assign lte = (mode == 2'd0);
  assign nr = (mode == 2'd1) | (mode == 2'd2);
  assign bg1 = (mode == 2'd1);

  // Stage 1
  logic        qm_legal;
  logic        e_at_least_qm;
  logic        e_low_zero;
  logic [4:0]  e_pair_sum;
  logic        lte_k_legal;
  logic        lte_f_legal;
  logic [9:0]  rows_wide;
  logic [15:0] rows_times_32;
  logic [15:0] rows_times_96;
  logic [3:0]  pitch_log2;
  logic [4:0]  dummy;
  logic [6:0]  null_v01;
  logic [13:0] nr_k;
  logic [15:0] nr_n;
  logic [16:0] filler_start_wide;
  logic [14:0] filler_end_wide;
  logic        zc_legal;
  logic [8:0]  words;

  assign qm_legal = (qm == 4'd2) | (qm == 4'd4) | (qm == 4'd6) | (qm == 4'd8);
  assign e_at_least_qm = (e >= {14'd0, qm});

  always_comb begin
    case (qm)
      4'd4: e_low_zero = (e[1:0] == 2'd0);
      4'd8: e_low_zero = (e[2:0] == 3'd0);
      default: e_low_zero = !e[0];
    endcase
  end

  // Sum base-4 digits of E
  always_comb begin
    e_pair_sum = '0;
    for (int i = 0; i < 9; i++) begin
      e_pair_sum = e_pair_sum + {3'd0, e[2*i +: 2]};
    end
  end

  assign lte_k_legal = (k >= 14'd40) & (k <= 14'd6144) & (k[2:0] == 3'd0);
  assign lte_f_legal = (f <= 14'd63) & (f < k);

  assign rows_wide = rows_early;
  assign rows_times_32 = {1'b0, rows_wide, 5'd0};
  assign rows_times_96 = {rows_wide, 6'd0} + {1'b0, rows_wide, 5'd0};

  // Take the pitch from K, since R - 1 equals K / 32 for every legal K.
  always_comb begin
    pitch_log2 = 4'd1;
    for (int i = 6; i < 14; i++) begin
      if (k[i]) begin
        pitch_log2 = 4'(i - 4);
      end
    end
  end

  assign dummy = 5'd28 - k[4:0];
  assign null_v01 = {2'd0, dummy} + f[6:0];

  assign nr_k = bg1 ? ({1'b0, zc, 4'd0} + {3'd0, zc, 2'd0} + {4'd0, zc, 1'b0})
                    : ({2'd0, zc, 3'd0} + {4'd0, zc, 1'b0});
  assign nr_n = bg1 ? ({1'b0, zc, 6'd0} + {6'd0, zc, 1'b0})
                    : ({2'd0, zc, 5'd0} + {3'd0, zc, 4'd0} + {6'd0, zc, 1'b0});
  assign filler_end_wide = 15'({1'b0, k} - {5'd0, zc, 1'b0});
  assign filler_start_wide = {{2{k_minus_f[14]}}, k_minus_f} - {7'd0, zc, 1'b0};

  // Check the lifting size
  always_comb begin
    zc_legal = 1'b0;
    for (int j = 0; j < 9; j++) begin
      if (((zc & ((9'd1 << j) - 9'd1)) == 9'd0) && ((zc >> j) < 9'd16)) begin
        zc_legal = 1'b1;
      end
    end
    if ((zc < 9'd2) || (zc > 9'd384)) begin
      zc_legal = 1'b0;
    end
  end

  logic [15:0] lte_stream_bits;
  assign lte_stream_bits = {2'd0, k} + 16'd4 + {1'b0, k, 1'b0} + 16'd8;
  assign words = lte ? 9'((lte_stream_bits + 16'd63) >> 6) : 9'(({1'b0, ncb} + 16'd63) >> 6);

  // Register stage 1
  logic        s1_lte;
  logic        s1_nr;
  logic        s1_mode_bad;
  logic        s1_qm_legal;
  logic        s1_qm_six;
  logic        s1_e_simple;
  logic [4:0]  s1_e_pair_sum;
  logic        s1_lte_k_legal;
  logic        s1_lte_f_legal;
  logic [15:0] s1_rows_times_32;
  logic [15:0] s1_rows_times_96;
  logic [7:0]  s1_rows;
  logic [3:0]  s1_pitch_log2;
  logic [4:0]  s1_dummy;
  logic [6:0]  s1_null_v01;
  logic [13:0] s1_nr_k;
  logic [13:0] s1_k;
  logic [15:0] s1_nr_n;
  logic [16:0] s1_filler_start;
  logic [14:0] s1_filler_end;
  logic        s1_zc_legal;
  logic        s1_ncb_cap;
  logic        s1_ncb_at_least_k;
  logic [8:0]  s1_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= take_second;
    end
  end

  logic stage1_clk;

  rm_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .reset_active(!rst_n),
    .gclk        (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    s1_lte <= lte;
    s1_nr <= nr;
    s1_mode_bad <= (mode == 2'd3);
    s1_qm_legal <= qm_legal;
    s1_qm_six <= (qm == 4'd6);
    s1_e_simple <= e_at_least_qm & e_low_zero;
    s1_e_pair_sum <= e_pair_sum;
    s1_lte_k_legal <= lte_k_legal;
    s1_lte_f_legal <= lte_f_legal;
    s1_rows_times_32 <= rows_times_32;
    s1_rows_times_96 <= rows_times_96;
    s1_rows <= rows_wide[7:0];
    s1_pitch_log2 <= pitch_log2;
    s1_dummy <= dummy;
    s1_null_v01 <= null_v01;
    s1_nr_k <= nr_k;
    s1_k <= k;
    s1_nr_n <= nr_n;
    s1_filler_start <= filler_start_wide;
    s1_filler_end <= filler_end_wide;
    s1_zc_legal <= zc_legal;
    s1_ncb_cap <= (ncb <= 15'd25344);
    s1_ncb_at_least_k <= ({1'b0, ncb} >= {2'd0, k});
    s1_words <= words;
  end

  // Stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (stage1_valid) begin
      stage2_valid <= 1'b1;
    end else if (desc_resolve) begin
      stage2_valid <= 1'b0;
    end
  end

  logic [2:0] e_digit_sum;
  logic       e_multiple_of_3;

  assign e_digit_sum = {1'b0, s1_e_pair_sum[1:0]} + {1'b0, s1_e_pair_sum[3:2]} + {2'd0, s1_e_pair_sum[4]};
  assign e_multiple_of_3 = (e_digit_sum == 3'd0) | (e_digit_sum == 3'd3) | (e_digit_sum == 3'd6);

  logic lte_ncb_legal;
  logic nr_ncb_legal;
  logic nr_f_legal;

  assign lte_ncb_legal = ({1'b0, ncb} >= s1_rows_times_32) & ({1'b0, ncb} <= s1_rows_times_96);
  assign nr_ncb_legal = s1_ncb_at_least_k & ({1'b0, ncb} <= s1_nr_n) & s1_ncb_cap;
  assign nr_f_legal = !s1_filler_start[16] & (s1_filler_start != 17'd0);

  assign desc_checks[0] = s1_mode_bad;
  assign desc_checks[1] = !s1_qm_legal;
  assign desc_checks[2] = s1_qm_legal & !(s1_e_simple & (!s1_qm_six | e_multiple_of_3));
  assign desc_checks[3] = (s1_lte & !s1_lte_k_legal) | (s1_nr & (s1_k != s1_nr_k));
  assign desc_checks[4] = (s1_lte & !s1_lte_f_legal) | (s1_nr & !nr_f_legal);
  assign desc_checks[5] = (s1_lte & !lte_ncb_legal) | (s1_nr & !nr_ncb_legal);
  assign desc_checks[6] = s1_nr & !s1_zc_legal;

  assign desc_valid = stage2_valid;
  assign desc_mode = mode;
  assign desc_first = first;
  assign desc_e = e;
  assign desc_rv = rv;
  assign desc_qm = qm;
  assign desc_tag = tag;
  assign desc_ncb = ncb;
  assign desc_zc = zc;
  assign desc_cinit = cinit;
  assign desc_rows = s1_lte ? s1_rows : 8'd0;
  assign desc_pitch_log2 = s1_lte ? s1_pitch_log2 : 4'd0;
  assign desc_dummy = s1_lte ? s1_dummy : 5'd0;
  assign desc_null_v01 = s1_lte ? s1_null_v01 : 7'd0;
  assign desc_filler_start = s1_nr ? s1_filler_start[14:0] : 15'd0;
  assign desc_filler_end = s1_nr ? s1_filler_end : 15'd0;
  assign desc_words = s1_words;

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

  // Keep the beat registers until resolved
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3)) take_first |-> (!stage2_valid | desc_resolve))
    else $error("descriptor overwritten before it was resolved");
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3)) take_second |-> !(stage1_valid | stage2_valid))
    else $error("second descriptor beat while an older descriptor is unresolved");

endmodule
