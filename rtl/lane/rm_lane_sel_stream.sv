// Word tracking of one pointer cache

module rm_lane_sel_stream #(
  parameter int BITS = 8,
  // Words that each bank of the cache holds, 3 or 4
  parameter int SLOTS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        present,
  input  logic        advance,

  // Consumption of this beat
  input  logic        block_start,
  input  logic [11:0] init_offsets,
  input  logic [3:0]  tail,
  input  logic        crossing,
  input  logic [3:0]  head_bits,
  input  logic        ends,
  input  logic        fresh,
  input  logic        same_word,
  input  logic [5:0]  run_offset,
  input  logic [1:0]  middle_bits,
  input  logic        head_same,

  // Queues of both banks, and the bank being read
  input  logic        bank,
  input  logic [3:0]  queue_heads,
  input  logic [7:0]  queue_ready,
  input  logic [1:0]  resident,
  input  logic [3:0]  period,
  output logic        ready,
  output logic [2:0]  release_count,

  // Registered bit selects
  output logic [15:0] extract_slot,
  output logic [47:0] extract_offset
);

  // Hold the offset of the next bit in the head word. The value 64 marks a run that ended on the last bit
  // of its word, whose word must stay in the queue until the next run starts.
  logic [6:0] offset;

  // Step round a resident pass or the queue's ring of one to four slots, where a period of 0 stands for four
  function automatic logic [1:0] wrap(input logic [1:0] base, input logic [2:0] step, input logic [1:0] limit);
    logic [3:0] sum;
    sum = {2'b00, base} + {1'b0, step};
    case (limit)
      2'd0:    return sum[1:0];
      2'd1:    return 2'd0;
      2'd2:    return {1'b0, sum[0]};
      default: begin
        for (int turn = 0; turn < 3; turn++) begin
          if (sum >= 4'd3) begin
            sum = sum - 4'd3;
          end
        end
        return sum[1:0];
      end
    endcase
  endfunction

  logic       in_resident;
  logic [1:0] in_period;

  assign in_resident = bank ? resident[1] : resident[0];
  assign in_period = bank ? period[3:2] : period[1:0];

  // Tail of the current run, then the head of the next run
  logic [6:0] base;
  logic [5:0] init_offset;
  logic [7:0] tail_end;
  logic [7:0] head_end;
  logic       tail_spills;
  logic       head_spills;
  logic [1:0] run_entry;

  assign init_offset = bank ? init_offsets[11:6] : init_offsets[5:0];
  assign base = block_start ? {1'b0, init_offset} : offset;
  assign tail_end = {1'b0, base} + {4'd0, tail};
  assign head_end = {2'b00, run_offset} + {4'd0, head_bits};
  assign head_spills = head_end >= 8'd65;

  // Form the tail carry for every possible base and choose afterwards, since it decides readiness
  logic [2:0] spill_candidates;

  assign spill_candidates[0] = ({1'b0, offset} + {4'd0, tail}) >= 8'd65;
  assign spill_candidates[1] = ({2'b00, init_offsets[5:0]} + {4'd0, tail}) >= 8'd65;
  assign spill_candidates[2] = ({2'b00, init_offsets[11:6]} + {4'd0, tail}) >= 8'd65;
  assign tail_spills = !block_start ? spill_candidates[0] : (bank ? spill_candidates[2] : spill_candidates[1]);
  assign run_entry = fresh ? 2'd0 : ({1'b0, (tail != 4'd0) && tail_spills} + {1'b0, !same_word});

  // Take a whole short run between the tail and the head where the planner gives one. That middle run starts
  // at bit 0 of its word and ends inside it.
  logic [1:0] middle;
  logic       has_middle;
  logic [2:0] head_entry;

  assign middle = (BITS > 1) ? middle_bits : 2'd0;
  assign has_middle = middle != 2'd0;
  assign head_entry = {1'b0, run_entry} + {2'b00, has_middle && !head_same};

  // Advance the head word past the consumed bits
  logic       step_tail;
  logic       step_head;
  logic [2:0] new_entry;
  logic [6:0] new_offset;

  assign step_tail = (tail_end > 8'd64) || ((tail_end == 8'd64) && !ends);
  assign step_head = (head_end > 8'd64) || ((head_end == 8'd64) && !ends);

  always_comb begin
    if (crossing) begin
      new_entry = head_entry + {2'b00, step_head};
      new_offset = step_head ? 7'(head_end - 8'd64) : head_end[6:0];
    end else if (tail != 4'd0) begin
      new_entry = {2'b00, step_tail};
      new_offset = step_tail ? 7'(tail_end - 8'd64) : tail_end[6:0];
    end else begin
      new_entry = 3'd0;
      new_offset = base;
    end
  end

  assign release_count = in_resident ? {1'b0, wrap(2'd0, new_entry, in_period)} : new_entry;

  // Find how many queue entries this beat reads, written as flags to keep readiness shallow
  logic       has_tail;
  logic       has_head;
  logic       tail_carry;
  logic       entry_after;
  logic       entry_two;
  logic       middle_step;
  logic       head_after;
  logic       head_two;
  logic       head_three;
  logic       need1;
  logic       need2;
  logic       need3;
  logic       need4;
  logic       need5;
  logic [3:0] logical_ready;

  assign has_tail = tail != 4'd0;
  assign has_head = crossing && (head_bits != 4'd0);
  assign tail_carry = has_tail && tail_spills;
  assign entry_after = !fresh && (tail_carry || !same_word);
  assign entry_two = !fresh && tail_carry && !same_word;

  // Move the head one entry further when a middle run ends in another word
  assign middle_step = has_middle && !head_same;
  assign head_after = entry_after || middle_step;
  assign head_two = entry_two || (middle_step && entry_after);
  assign head_three = middle_step && entry_two;
  assign need1 = has_tail || has_head;
  assign need2 = tail_carry || (has_head && (head_after || head_spills));
  assign need3 = has_head && (head_two || (head_after && head_spills));
  assign need4 = has_head && (head_three || (head_two && head_spills));
  assign need5 = has_head && head_three && head_spills;

  // Rotate both banks' presence to queue order before choosing the bank, to keep the bank off the front
  logic [1:0] queue_head;
  logic [3:0] rotated [2];

  assign queue_head = bank ? queue_heads[3:2] : queue_heads[1:0];

  logic [1:0] filled;

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [1:0] side_head;
    logic [1:0] side_period;
    logic [3:0] side_ready;

    assign side_head = queue_heads[2 * side +: 2];
    assign side_period = period[2 * side +: 2];
    assign side_ready = queue_ready[4 * side +: 4];

    for (genvar entry = 0; entry < 4; entry++) begin : g_ready
      logic [1:0] slot;

      assign slot = wrap(side_head, 3'(entry), side_period);
      assign rotated[side][entry] = side_ready[slot];
    end

    // Flag a resident pass whose slots all hold their words
    assign filled[side] = side_ready[0] && ((side_period == 2'd1) || side_ready[1])
                       && ((side_period == 2'd1) || (side_period == 2'd2) || side_ready[2])
                       && ((side_period != 2'd0) || side_ready[3]);
  end

  assign logical_ready = bank ? rotated[1] : rotated[0];

  // Let a beat that needs more entries than the slots of a resident pass wait until the whole pass is in
  logic queue_ready_entries;
  logic beyond;

  assign beyond = (SLOTS == 3) ? need4 : need5;

  assign queue_ready_entries = (!need1 || logical_ready[0]) && (!need2 || logical_ready[1])
                            && (!need3 || logical_ready[2]) && (!need4 || logical_ready[3]);
  assign ready = in_resident ? ((bank ? filled[1] : filled[0]) || (!beyond && queue_ready_entries))
                             : (!beyond && queue_ready_entries);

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

  // Outside a resident pass a beat never needs more words than the cache holds. The planner gives a middle
  // run only to caches of four words, and only where the tail or the head of the beat stays in one word.
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3))
                   !present || in_resident || !beyond)
    else $error("selector beat needs a word beyond those cached");

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= 7'd0;
    end else if (advance) begin
      offset <= new_offset;
    end
  end

  // Map every queue entry to its slot ahead of the bits, to keep the pass length off the bit selects
  logic [1:0] entry_slot [8];

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    assign entry_slot[entry] = wrap(queue_head, 3'(entry), in_period);
  end

  // Locate each stream bit of this cycle
  for (genvar stream_bit = 0; stream_bit < 8; stream_bit++) begin : g_bit
    if (stream_bit < BITS) begin : g_locate
      logic [7:0] tail_bit;
      logic [3:0] middle_index;
      logic [3:0] head_index;
      logic [6:0] head_bit;
      logic [2:0] entry;
      logic [5:0] bit_offset;

      assign tail_bit = {1'b0, base} + 8'(stream_bit);
      assign middle_index = 4'(stream_bit) - tail;
      assign head_index = middle_index - {2'b00, middle};
      assign head_bit = {1'b0, run_offset} + {3'd0, head_index};

      always_comb begin
        if (4'(stream_bit) < tail) begin
          entry = {2'b00, tail_bit >= 8'd64};
          bit_offset = tail_bit[5:0];
        end else if (has_middle && (middle_index < {2'b00, middle_bits})) begin
          entry = {1'b0, run_entry};
          bit_offset = 6'(middle_index);
        end else begin
          entry = head_entry + {2'b00, head_bit >= 7'd64};
          bit_offset = head_bit[5:0];
        end
      end

      always_ff @(posedge clk) begin
        if (advance) begin
          extract_slot[2 * stream_bit +: 2] <= entry_slot[entry];
          extract_offset[6 * stream_bit +: 6] <= bit_offset;
        end
      end
    end else begin : g_none
      assign extract_slot[2 * stream_bit +: 2] = 2'd0;
      assign extract_offset[6 * stream_bit +: 6] = 6'd0;
    end
  end

endmodule
