// Beat planner

module rm_lane_sel_plan (
  input  logic         clk,
  input  logic         rst_n,

  // Staged block
  input  logic         context_valid,
  input  logic         context_bank,
  input  logic         context_lte,
  input  logic [3:0]   context_qm,
  input  logic [17:0]  context_e,
  input  logic [5:0]   context_tag,
  input  logic         context_has_filler,
  input  logic [14:0]  context_length_a,
  input  logic [14:0]  context_length_b,
  input  logic [5:0]   context_offset_b,
  input  logic         context_same_a,
  input  logic         context_same_b,
  input  logic         context_middle_fits,
  input  logic [119:0] context_left,
  input  logic [7:0]   context_type,
  output logic         context_take,

  // Turbo column at the head of the current bank's queue
  input  logic         column_valid,
  input  logic         column_interlaced,
  input  logic [8:0]   column_count,
  input  logic [1:0]   column_v2_only,
  input  logic [2:0]   column_nonempty,
  input  logic [17:0]  column_offset,
  input  logic [20:0]  column_first,
  input  logic [20:0]  column_last,
  output logic         column_pop,

  // Column behind it, read as column 0 of v0 where a beat takes the cut column whole
  input  logic         column_second_valid,
  input  logic [8:0]   column_second_count,
  input  logic [5:0]   column_second_offset,
  input  logic [6:0]   column_second_last,
  output logic         column_pop_both,

  // Block progress
  output logic         idle,
  output logic         plan_bank,
  output logic         finish,
  output logic         finish_bank,

  // Beat description to the word trackers
  input  logic         desc_advance,
  output logic         desc_valid,
  output logic         desc_bank,
  output logic         desc_start,
  output logic         desc_complete,
  output logic         desc_first,
  output logic         desc_last,
  output logic [3:0]   desc_bits,
  output logic [5:0]   desc_tag,
  output logic         desc_lte,
  output logic [3:0]   desc_qm,
  output logic [2:0]   desc_have,
  output logic [3:0]   desc_take,
  output logic [3:0]   desc_tail_count,
  output logic [3:0]   desc_wrap_start,
  output logic         desc_tail_interlaced,
  output logic [1:0]   desc_tail_v2_lead,
  output logic         desc_tail_phase,
  output logic         desc_head_interlaced,
  output logic [1:0]   desc_head_v2_lead,
  output logic [31:0]  desc_tail,
  output logic [7:0]   desc_cross,
  output logic [31:0]  desc_head,
  output logic [7:0]   desc_ends,
  output logic [7:0]   desc_fresh,
  output logic [7:0]   desc_same,
  output logic [47:0]  desc_offset,
  output logic [15:0]  desc_middle,
  output logic         desc_head_same
);

  // Block state
  logic        active;
  logic        bank;
  logic        lte;
  logic [3:0]  qm;
  logic        beat6;
  logic [5:0]  tag;
  logic [17:0] rest;
  logic [3:0]  need;
  logic [2:0]  have;
  logic [3:0]  beat_length;
  logic        block_start;
  logic        beat_first;

  // LDPC pointer state
  logic [14:0] left [8];
  logic [7:0]  run_type;
  logic        has_filler;
  logic [14:0] length_a;
  logic [14:0] length_b;
  logic [14:0] length_a_less [4];
  logic [14:0] length_b_less [4];
  logic [5:0]  offset_b;
  logic        same_a;
  logic        same_b;
  logic        middle_fits;

  // Turbo column state
  logic        current_interlaced;
  logic [8:0]  remaining;
  logic [1:0]  v2_left;
  logic        phase;
  logic [6:0]  last_word [3];
  logic [2:0]  fresh;

  logic advance;
  logic complete;
  logic desc_free;

  // The queue's full flag is registered, so the planner never waits on the word trackers' readiness
  logic [1:0] queued;

  assign desc_free = queued != 2'd2;

  // Symbols of the beat still needed (LDPC), kept beside the bit count
  logic [2:0] need_symbols;

  function automatic logic [2:0] symbols_of(input logic [2:0] pairs, input logic [3:0] order);
    case (order)
      4'd2: return pairs;
      4'd4: return {1'b0, pairs[2:1]};
      default: return 3'd1;
    endcase
  endfunction

  // Take the needed symbols from every LDPC pointer. A pointer in the run after the filler can take the whole
  // run before the filler and go on into the run after it again, where the block's words allow it. When one
  // pointer would reach a third run otherwise, every pointer takes a single symbol instead, and the beat
  // completes over more cycles.
  logic [7:0]  pointer_active;
  logic [7:0]  pointer_ok;
  logic        full;
  logic [2:0]  symbols;
  logic [7:0]  ldpc_cross;
  logic [3:0]  ldpc_tail [8];
  logic [3:0]  ldpc_head [8];
  logic [7:0]  ldpc_ends;
  logic [7:0]  ldpc_same;
  logic [5:0]  ldpc_offset [8];
  logic [1:0]  ldpc_middle [8];
  logic [14:0] ldpc_left_next [8];
  logic [7:0]  ldpc_type_next;

  logic [1:0] length_long;

  for (genvar pointer = 0; pointer < 8; pointer++) begin : g_pointer
    logic        next_type;
    logic [14:0] next_length;
    logic [3:0]  small_sum;
    logic        left_covers;
    logic        cross_full;
    logic        cross_one;
    logic [2:0]  head_full;
    logic [14:0] left_full;
    logic [14:0] left_one;
    logic        twice_allowed;
    logic        twice_ok;
    logic        cross_twice;
    logic [2:0]  head_twice;

    assign next_type = has_filler && !run_type[pointer];
    assign next_length = next_type ? length_b : length_a;
    assign small_sum = {1'b0, left[pointer][2:0]} + {1'b0, next_length[2:0]};
    assign left_covers = (left[pointer][14:3] != 12'd0) || (left[pointer][2:0] >= need_symbols);

    // Cross the run before the filler whole when the head of the next run after it covers the rest. Only
    // pointers 0 to 3 take more than one symbol a beat, at Qm 2 and 4.
    assign twice_allowed = (pointer < 4) && middle_fits && run_type[pointer] && !length_long[0]
                        && (small_sum < {1'b0, need_symbols});
    assign twice_ok = length_long[1] || ((small_sum + {1'b0, length_b[2:0]}) >= {1'b0, need_symbols});
    assign pointer_ok[pointer] = !pointer_active[pointer]
                               || left_covers
                               || (next_type ? length_long[1] : length_long[0])
                               || (small_sum >= {1'b0, need_symbols})
                               || (twice_allowed && twice_ok);

    // Form the full beat and the single symbol in parallel, so that the pointers' agreement only selects
    assign cross_full = pointer_active[pointer] && !left_covers;
    assign cross_one = pointer_active[pointer] && (left[pointer] == 15'd0);
    assign cross_twice = cross_full && twice_allowed;
    assign head_full = need_symbols - left[pointer][2:0];
    assign head_twice = head_full - length_a[2:0];
    assign left_full = cross_twice ? length_b_less[head_twice[1:0] - 2'd1]
                     : (cross_full ? (next_type ? length_b_less[head_full[1:0] - 2'd1]
                                                : length_a_less[head_full[1:0] - 2'd1])
                                   : left[pointer] - {12'd0, need_symbols});
    assign left_one = cross_one ? (next_type ? length_b_less[0] : length_a_less[0]) : left[pointer] - 15'd1;

    always_comb begin
      if (full) begin
        ldpc_cross[pointer] = cross_full;
        ldpc_tail[pointer] = !pointer_active[pointer] ? 4'd0
                           : (cross_full ? {1'b0, left[pointer][2:0]} : {1'b0, need_symbols});
        ldpc_head[pointer] = cross_twice ? {1'b0, head_twice} : (cross_full ? {1'b0, head_full} : 4'd0);
        ldpc_middle[pointer] = cross_twice ? length_a[1:0] : 2'd0;
        ldpc_ends[pointer] = cross_twice ? (length_b == {12'd0, head_twice})
                           : (cross_full ? (next_length == {12'd0, head_full})
                                         : (left[pointer] == {12'd0, need_symbols}));
        ldpc_left_next[pointer] = left_full;
        ldpc_type_next[pointer] = (cross_full && !cross_twice) ? next_type : run_type[pointer];
      end else begin
        ldpc_cross[pointer] = cross_one;
        ldpc_tail[pointer] = {3'd0, pointer_active[pointer] && !cross_one};
        ldpc_head[pointer] = {3'd0, cross_one};
        ldpc_middle[pointer] = 2'd0;
        ldpc_ends[pointer] = cross_one ? (next_length == 15'd1) : (left[pointer] == 15'd1);
        ldpc_left_next[pointer] = left_one;
        ldpc_type_next[pointer] = cross_one ? next_type : run_type[pointer];
      end
    end

    assign ldpc_same[pointer] = next_type ? same_b : same_a;
    assign ldpc_offset[pointer] = (next_type || (full && cross_twice)) ? offset_b : 6'd0;
  end

  assign full = &pointer_ok;
  assign symbols = full ? need_symbols : 3'd1;

  logic [3:0] ldpc_take;

  always_comb begin
    case (qm)
      4'd2: ldpc_take = {symbols, 1'b0};
      4'd4: ldpc_take = {symbols[1:0], 2'b00};
      4'd6: ldpc_take = 4'd6;
      default: ldpc_take = 4'd8;
    endcase
  end

  // Take the rest of the current turbo column, then the head of the next. Only the column that Ncb cuts can
  // hold fewer bits than the rest of a beat, and the column queue always holds column 0 of v0 behind it, so
  // such a beat takes the cut column whole and wraps into column 0.
  logic       turbo_cross;
  logic [3:0] tail_count;
  logic [3:0] head_wanted;
  logic       short_column;
  logic       turbo_wrap;
  logic [3:0] head_count;
  logic [3:0] split;
  logic [3:0] wrap_count;
  logic [3:0] wrap_start;

  assign turbo_cross = (remaining[8:4] == 5'd0) && (remaining[3:0] < need);
  assign tail_count = turbo_cross ? remaining[3:0] : need;
  assign head_wanted = need - remaining[3:0];
  assign short_column = (column_count[8:4] == 5'd0) && (column_count[3:0] < head_wanted);
  assign turbo_wrap = turbo_cross && short_column;
  assign head_count = !turbo_cross ? 4'd0 : (short_column ? column_count[3:0] : head_wanted);
  assign split = remaining[3:0] + column_count[3:0];
  assign wrap_count = head_wanted - column_count[3:0];
  assign wrap_start = turbo_wrap ? split : 4'd8;

  // Count the stream bits of the tail and of the head. The v2 lead comes first, then v1 and v2 alternate.
  // Both outcomes of the column crossing are formed in parallel and chosen last.
  logic [3:0] need_lead;
  logic [3:0] rest_lead;
  logic [3:0] need_alternate;
  logic [3:0] rest_alternate;
  logic [3:0] tail_lead;
  logic [3:0] tail_alternate;
  logic [3:0] head_lead;
  logic [3:0] head_alternate;
  logic [3:0] tail_stream [3];
  logic [3:0] head_stream [3];

  assign need_lead = (need < {2'b00, v2_left}) ? need : {2'b00, v2_left};
  assign rest_lead = (remaining[3:0] < {2'b00, v2_left}) ? remaining[3:0] : {2'b00, v2_left};
  assign need_alternate = need - need_lead;
  assign rest_alternate = remaining[3:0] - rest_lead;
  assign tail_lead = turbo_cross ? rest_lead : need_lead;
  assign tail_alternate = turbo_cross ? rest_alternate : need_alternate;
  assign head_lead = (head_count < {2'b00, column_v2_only}) ? head_count : {2'b00, column_v2_only};
  assign head_alternate = head_count - head_lead;
  assign tail_stream[0] = current_interlaced ? 4'd0 : tail_count;
  assign tail_stream[1] = current_interlaced ? ((tail_alternate + {3'd0, !phase}) >> 1) : 4'd0;
  assign tail_stream[2] = current_interlaced ? tail_lead + ((tail_alternate + {3'd0, phase}) >> 1) : 4'd0;
  assign head_stream[0] = column_interlaced ? (turbo_wrap ? wrap_count : 4'd0) : head_count;
  assign head_stream[1] = column_interlaced ? ((head_alternate + 4'd1) >> 1) : 4'd0;
  assign head_stream[2] = column_interlaced ? head_lead + (head_alternate >> 1) : 4'd0;

  // Column state after the beat
  logic       after_interlaced;
  logic [8:0] after_remaining;
  logic [1:0] after_v2_left;
  logic       after_phase;
  logic [3:0] v2_taken;
  logic       alternate_odd;

  always_comb begin
    if (turbo_cross) begin
      v2_taken = head_lead;
      alternate_odd = head_count[0] ^ v2_taken[0];
      after_interlaced = column_interlaced;
      after_remaining = short_column ? 9'd0 : column_count - {5'd0, head_wanted};
      after_v2_left = column_v2_only - v2_taken[1:0];
      after_phase = alternate_odd;
    end else begin
      v2_taken = need_lead;
      alternate_odd = need[0] ^ v2_taken[0];
      after_interlaced = current_interlaced;
      after_remaining = remaining - {5'd0, need};
      after_v2_left = v2_left - v2_taken[1:0];
      after_phase = phase ^ alternate_odd;
    end
  end

  // Count what a wrapping beat leaves of column 0. It takes 1 to 7 bits there, so the upper count bits less
  // one are formed from the queue's register ahead, and only the low three bits and their borrow wait for
  // the beat.
  logic [5:0] second_upper_less;
  logic [3:0] second_low;
  logic [8:0] wrap_remaining;

  assign second_upper_less = column_second_count[8:3] - 6'd1;
  assign second_low = {1'b0, column_second_count[2:0]} - {1'b0, wrap_count[2:0]};
  assign wrap_remaining = second_low[3] ? {second_upper_less, second_low[2:0]}
                                         : {column_second_count[8:3], second_low[2:0]};

  // Leave a wrapping beat in column 0 of v0. The wrap is chosen last, after both column states are formed.
  logic       state_interlaced;
  logic [8:0] state_remaining;
  logic [1:0] state_v2_left;

  assign state_interlaced = after_interlaced && !turbo_wrap;
  assign state_remaining = turbo_wrap ? wrap_remaining : after_remaining;
  assign state_v2_left = turbo_wrap ? 2'd0 : after_v2_left;

  // A stream ends its run when none of its bits remain in the column. In a wrapping beat v1 and v2 end theirs
  // with the cut column, and v0 goes on in column 0, which holds at least 8 bits. Column 0 starts word 0, and
  // column 31 of v0 ends in word 7 or above from R = 11, so v0 enters column 0 in a word of its own.
  logic [8:0] after_alternate;
  logic [2:0] exhausted;
  logic [2:0] turbo_cross_stream;
  logic [2:0] turbo_ends;
  logic [2:0] turbo_same;

  assign after_alternate = after_remaining - {7'd0, after_v2_left};
  assign exhausted[0] = after_remaining == 9'd0;
  assign exhausted[1] = (after_alternate == 9'd0) || ((after_alternate == 9'd1) && after_phase);
  assign exhausted[2] = (after_v2_left == 2'd0) && ((after_alternate == 9'd0) || ((after_alternate == 9'd1) && !after_phase));

  logic [2:0]  wrap_stream;
  logic [17:0] turbo_offset;
  logic [20:0] turbo_last;

  assign wrap_stream = {2'b00, turbo_wrap};

  for (genvar stream = 0; stream < 3; stream++) begin : g_stream
    logic column_cross;
    logic column_ends;
    logic column_same;

    assign column_cross = turbo_cross && column_nonempty[stream];
    assign column_ends = (turbo_cross && !column_cross) || exhausted[stream];
    assign column_same = column_first[7 * stream +: 7] == last_word[stream];
    assign turbo_cross_stream[stream] = column_cross || wrap_stream[stream];
    assign turbo_ends[stream] = column_ends && !wrap_stream[stream];
    assign turbo_same[stream] = column_same && !wrap_stream[stream];
    assign turbo_offset[6 * stream +: 6] = wrap_stream[stream] ? column_second_offset : column_offset[6 * stream +: 6];
    assign turbo_last[7 * stream +: 7] = wrap_stream[stream] ? column_second_last : column_last[7 * stream +: 7];
  end

  // Beat bookkeeping
  logic [3:0] take;
  logic       last_beat;
  logic [3:0] beat_width;
  logic [3:0] next_length;
  logic [3:0] first_length;

  assign take = lte ? need : ldpc_take;
  assign complete = lte || (symbols == need_symbols);
  assign last_beat = rest == 18'd0;
  assign advance = active && desc_free && (!lte || !turbo_cross || column_valid);
  assign beat_width = beat6 ? 4'd6 : 4'd8;
  assign next_length = (rest < {14'd0, beat_width}) ? rest[3:0] : beat_width;
  assign first_length = (context_qm == 4'd6) ? ((context_e < 18'd6) ? context_e[3:0] : 4'd6)
                                             : ((context_e < 18'd8) ? context_e[3:0] : 4'd8);
  assign context_take = context_valid && (!active || (advance && complete && last_beat));
  assign column_pop = advance && lte && turbo_cross;
  assign column_pop_both = advance && lte && turbo_wrap;
  assign plan_bank = bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      bank <= 1'b0;
      lte <= 1'b0;
      qm <= 4'd2;
      beat6 <= 1'b0;
      tag <= 6'd0;
      rest <= 18'd0;
      need <= 4'd0;
      need_symbols <= 3'd0;
      have <= 3'd0;
      beat_length <= 4'd0;
      block_start <= 1'b0;
      beat_first <= 1'b0;
    end else if (context_take) begin
      active <= 1'b1;
      bank <= context_bank;
      lte <= context_lte;
      qm <= context_qm;
      beat6 <= context_qm == 4'd6;
      tag <= context_tag;
      rest <= context_e - {14'd0, first_length};
      need <= first_length;
      need_symbols <= symbols_of(first_length[3:1], context_qm);
      have <= 3'd0;
      beat_length <= first_length;
      block_start <= 1'b1;
      beat_first <= 1'b1;
    end else if (advance) begin
      block_start <= 1'b0;
      if (!complete) begin
        have <= have + take[2:0];
        need <= need - take;
        need_symbols <= need_symbols - symbols;
      end else if (last_beat) begin
        active <= 1'b0;
      end else begin
        have <= 3'd0;
        need <= next_length;
        need_symbols <= symbols_of(next_length[3:1], qm);
        beat_length <= next_length;
        rest <= rest - {14'd0, next_length};
        beat_first <= 1'b0;
      end
    end
  end

  // LDPC pointer registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int pointer = 0; pointer < 8; pointer++) begin
        left[pointer] <= 15'd0;
      end
      run_type <= 8'd0;
      pointer_active <= 8'd0;
      length_long <= 2'd0;
      has_filler <= 1'b0;
      length_a <= 15'd0;
      length_b <= 15'd0;
      offset_b <= 6'd0;
      same_a <= 1'b0;
      same_b <= 1'b0;
      middle_fits <= 1'b0;
      for (int step = 0; step < 4; step++) begin
        length_a_less[step] <= 15'd0;
        length_b_less[step] <= 15'd0;
      end
    end else if (context_take) begin
      for (int pointer = 0; pointer < 8; pointer++) begin
        left[pointer] <= context_left[15 * pointer +: 15];
      end
      run_type <= context_type;
      for (int pointer = 0; pointer < 8; pointer++) begin
        pointer_active[pointer] <= !context_lte && (4'(pointer) < context_qm);
      end
      length_long <= {context_length_b[14:2] != 13'd0, context_length_a[14:2] != 13'd0};
      has_filler <= context_has_filler;
      length_a <= context_length_a;
      length_b <= context_length_b;
      offset_b <= context_offset_b;
      same_a <= context_same_a;
      same_b <= context_same_b;
      middle_fits <= context_middle_fits;
      for (int step = 0; step < 4; step++) begin
        length_a_less[step] <= context_length_a - 15'(step + 1);
        length_b_less[step] <= context_length_b - 15'(step + 1);
      end
    end else if (advance && !lte) begin
      for (int pointer = 0; pointer < 8; pointer++) begin
        left[pointer] <= ldpc_left_next[pointer];
      end
      run_type <= ldpc_type_next;
    end
  end

  // Turbo column registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_interlaced <= 1'b0;
      remaining <= 9'd0;
      v2_left <= 2'd0;
      phase <= 1'b0;
      fresh <= 3'b111;
      for (int stream = 0; stream < 3; stream++) begin
        last_word[stream] <= 7'd0;
      end
    end else if (context_take) begin
      current_interlaced <= 1'b0;
      remaining <= 9'd0;
      v2_left <= 2'd0;
      phase <= 1'b0;
      fresh <= 3'b111;
    end else if (advance && lte) begin
      current_interlaced <= state_interlaced;
      remaining <= state_remaining;
      v2_left <= state_v2_left;
      phase <= after_phase;
      for (int stream = 0; stream < 3; stream++) begin
        if (turbo_cross_stream[stream]) begin
          fresh[stream] <= 1'b0;
          last_word[stream] <= turbo_last[7 * stream +: 7];
        end
      end
    end
  end

  // Pack the description of this beat
  localparam int DESC = 203;

  logic [DESC-1:0] described;
  logic [31:0]     next_tail;
  logic [7:0]      next_cross;
  logic [31:0]     next_head;
  logic [7:0]      next_ends;
  logic [7:0]      next_fresh;
  logic [7:0]      next_same;
  logic [47:0]     next_offset;
  logic [15:0]     next_middle;

  always_comb begin
    for (int cache = 0; cache < 8; cache++) begin
      if (!lte) begin
        next_tail[4 * cache +: 4] = ldpc_tail[cache];
        next_cross[cache] = ldpc_cross[cache];
        next_head[4 * cache +: 4] = ldpc_head[cache];
        next_ends[cache] = ldpc_ends[cache];
        next_fresh[cache] = 1'b0;
        next_same[cache] = ldpc_same[cache];
        next_offset[6 * cache +: 6] = ldpc_offset[cache];
        next_middle[2 * cache +: 2] = ldpc_middle[cache];
      end else if (cache < 3) begin
        next_tail[4 * cache +: 4] = tail_stream[cache];
        next_cross[cache] = turbo_cross_stream[cache];
        next_head[4 * cache +: 4] = head_stream[cache];
        next_ends[cache] = turbo_ends[cache];
        next_fresh[cache] = fresh[cache];
        next_same[cache] = turbo_same[cache];
        next_offset[6 * cache +: 6] = turbo_offset[6 * cache +: 6];
        next_middle[2 * cache +: 2] = 2'd0;
      end else begin
        next_tail[4 * cache +: 4] = 4'd0;
        next_cross[cache] = 1'b0;
        next_head[4 * cache +: 4] = 4'd0;
        next_ends[cache] = 1'b0;
        next_fresh[cache] = 1'b0;
        next_same[cache] = 1'b0;
        next_offset[6 * cache +: 6] = 6'd0;
        next_middle[2 * cache +: 2] = 2'd0;
      end
    end
  end

  assign described = {bank, block_start, complete, beat_first, last_beat, beat_length, tag,
                      lte, qm, have, take, tail_count, wrap_start, current_interlaced, v2_left, phase,
                      column_interlaced,
                      column_v2_only,
                      next_tail, next_cross, next_head, next_ends, next_fresh, next_same, next_offset,
                      next_middle, same_b};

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

  // v1 and v2 give at most five bits a beat while F <= 63 keeps the v2 lead of a column at two bits or fewer
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3))
                   !(advance && lte) || ((tail_stream[1] + head_stream[1] <= 4'd5) && (tail_stream[2] + head_stream[2] <= 4'd5)))
    else $error("selector turbo beat takes more than five bits of v1 or v2");

  // A wrapping beat finds column 0 of v0 behind the cut column in the queue
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3))
                   !(advance && lte && turbo_wrap) || column_second_valid)
    else $error("selector beat reaches the cut column without column 0 of v0 behind it");

  // A wrapping beat finds v0 new to the block or in a word other than word 0
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3))
                   !(advance && lte && turbo_wrap && !fresh[0]) || (last_word[0] != 7'd0))
    else $error("selector wrapping beat enters column 0 of v0 in the word that v0 left");

  // Two-entry queue to the word trackers
  logic [DESC-1:0] queue_head;
  logic [DESC-1:0] queue_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= 2'd0;
    end else begin
      queued <= queued + {1'b0, advance} - {1'b0, desc_advance};
    end
  end

  always_ff @(posedge clk) begin
    if (desc_advance) begin
      queue_head <= (queued == 2'd2) ? queue_next : described;
    end else if (queued == 2'd0) begin
      queue_head <= described;
    end
    if (advance && !desc_advance && (queued == 2'd1)) begin
      queue_next <= described;
    end
  end

  assign desc_valid = queued != 2'd0;
  assign idle = !active && (queued == 2'd0);
  assign {desc_bank, desc_start, desc_complete, desc_first, desc_last, desc_bits, desc_tag,
          desc_lte, desc_qm, desc_have, desc_take, desc_tail_count, desc_wrap_start, desc_tail_interlaced,
          desc_tail_v2_lead,
          desc_tail_phase, desc_head_interlaced, desc_head_v2_lead,
          desc_tail, desc_cross, desc_head, desc_ends, desc_fresh, desc_same, desc_offset,
          desc_middle, desc_head_same} = queue_head;

  // Stop the fetchers of a block when its last beat leaves the queue. Planning the last beat is too early,
  // because a block of one or two beats is planned before the fetchers have read every start word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
      finish_bank <= 1'b0;
    end else begin
      finish <= desc_advance && desc_complete && desc_last;
      finish_bank <= desc_bank;
    end
  end

  logic unused;

  assign unused = ^v2_taken[3:2];

endmodule
