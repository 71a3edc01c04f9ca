// Word packer and complete-word queue

module rm_out_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [7:0]  beat_data,
  input  logic [3:0]  beat_bits,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [5:0]  beat_tag,
  input  logic        beat6,
  output logic        beat_take,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [6:0]  word_bits,
  output logic        word_first,
  output logic        word_last,
  output logic [5:0]  word_tag,
  input  logic        word_take
);

  // One entry is assembled while up to two complete words wait for the port
  localparam int ENTRIES = 3;
  localparam int WIDTH = 79;

  logic [ENTRIES-1:0] tail;
  logic [ENTRIES-1:0] head;
  logic [ENTRIES-1:0] complete;
  logic [ENTRIES-1:0] head_next;
  logic [ENTRIES-1:0] complete_next;
  logic [ENTRIES-1:0] entry_clock;
  logic [WIDTH-1:0]   entry [ENTRIES];
  logic [2:0]         beat_index;
  logic               first_word;
  logic [6:0]         running_bits;
  logic [5:0]         block_tag;
  logic [63:0]        tail_data;
  logic [WIDTH-1:0]   head_entry;
  logic [63:0]        packed_data;
  logic [6:0]         bits_next;
  logic               word_first_next;
  logic [5:0]         tag_next;
  logic               close;

  // Accept a beat while the tail entry is not waiting for the port
  assign beat_take = beat_valid && ((complete & tail) == '0);

  // Close the first word of a block after two beats and later words after eight
  assign word_first_next = beat_first || first_word;
  assign close = beat_last || (beat_index == 3'd7) || (word_first_next && beat_index == 3'd1);
  assign bits_next = (beat_index == 3'd0) ? 7'(beat_bits) : running_bits + 7'(beat_bits);
  assign tag_next = beat_first ? beat_tag : block_tag;

  // Select the tail and head entries by their one-hot pointers
  always_comb begin
    tail_data = '0;
    head_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      tail_data = tail_data | (entry[e][63:0] & {64{tail[e]}});
      head_entry = head_entry | (entry[e] & {WIDTH{head[e]}});
    end
  end

  // Place the beat at its position in the tail word
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      if (!beat6 && beat_index == 3'(j / 8)) begin
        packed_data[j] = beat_data[j % 8];
      end else if (beat6 && j < 48 && beat_index == 3'(j / 6)) begin
        packed_data[j] = beat_data[j % 6];
      end else if (beat_index == 3'd0) begin
        packed_data[j] = 1'b0;
      end else begin
        packed_data[j] = tail_data[j];
      end
    end
  end

  // Write the tail entry behind its own clock gate
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    rm_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_take && tail[e]),
      .test_enable (scan_en),
      .reset_active(!rst_n),
      .gclk        (entry_clock[e])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clock[e]) begin
      stored <= {tag_next, beat_last, word_first_next, bits_next, packed_data};
    end

    assign entry[e] = stored;
  end

  // Retire the head word when the port takes it, and mark a closed word complete
  always_comb begin
    head_next = head;
    if (word_take) begin
      head_next = {head[ENTRIES-2:0], head[ENTRIES-1]};
    end
    for (int e = 0; e < ENTRIES; e++) begin
      complete_next[e] = complete[e];
      if (beat_take && close && tail[e]) begin
        complete_next[e] = 1'b1;
      end else if (word_take && head[e]) begin
        complete_next[e] = 1'b0;
      end
    end
  end

  // Advance the word state and register the offer of the head word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= ENTRIES'(1);
      head <= ENTRIES'(1);
      complete <= '0;
      word_valid <= 1'b0;
      beat_index <= '0;
      first_word <= 1'b0;
      running_bits <= '0;
      block_tag <= '0;
    end else begin
      if (beat_take) begin
        beat_index <= close ? 3'd0 : beat_index + 3'd1;
        first_word <= word_first_next && !close;
        running_bits <= bits_next;
        block_tag <= tag_next;
      end
      if (beat_take && close) begin
        tail <= {tail[ENTRIES-2:0], tail[ENTRIES-1]};
      end
      head <= head_next;
      complete <= complete_next;
      word_valid <= (complete_next & head_next) != '0;
    end
  end

  // Offer the oldest complete word
  assign {word_tag, word_last, word_first, word_bits, word_data} = head_entry;

endmodule
