// Lane bit selector

module rm_lane_selector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Next block
  input  logic         next_valid,
  input  logic         next_set,
  input  logic [1:0]   next_mode,
  input  logic [3:0]   next_qm,
  input  logic [17:0]  next_e,
  input  logic [14:0]  next_ncb,
  input  logic [5:0]   next_tag,
  input  logic [7:0]   next_rows,
  input  logic [3:0]   next_pitch_log2,
  input  logic [6:0]   next_null_v01,
  input  logic [4:0]   next_dummy,
  input  logic [6:0]   next_k0_col,
  input  logic [119:0] next_start_pos,
  input  logic [14:0]  next_filler_start,
  input  logic [14:0]  next_filler_end,
  input  logic [9:0]   next_packed_interlaced,
  input  logic [8:0]   next_packed_head,
  output logic         next_take,
  output logic         block_finished,

  // Buffer read ports, index 4 x set + macro
  output logic [7:0]   rd_en,
  output logic [55:0]  rd_addr,
  input  logic [511:0] rd_data,

  // Emit beats
  output logic         emit_valid,
  output logic [7:0]   emit_data,
  output logic [3:0]   emit_bits,
  output logic         emit_first,
  output logic         emit_last,
  output logic [5:0]   emit_tag,
  input  logic         emit_credit
);

  // Size the extractors of each cache. v0 gives up to 8 bits a beat, v1 and v2 at most 5 (F <= 63), and
  // LDPC pointer i gives 8 / Qm.
  localparam int BITS [8] = '{8, 5, 5, 2, 1, 1, 1, 1};

  // Give the caches that take more than one bit a beat a fourth word. A cache of one bit reads at most two
  // words in a beat, and three slots keep up with it.
  localparam int SLOTS [8] = '{4, 4, 4, 4, 3, 3, 3, 3};

  // Emit credit, shared by the planned and the packed beats
  logic [4:0]   credit;

  // Bank b holds the block read from set b
  logic [1:0]   bank_load;
  logic [1:0]   bank_finished;
  logic [1:0]   bank_busy;
  logic [1:0]   bank_ready;
  logic [1:0]   fetch_start;
  logic [1:0]   column_start;
  logic [1:0]   bank_lte;
  logic [3:0]   bank_qm [2];
  logic [17:0]  bank_e [2];
  logic [5:0]   bank_tag [2];
  logic [14:0]  bank_ncb [2];
  logic [1:0]   bank_has_filler;
  logic [14:0]  bank_length_a [2];
  logic [14:0]  bank_length_b [2];
  logic [5:0]   bank_offset_b [2];
  logic [1:0]   bank_same_a;
  logic [1:0]   bank_same_b;
  logic [1:0]   bank_a_fetch;
  logic [8:0]   bank_a_first [2];
  logic [8:0]   bank_a_last [2];
  logic [1:0]   bank_b_fetch;
  logic [8:0]   bank_b_first [2];
  logic [8:0]   bank_b_last [2];
  logic [47:0]  bank_init_offset [2];
  logic [1:0]   bank_resident;
  logic [3:0]   bank_period;
  logic [1:0]   bank_middle_fits;
  logic [7:0]   bank_rows [2];
  logic [8:0]   bank_double_rows [2];
  logic [3:0]   bank_pitch_log2 [2];
  logic [6:0]   bank_null_v01 [2];
  logic [4:0]   bank_dummy [2];
  logic [1:0]   bank_has_interlaced;
  logic [14:0]  bank_interlaced_size [2];
  logic [1:0]   bank_start_interlaced;
  logic [4:0]   bank_start_column [2];
  logic [14:0]  bank_start_remaining [2];
  logic [1:0]   bank_packed;
  logic [9:0]   bank_packed_split [2];
  logic [9:0]   bank_packed_length [2];
  logic [9:0]   bank_packed_start [2];
  logic [6:0]   bank_packed_head [2];

  // Take the next block when no block waits to start and its bank has drained
  logic staged_valid;
  logic staged_bank;
  logic context_take;
  logic packed_take;

  assign next_take = next_valid && !staged_valid && !bank_busy[next_set];
  assign bank_load = {next_take && next_set, next_take && !next_set};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_bank <= 1'b0;
    end else if (next_take) begin
      staged_valid <= 1'b1;
      staged_bank <= next_set;
    end else if (context_take || packed_take) begin
      staged_valid <= 1'b0;
    end
  end

  // Count the nulls ahead of a packed block's start column while its parameters are offered
  logic [7:0] start_nulls;

  rm_lane_sel_nulls u_nulls (
    .k0_col  (next_k0_col),
    .null_v01(next_null_v01),
    .dummy   (next_dummy),
    .nulls   (start_nulls)
  );

  // Start state of the LDPC pointers of the waiting block, held once for both banks
  logic [119:0] staged_left;
  logic [7:0]   staged_type;
  logic [71:0]  staged_first;
  logic [47:0]  start_offset;

  for (genvar pointer = 0; pointer < 8; pointer++) begin : g_pointer
    logic [14:0] position;
    logic        filler;
    logic        after_filler;
    logic [14:0] to_end;
    logic [14:0] to_filler;

    assign position = next_start_pos[15 * pointer +: 15];
    assign start_offset[6 * pointer +: 6] = position[5:0];
    assign filler = next_filler_start != next_filler_end;
    assign after_filler = filler && (position >= next_filler_start);

    // Form both distances and choose, to keep the comparison off the subtraction
    assign to_end = next_ncb - position;
    assign to_filler = next_filler_start - position;

    always_ff @(posedge clk) begin
      if (next_take) begin
        staged_type[pointer] <= after_filler;
        staged_left[15 * pointer +: 15] <= (after_filler || !filler) ? to_end : to_filler;
        staged_first[9 * pointer +: 9] <= position[14:6];
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    rm_lane_sel_bank u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .load             (bank_load[bank]),
      .finished         (bank_finished[bank]),
      .next_mode        (next_mode),
      .next_qm          (next_qm),
      .next_e           (next_e),
      .next_ncb         (next_ncb),
      .next_tag         (next_tag),
      .next_rows        (next_rows),
      .next_pitch_log2  (next_pitch_log2),
      .next_null_v01    (next_null_v01),
      .next_dummy       (next_dummy),
      .next_k0_col      (next_k0_col),
      .next_start_offset(start_offset),
      .next_filler_start(next_filler_start),
      .next_filler_end  (next_filler_end),
      .next_packed_interlaced(next_packed_interlaced),
      .next_packed_head      (next_packed_head),
      .next_start_nulls      (start_nulls),
      .busy             (bank_busy[bank]),
      .ready            (bank_ready[bank]),
      .fetch_start      (fetch_start[bank]),
      .column_start     (column_start[bank]),
      .lte              (bank_lte[bank]),
      .qm               (bank_qm[bank]),
      .e                (bank_e[bank]),
      .tag              (bank_tag[bank]),
      .ncb              (bank_ncb[bank]),
      .has_filler       (bank_has_filler[bank]),
      .length_a         (bank_length_a[bank]),
      .length_b         (bank_length_b[bank]),
      .offset_b         (bank_offset_b[bank]),
      .same_a           (bank_same_a[bank]),
      .same_b           (bank_same_b[bank]),
      .a_fetch          (bank_a_fetch[bank]),
      .a_first          (bank_a_first[bank]),
      .a_last           (bank_a_last[bank]),
      .b_fetch          (bank_b_fetch[bank]),
      .b_first          (bank_b_first[bank]),
      .b_last           (bank_b_last[bank]),
      .init_offset      (bank_init_offset[bank]),
      .resident         (bank_resident[bank]),
      .period           (bank_period[2 * bank +: 2]),
      .middle_fits      (bank_middle_fits[bank]),
      .rows             (bank_rows[bank]),
      .double_rows      (bank_double_rows[bank]),
      .pitch_log2       (bank_pitch_log2[bank]),
      .null_v01         (bank_null_v01[bank]),
      .dummy            (bank_dummy[bank]),
      .has_interlaced   (bank_has_interlaced[bank]),
      .interlaced_size  (bank_interlaced_size[bank]),
      .start_interlaced (bank_start_interlaced[bank]),
      .start_column     (bank_start_column[bank]),
      .start_remaining  (bank_start_remaining[bank]),
      .packed_block     (bank_packed[bank]),
      .packed_split     (bank_packed_split[bank]),
      .packed_length    (bank_packed_length[bank]),
      .packed_start     (bank_packed_start[bank]),
      .packed_head      (bank_packed_head[bank])
    );
  end

  // Turbo columns in circular-buffer order, one queue per bank
  logic        plan_bank;
  logic        column_pop;
  logic        column_pop_both;
  logic [1:0]  column_valid;
  logic [1:0]  column_interlaced;
  logic [8:0]  column_count [2];
  logic [1:0]  column_v2_only [2];
  logic [2:0]  column_nonempty [2];
  logic [17:0] column_offset [2];
  logic [20:0] column_first [2];
  logic [20:0] column_last [2];
  logic [1:0]  column_second_valid;
  logic [8:0]  column_second_count [2];
  logic [5:0]  column_second_offset [2];
  logic [6:0]  column_second_last [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_columns
    rm_lane_sel_columns u_columns (
      .clk             (clk),
      .rst_n           (rst_n),
      .start           (column_start[bank]),
      .start_interlaced(bank_start_interlaced[bank]),
      .start_column    (bank_start_column[bank]),
      .start_remaining (bank_start_remaining[bank]),
      .pop             (column_pop && (plan_bank == 1'(bank))),
      .pop_both        (column_pop_both && (plan_bank == 1'(bank))),
      .rows            (bank_rows[bank]),
      .double_rows     (bank_double_rows[bank]),
      .pitch_log2      (bank_pitch_log2[bank]),
      .null_v01        (bank_null_v01[bank]),
      .dummy           (bank_dummy[bank]),
      .ncb             (bank_ncb[bank]),
      .head_valid      (column_valid[bank]),
      .head_interlaced (column_interlaced[bank]),
      .head_count      (column_count[bank]),
      .head_v2_only    (column_v2_only[bank]),
      .head_nonempty   (column_nonempty[bank]),
      .head_offset     (column_offset[bank]),
      .head_first_word (column_first[bank]),
      .head_last_word  (column_last[bank]),
      .second_valid     (column_second_valid[bank]),
      .second_count     (column_second_count[bank]),
      .second_offset    (column_second_offset[bank]),
      .second_last_word (column_second_last[bank])
    );
  end

  // Planner
  logic        plan_idle;
  logic        packed_busy;
  logic        packed_closing;
  logic        finish;
  logic        finish_bank;
  logic        go;
  logic        desc_valid;
  logic        desc_bank;
  logic        desc_start;
  logic        desc_complete;
  logic        desc_first;
  logic        desc_last;
  logic [3:0]  desc_bits;
  logic [5:0]  desc_tag;
  logic        desc_lte;
  logic [3:0]  desc_qm;
  logic [2:0]  desc_have;
  logic [3:0]  desc_take;
  logic [3:0]  desc_tail_count;
  logic [3:0]  desc_wrap_start;
  logic        desc_tail_interlaced;
  logic [1:0]  desc_tail_v2_lead;
  logic        desc_tail_phase;
  logic        desc_head_interlaced;
  logic [1:0]  desc_head_v2_lead;
  logic [31:0] desc_tail;
  logic [7:0]  desc_cross;
  logic [31:0] desc_head;
  logic [7:0]  desc_ends;
  logic [7:0]  desc_fresh;
  logic [7:0]  desc_same;
  logic [47:0] desc_offset;
  logic [15:0] desc_middle;
  logic        desc_head_same;

  rm_lane_sel_plan u_plan (
    .clk               (clk),
    .rst_n             (rst_n),
    .context_valid     (staged_valid && bank_ready[staged_bank] && !bank_packed[staged_bank] && !packed_busy),
    .context_bank      (staged_bank),
    .context_lte       (bank_lte[staged_bank]),
    .context_qm        (bank_qm[staged_bank]),
    .context_e         (bank_e[staged_bank]),
    .context_tag       (bank_tag[staged_bank]),
    .context_has_filler(bank_has_filler[staged_bank]),
    .context_length_a  (bank_length_a[staged_bank]),
    .context_length_b  (bank_length_b[staged_bank]),
    .context_offset_b  (bank_offset_b[staged_bank]),
    .context_same_a    (bank_same_a[staged_bank]),
    .context_same_b    (bank_same_b[staged_bank]),
    .context_middle_fits(bank_middle_fits[staged_bank]),
    .context_left      (staged_left),
    .context_type      (staged_type),
    .context_take      (context_take),
    .column_valid      (column_valid[plan_bank]),
    .column_interlaced (column_interlaced[plan_bank]),
    .column_count      (column_count[plan_bank]),
    .column_v2_only    (column_v2_only[plan_bank]),
    .column_nonempty   (column_nonempty[plan_bank]),
    .column_offset     (column_offset[plan_bank]),
    .column_first      (column_first[plan_bank]),
    .column_last       (column_last[plan_bank]),
    .column_pop        (column_pop),
    .column_second_valid (column_second_valid[plan_bank]),
    .column_second_count (column_second_count[plan_bank]),
    .column_second_offset(column_second_offset[plan_bank]),
    .column_second_last  (column_second_last[plan_bank]),
    .column_pop_both     (column_pop_both),
    .idle              (plan_idle),
    .plan_bank         (plan_bank),
    .finish            (finish),
    .finish_bank       (finish_bank),
    .desc_advance      (go),
    .desc_valid        (desc_valid),
    .desc_bank         (desc_bank),
    .desc_start        (desc_start),
    .desc_complete     (desc_complete),
    .desc_first        (desc_first),
    .desc_last         (desc_last),
    .desc_bits         (desc_bits),
    .desc_tag          (desc_tag),
    .desc_lte            (desc_lte),
    .desc_qm             (desc_qm),
    .desc_have           (desc_have),
    .desc_take           (desc_take),
    .desc_tail_count     (desc_tail_count),
    .desc_wrap_start     (desc_wrap_start),
    .desc_tail_interlaced(desc_tail_interlaced),
    .desc_tail_v2_lead   (desc_tail_v2_lead),
    .desc_tail_phase     (desc_tail_phase),
    .desc_head_interlaced(desc_head_interlaced),
    .desc_head_v2_lead   (desc_head_v2_lead),
    .desc_tail         (desc_tail),
    .desc_cross        (desc_cross),
    .desc_head         (desc_head),
    .desc_ends         (desc_ends),
    .desc_fresh        (desc_fresh),
    .desc_same         (desc_same),
    .desc_offset       (desc_offset),
    .desc_middle       (desc_middle),
    .desc_head_same    (desc_head_same)
  );

  // Fetch, arbitration, caches and word tracking
  logic [7:0]   request [2];
  logic [15:0]  request_macro [2];
  logic [55:0]  request_address [2];
  logic [7:0]   request_empty [2];
  logic [7:0]   request_short [2];
  logic [7:0]   grant [2];
  logic [5:0]   allocated [8];
  logic [3:0]   queue_head [8];
  logic [7:0]   queue_ready [8];
  logic [7:0]   stream_ready;
  logic [2:0]   release_count [8];
  logic [1:0]   cache_resident [8];
  logic [3:0]   cache_period [8];
  logic [15:0]  extract_slot [8];
  logic [47:0]  extract_offset [8];
  logic [7:0]   extract_bit [8];
  logic         sel_bank;

  // Hold a pass of four words resident only in caches of four words. The others queue three words as usual.
  for (genvar cache = 0; cache < 8; cache++) begin : g_queue
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic [1:0] length;

      assign length = bank_period[2 * bank +: 2];

      if (SLOTS[cache] == 4) begin : g_four
        assign cache_resident[cache][bank] = bank_resident[bank];
        assign cache_period[cache][2 * bank +: 2] = length;
      end else begin : g_three
        assign cache_resident[cache][bank] = bank_resident[bank] && (length != 2'd0);
        assign cache_period[cache][2 * bank +: 2] = cache_resident[cache][bank] ? length : 2'd3;
      end
    end
  end

  // Read a packed block's words straight from its set, one beat a cycle
  logic         packed_issue;
  logic         packed_read_bank;
  logic [3:0]   packed_read_enable;
  logic [27:0]  packed_read_address;
  logic         packed_valid;
  logic [7:0]   packed_data;
  logic [3:0]   packed_bits;
  logic         packed_first;
  logic         packed_last;
  logic [5:0]   packed_tag;
  logic         packed_bank;

  assign packed_take = staged_valid && bank_ready[staged_bank] && bank_packed[staged_bank] && plan_idle
                    && (!packed_busy || packed_closing);

  rm_lane_sel_packed u_packed (
    .clk          (clk),
    .rst_n        (rst_n),
    .take         (packed_take),
    .take_bank    (staged_bank),
    .take_beat6   (bank_qm[staged_bank] == 4'd6),
    .take_e       (bank_e[staged_bank]),
    .take_tag     (bank_tag[staged_bank]),
    .take_split   (bank_packed_split[staged_bank]),
    .take_length  (bank_packed_length[staged_bank]),
    .take_start   (bank_packed_start[staged_bank]),
    .take_head    (bank_packed_head[staged_bank]),
    .busy         (packed_busy),
    .closing      (packed_closing),
    .credit_ready (credit != 5'd0),
    .issue        (packed_issue),
    .read_bank    (packed_read_bank),
    .read_enable  (packed_read_enable),
    .read_address (packed_read_address),
    .rd_data      (rd_data),
    .beat_valid   (packed_valid),
    .beat_data    (packed_data),
    .beat_bits    (packed_bits),
    .beat_first   (packed_first),
    .beat_last    (packed_last),
    .beat_tag     (packed_tag),
    .beat_bank    (packed_bank)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_read
    for (genvar cache = 0; cache < 8; cache++) begin : g_fetch
      logic        interlaced_start;
      logic [4:0]  turbo_column;
      logic [14:0] turbo_remaining;
      logic        used;

      assign interlaced_start = bank_start_interlaced[bank];
      assign turbo_column = (cache == 0) ? (interlaced_start ? 5'd0 : bank_start_column[bank])
                                         : (interlaced_start ? bank_start_column[bank] : 5'd0);
      assign turbo_remaining = interlaced_start ? bank_start_remaining[bank] : bank_interlaced_size[bank];

      // Fetch only for the pointers or streams that the block reads
      always_comb begin
        if (!bank_lte[bank]) begin
          used = 4'(cache) < bank_qm[bank];
        end else if (cache == 0) begin
          used = !bank_packed[bank];
        end else if (cache < 3) begin
          used = bank_has_interlaced[bank] && !bank_packed[bank];
        end else begin
          used = 1'b0;
        end
      end

      rm_lane_sel_fetch #(
        .STREAM((cache < 3) ? cache : 3)
      ) u_fetch (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (fetch_start[bank]),
        .stop           (finish && (finish_bank == 1'(bank))),
        .lte            (bank_lte[bank]),
        .used           (used),
        .has_filler     (bank_has_filler[bank]),
        .init_type      (staged_type[cache]),
        .init_first     (staged_first[9 * cache +: 9]),
        .a_fetch        (bank_a_fetch[bank]),
        .a_first        (bank_a_first[bank]),
        .a_last         (bank_a_last[bank]),
        .b_fetch        (bank_b_fetch[bank]),
        .b_first        (bank_b_first[bank]),
        .b_last         (bank_b_last[bank]),
        .start_column   (turbo_column),
        .start_remaining(turbo_remaining),
        .rows           (bank_rows[bank]),
        .double_rows    (bank_double_rows[bank]),
        .pitch_log2     (bank_pitch_log2[bank]),
        .null_v01       (bank_null_v01[bank]),
        .dummy          (bank_dummy[bank]),
        .interlaced_size(bank_interlaced_size[bank]),
        .slot_free      (allocated[cache][3 * bank +: 3] != {cache_period[cache][2 * bank +: 2] == 2'd0,
                                                             cache_period[cache][2 * bank +: 2]}),
        .grant          (grant[bank][cache]),
        .request        (request[bank][cache]),
        .request_macro  (request_macro[bank][2 * cache +: 2]),
        .request_address(request_address[bank][7 * cache +: 7])
      );

      assign request_empty[bank][cache] = allocated[cache][3 * bank +: 3] == 3'd0;
      assign request_short[bank][cache] = allocated[cache][3 * bank +: 3] == 3'd1;
    end

    rm_lane_sel_arbiter u_arbiter (
      .clk            (clk),
      .rst_n          (rst_n),
      .request        (request[bank]),
      .request_macro  (request_macro[bank]),
      .request_address(request_address[bank]),
      .request_empty  (request_empty[bank]),
      .request_short  (request_short[bank]),
      .direct         (packed_read_enable & {4{packed_read_bank == 1'(bank)}}),
      .direct_address (packed_read_address),
      .grant          (grant[bank]),
      .rd_en          (rd_en[4 * bank +: 4]),
      .rd_addr        (rd_addr[28 * bank +: 28])
    );
  end

  for (genvar cache = 0; cache < 8; cache++) begin : g_cache
    rm_lane_sel_cache #(
      .BITS (BITS[cache]),
      .SLOTS(SLOTS[cache])
    ) u_cache (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .clear         (bank_load),
      .grant         ({grant[1][cache], grant[0][cache]}),
      .grant_macro   ({request_macro[1][2 * cache +: 2], request_macro[0][2 * cache +: 2]}),
      .rd_data       (rd_data),
      .allocated     (allocated[cache]),
      .resident      (cache_resident[cache]),
      .period        (cache_period[cache]),
      .head          (queue_head[cache]),
      .ready         (queue_ready[cache]),
      .release_valid (go),
      .release_bank  (desc_bank),
      .release_count (release_count[cache]),
      .extract_bank  (sel_bank),
      .extract_slot  (extract_slot[cache]),
      .extract_offset(extract_offset[cache]),
      .extract_bit   (extract_bit[cache])
    );

    rm_lane_sel_stream #(
      .BITS (BITS[cache]),
      .SLOTS(SLOTS[cache])
    ) u_stream (
      .clk           (clk),
      .rst_n         (rst_n),
      .present       (desc_valid),
      .advance       (go),
      .block_start   (desc_start),
      .init_offsets  ({bank_init_offset[1][6 * cache +: 6], bank_init_offset[0][6 * cache +: 6]}),
      .tail          (desc_tail[4 * cache +: 4]),
      .crossing      (desc_cross[cache]),
      .head_bits     (desc_head[4 * cache +: 4]),
      .ends          (desc_ends[cache]),
      .fresh         (desc_fresh[cache]),
      .same_word     (desc_same[cache]),
      .run_offset    (desc_offset[6 * cache +: 6]),
      .middle_bits   (desc_middle[2 * cache +: 2]),
      .head_same     (desc_head_same),
      .bank          (desc_bank),
      .queue_heads   (queue_head[cache]),
      .queue_ready   (queue_ready[cache]),
      .resident      (cache_resident[cache]),
      .period        (cache_period[cache]),
      .ready         (stream_ready[cache]),
      .release_count (release_count[cache]),
      .extract_slot  (extract_slot[cache]),
      .extract_offset(extract_offset[cache])
    );
  end

  // Spend one emit credit on each completed beat. A packed beat never meets a planned one, and its count is
  // taken off ahead of the adder to keep it off the path from go.
  logic       beat_out;
  logic [4:0] credit_left;

  assign go = desc_valid && (&stream_ready) && (!desc_complete || (credit != 5'd0));
  assign beat_out = go && desc_complete;
  assign credit_left = credit - {4'd0, packed_issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 5'd16;
    end else begin
      credit <= credit_left - {4'd0, beat_out} + {4'd0, emit_credit};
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

  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3)) !(emit_credit && (credit == 5'd16)))
    else $error("selector emit credit returned beyond 16");

  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3)) !(go && packed_issue))
    else $error("selector planned and packed beats in one cycle");

  // Check that the emit bus holds its bit count and tag between beats, as the partition interface promises
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3))
                   emit_valid || ($stable(emit_bits) && $stable(emit_tag)))
    else $error("selector emit bus changed without a beat");

  // Map the beat positions to stream bits beside the word trackers
  logic [7:0]  beat_enable;
  logic [23:0] beat_source;
  logic [23:0] beat_index;

  rm_lane_sel_beat u_beat (
    .lte            (desc_lte),
    .qm             (desc_qm),
    .have           (desc_have),
    .take           (desc_take),
    .tail_count     (desc_tail_count),
    .wrap_start     (desc_wrap_start),
    .tail_interlaced(desc_tail_interlaced),
    .tail_v2_lead   (desc_tail_v2_lead),
    .tail_phase     (desc_tail_phase),
    .head_interlaced(desc_head_interlaced),
    .head_v2_lead   (desc_head_v2_lead),
    .tail_stream    (desc_tail[11:0]),
    .enable         (beat_enable),
    .source         (beat_source),
    .index          (beat_index)
  );

  // Extraction stage
  logic        sel_valid;
  logic        sel_complete;
  logic        sel_first;
  logic        sel_last;
  logic [3:0]  sel_bits;
  logic [5:0]  sel_tag;
  logic [7:0]  sel_enable;
  logic [23:0] sel_source;
  logic [23:0] sel_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
    end else begin
      sel_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      sel_bank <= desc_bank;
      sel_complete <= desc_complete;
      sel_first <= desc_first;
      sel_last <= desc_last;
      sel_bits <= desc_bits;
      sel_tag <= desc_tag;
      sel_enable <= beat_enable;
      sel_source <= beat_source;
      sel_index <= beat_index;
    end
  end

  // Assemble the beat from the caches' stream bits; a partial beat keeps its earlier bits
  logic [7:0] beat;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      beat[position] = extract_bit[sel_source[3 * position +: 3]][sel_index[3 * position +: 3]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_data <= 8'd0;
    end else begin
      for (int position = 0; position < 8; position++) begin
        if (sel_valid && sel_enable[position]) begin
          emit_data[position] <= beat[position];
        end else if (packed_valid) begin
          emit_data[position] <= packed_data[position];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
      emit_first <= 1'b0;
      emit_last <= 1'b0;
      emit_bits <= 4'd0;
      emit_tag <= 6'd0;
      block_finished <= 1'b0;
    end else begin
      emit_valid <= (sel_valid && sel_complete) || packed_valid;
      block_finished <= (sel_valid && sel_complete && sel_last) || (packed_valid && packed_last);
      emit_first <= (sel_valid && sel_complete && sel_first) || (packed_valid && packed_first);
      emit_last <= (sel_valid && sel_complete && sel_last) || (packed_valid && packed_last);
      if (sel_valid && sel_complete) begin
        emit_bits <= sel_bits;
        emit_tag <= sel_tag;
      end else if (packed_valid) begin
        emit_bits <= packed_bits;
        emit_tag <= packed_tag;
      end
    end
  end

  assign bank_finished = ({2{sel_valid && sel_complete && sel_last}} & {sel_bank, !sel_bank})
                       | ({2{packed_valid && packed_last}} & {packed_bank, !packed_bank});

endmodule
