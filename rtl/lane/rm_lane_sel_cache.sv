// Pointer cache with two banks of queued words

module rm_lane_sel_cache #(
  // Stream bits that this cache can supply in one cycle
  parameter int BITS = 8,
  // Words that each bank holds, 3 or 4
  parameter int SLOTS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Bank fill
  input  logic [1:0]   clear,
  input  logic [1:0]   grant,
  input  logic [3:0]   grant_macro,
  input  logic [511:0] rd_data,
  output logic [5:0]   allocated,

  // Queue state and release. The period of a bank is the length of its resident pass, or its slot count
  // outside one, where 0 stands for four.
  input  logic [1:0]   resident,
  input  logic [3:0]   period,
  output logic [3:0]   head,
  output logic [7:0]   ready,
  input  logic         release_valid,
  input  logic         release_bank,
  input  logic [2:0]   release_count,

  // Bit extraction
  input  logic         extract_bank,
  input  logic [15:0]  extract_slot,
  input  logic [47:0]  extract_offset,
  output logic [7:0]   extract_bit
);

  logic [1:0] queue_head [2];
  logic [2:0] queue_count [2];
  logic [SLOTS-1:0] present [2];
  logic       tag1_valid [2];
  logic [1:0] tag1_macro [2];
  logic [1:0] tag1_slot [2];
  logic       tag2_valid [2];
  logic [1:0] tag2_macro [2];
  logic [1:0] tag2_slot [2];
  logic [SLOTS-1:0] filling [2];
  logic [63:0] bus [2];
  logic [64*SLOTS-1:0] bank_data [2];

  // Step round a ring of one to four slots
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

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [1:0] tail;
    logic       releasing;
    logic [SLOTS-1:0] freed;

    logic [1:0] limit;
    logic [1:0] released_head;

    // Release the entries that the beat used up
    assign releasing = release_valid && (release_bank == 1'(bank));

    // Keep every word of a resident pass and turn the queue head round it. The word tracker gives the count
    // already reduced modulo the period, and the slots fill in fetch order.
    assign limit = period[2 * bank +: 2];
    assign released_head = wrap(queue_head[bank], release_count, limit);
    assign tail = resident[bank] ? queue_count[bank][1:0] : wrap(queue_head[bank], queue_count[bank], limit);

    // Mark the slots that a release would free and the slot that the bus fills
    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        freed[slot] = 1'b0;
        for (int step = 0; step < SLOTS; step++) begin
          if (!resident[bank] && (3'(step) < release_count) && (wrap(queue_head[bank], 3'(step), limit) == 2'(slot))) begin
            freed[slot] = 1'b1;
          end
        end
      end
    end

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_filling
      assign filling[bank][slot] = tag2_valid[bank] && (tag2_slot[bank] == 2'(slot));
    end

    // Queue pointers, slot presence and the two-cycle fill tags
    always_ff @(posedge clk) begin
      if (!rst_n || clear[bank]) begin
        queue_head[bank] <= 2'd0;
        queue_count[bank] <= 3'd0;
        present[bank] <= '0;
        tag1_valid[bank] <= 1'b0;
        tag2_valid[bank] <= 1'b0;
      end else begin
        queue_head[bank] <= releasing ? released_head : queue_head[bank];
        queue_count[bank] <= queue_count[bank] + {2'b00, grant[bank]} - ((releasing && !resident[bank]) ? release_count : 3'd0);
        present[bank] <= (present[bank] | filling[bank]) & ~(freed & {SLOTS{releasing}});
        tag1_valid[bank] <= grant[bank];
        tag2_valid[bank] <= tag1_valid[bank];
      end
    end

    always_ff @(posedge clk) begin
      tag1_macro[bank] <= grant_macro[2 * bank +: 2];
      tag1_slot[bank] <= tail;
      tag2_macro[bank] <= tag1_macro[bank];
      tag2_slot[bank] <= tag1_slot[bank];
    end

    // Select the read bus of the granted macro in this bank's set
    assign bus[bank] = rd_data[64 * (4 * bank + 32'(tag2_macro[bank])) +: 64];

    // Capture each slot behind its own clock gate
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic        slot_clk;
      logic [63:0] slot_data;

      rm_clock_gate u_gate (
        .clk         (clk),
        .enable      (filling[bank][slot]),
        .test_enable (scan_en),
        .reset_active(!rst_n),
        .gclk        (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_data <= bus[bank];
      end

      assign bank_data[bank][64 * slot +: 64] = slot_data;
    end

    assign allocated[3 * bank +: 3] = queue_count[bank];
    assign head[2 * bank +: 2] = queue_head[bank];
    assign ready[4 * bank +: 4] = 4'(present[bank] | filling[bank]);
  end

  // Extract the stream bits of this cycle from the bank being read
  logic [64*SLOTS-1:0] window;

  assign window = extract_bank ? bank_data[1] : bank_data[0];

  for (genvar stream_bit = 0; stream_bit < 8; stream_bit++) begin : g_bit
    if (stream_bit < BITS) begin : g_extract
      logic [1:0]  slot;
      logic [63:0] word;

      // Select the word first, then the bit, which maps to fewer cells than one wide select
      assign slot = extract_slot[2 * stream_bit +: 2];
      if (SLOTS == 3) begin : g_three
        assign word = (slot == 2'd0) ? window[63:0] : ((slot == 2'd1) ? window[127:64] : window[191:128]);
      end else begin : g_four
        assign word = window[64 * slot +: 64];
      end
      assign extract_bit[stream_bit] = word[extract_offset[6 * stream_bit +: 6]];
    end else begin : g_none
      assign extract_bit[stream_bit] = 1'b0;

      logic unused;

      assign unused = ^{extract_slot[2 * stream_bit +: 2], extract_offset[6 * stream_bit +: 6]};
    end
  end

endmodule
