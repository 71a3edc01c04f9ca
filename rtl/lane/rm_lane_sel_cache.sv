// Pointer cache with two banks of three words

module rm_lane_sel_cache #(
  // Stream bits that this cache can supply in one cycle
  parameter int BITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Bank fill
  input  logic [1:0]   clear,
  input  logic [1:0]   grant,
  input  logic [3:0]   grant_macro,
  input  logic [511:0] rd_data,
  output logic [3:0]   allocated,

  // Queue state and release
  input  logic [1:0]   resident,
  input  logic [3:0]   period,
  output logic [3:0]   head,
  output logic [5:0]   ready,
  input  logic         release_valid,
  input  logic         release_bank,
  input  logic [1:0]   release_count,

  // Bit extraction
  input  logic         extract_bank,
  input  logic [15:0]  extract_slot,
  input  logic [47:0]  extract_offset,
  output logic [7:0]   extract_bit
);

  logic [1:0] queue_head [2];
  logic [1:0] queue_count [2];
  logic [2:0] present [2];
  logic       tag1_valid [2];
  logic [1:0] tag1_macro [2];
  logic [1:0] tag1_slot [2];
  logic       tag2_valid [2];
  logic [1:0] tag2_macro [2];
  logic [1:0] tag2_slot [2];
  logic [2:0] filling [2];
  logic [63:0] bus [2];
  logic [191:0] bank_data [2];

  // Add two values modulo 3
  function automatic logic [1:0] modulo3(input logic [1:0] base, input logic [1:0] step);
    logic [2:0] sum;
    sum = {1'b0, base} + {1'b0, step};
    if (sum >= 3'd6) begin
      return 2'(sum - 3'd6);
    end else if (sum >= 3'd3) begin
      return 2'(sum - 3'd3);
    end
    return sum[1:0];
  endfunction

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [1:0] tail;
    logic [1:0] pops;
    logic [2:0] released;

    logic [1:0] limit;
    logic [2:0] moved;
    logic [1:0] resident_head;

    assign pops = (release_valid && (release_bank == 1'(bank))) ? release_count : 2'd0;

    // Keep every word of a resident pass and turn the queue head round it. The word tracker gives the count
    // already reduced modulo the period, and the slots fill in fetch order.
    assign limit = period[2 * bank +: 2];
    assign moved = {1'b0, queue_head[bank]} + {1'b0, pops};
    assign resident_head = (moved >= {1'b0, limit}) ? 2'(moved - {1'b0, limit}) : moved[1:0];
    assign tail = resident[bank] ? queue_count[bank] : modulo3(queue_head[bank], queue_count[bank]);

    // Mark the slots that this release frees and the slot that the bus fills
    always_comb begin
      for (int slot = 0; slot < 3; slot++) begin
        released[slot] = 1'b0;
        for (int step = 0; step < 3; step++) begin
          if (!resident[bank] && (2'(step) < pops) && (modulo3(queue_head[bank], 2'(step)) == 2'(slot))) begin
            released[slot] = 1'b1;
          end
        end
      end
    end

    for (genvar slot = 0; slot < 3; slot++) begin : g_filling
      assign filling[bank][slot] = tag2_valid[bank] && (tag2_slot[bank] == 2'(slot));
    end

    // Queue pointers, slot presence and the two-cycle fill tags
    always_ff @(posedge clk) begin
      if (!rst_n || clear[bank]) begin
        queue_head[bank] <= 2'd0;
        queue_count[bank] <= 2'd0;
        present[bank] <= 3'b000;
        tag1_valid[bank] <= 1'b0;
        tag2_valid[bank] <= 1'b0;
      end else begin
        if (resident[bank]) begin
          queue_head[bank] <= resident_head;
          queue_count[bank] <= queue_count[bank] + {1'b0, grant[bank]};
        end else begin
          queue_head[bank] <= modulo3(queue_head[bank], pops);
          queue_count[bank] <= queue_count[bank] + {1'b0, grant[bank]} - pops;
        end
        present[bank] <= (present[bank] | filling[bank]) & ~released;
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
    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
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

    assign allocated[2 * bank +: 2] = queue_count[bank];
    assign head[2 * bank +: 2] = queue_head[bank];
    assign ready[3 * bank +: 3] = present[bank] | filling[bank];
  end

  // Extract the stream bits of this cycle from the bank being read
  logic [191:0] window;

  assign window = extract_bank ? bank_data[1] : bank_data[0];

  for (genvar stream_bit = 0; stream_bit < 8; stream_bit++) begin : g_bit
    if (stream_bit < BITS) begin : g_extract
      logic [1:0]  slot;
      logic [63:0] word;

      // Select the word first, then the bit, which maps to fewer cells than one wide select
      assign slot = extract_slot[2 * stream_bit +: 2];
      assign word = (slot == 2'd0) ? window[63:0] : ((slot == 2'd1) ? window[127:64] : window[191:128]);
      assign extract_bit[stream_bit] = word[extract_offset[6 * stream_bit +: 6]];
    end else begin : g_none
      assign extract_bit[stream_bit] = 1'b0;

      logic unused;

      assign unused = ^{extract_slot[2 * stream_bit +: 2], extract_offset[6 * stream_bit +: 6]};
    end
  end

endmodule
