// Packed short turbo block reader

module rm_lane_sel_packed (
  input  logic         clk,
  input  logic         rst_n,

  // Block start
  input  logic         take,
  input  logic         take_bank,
  input  logic         take_beat6,
  input  logic [17:0]  take_e,
  input  logic [5:0]   take_tag,
  input  logic [9:0]   take_split,
  input  logic [9:0]   take_length,
  input  logic [9:0]   take_start,
  input  logic [6:0]   take_head,
  output logic         busy,
  output logic         closing,

  // One beat a cycle while the emit credit lasts
  input  logic         credit_ready,
  output logic         issue,

  // Reads of the block's set
  output logic         read_bank,
  output logic [3:0]   read_enable,
  output logic [27:0]  read_address,
  input  logic [511:0] rd_data,

  // Beat to the emit register
  output logic         beat_valid,
  output logic [7:0]   beat_data,
  output logic [3:0]   beat_bits,
  output logic         beat_first,
  output logic         beat_last,
  output logic [5:0]   beat_tag,
  output logic         beat_bank
);

  // Block state
  logic        active;
  logic        bank;
  logic        beat6;
  logic [5:0]  tag;
  logic [17:0] rest;
  logic        first;
  logic [9:0]  split;
  logic [9:0]  length;
  logic [7:0]  head;
  logic [9:0]  position;

  logic [3:0]  width;
  logic [3:0]  bits;
  logic        last;

  assign width = beat6 ? 4'd6 : 4'd8;
  assign last = rest <= {14'd0, width};
  assign bits = last ? rest[3:0] : width;
  assign issue = active && credit_ready;
  assign closing = issue && last;
  assign busy = active;

  // Step the position by the beat width, modulo the stream length, which is at least 5
  logic [10:0] step;
  logic [10:0] step_once;
  logic [10:0] step_twice;
  logic [9:0]  next_position;

  assign step = {1'b0, position} + {7'd0, width};
  assign step_once = step - {1'b0, length};
  assign step_twice = step_once - {1'b0, length};
  assign next_position = !step_once[10] ? (!step_twice[10] ? step_twice[9:0] : step_once[9:0]) : step[9:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      bank <= 1'b0;
      first <= 1'b0;
    end else if (take) begin
      active <= 1'b1;
      bank <= take_bank;
      first <= 1'b1;
    end else if (issue) begin
      first <= 1'b0;
      if (last) begin
        active <= 1'b0;
      end
    end
  end

  // Load the block. It starts at stream bit 0 where every position from k0 to Ncb - 1 is null.
  always_ff @(posedge clk) begin
    if (take) begin
      beat6 <= take_beat6;
      tag <= take_tag;
      rest <= take_e;
      split <= take_split;
      length <= take_length;
      head <= {1'b0, take_head};
      position <= (take_start == take_length) ? 10'd0 : take_start;
    end else if (issue) begin
      rest <= rest - {14'd0, width};
      position <= next_position;
    end
  end

  // Read the word pair of v0 at the position and the interlaced pair at its offset past v0, or the first
  // interlaced pair while the position is still in v0
  logic [10:0] past_split;
  logic [3:0]  word_a;
  logic [3:0]  word_b;

  assign past_split = {1'b0, position} - {1'b0, split};
  assign word_a = position[9:6];
  assign word_b = past_split[10] ? 4'd0 : past_split[9:6];

  assign read_bank = bank;
  assign read_enable = {4{issue}};
  assign read_address = {4'd0, word_b[3:1],
                         3'd0, {1'b0, word_b[3:1]} + {3'd0, word_b[0]},
                         4'd0, word_a[3:1],
                         3'd0, {1'b0, word_a[3:1]} + {3'd0, word_a[0]}};

  // Count the beat's bits before the end of v0 and before the end of the stream, and take the bits after
  // the end from the stream's head
  logic [10:0] to_split;
  logic [10:0] to_end;
  logic [3:0]  count_a;
  logic [3:0]  count_stream;
  logic [7:0]  wrapped;
  logic [2:0]  wrap_offset;

  assign to_split = {1'b0, split} - {1'b0, position};
  assign to_end = {1'b0, length} - {1'b0, position};
  assign count_a = to_split[10] ? 4'd0 : ((to_split[9:0] > 10'd8) ? 4'd8 : to_split[3:0]);
  assign count_stream = (to_end[9:0] > 10'd8) ? 4'd8 : to_end[3:0];
  assign wrap_offset = 3'(position - length);

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      wrapped[index] = head[wrap_offset + 3'(index)];
    end
  end

  // Carry the beat to the cycle of its read data
  localparam int STAGE = 1 + 1 + 7 + 7 + 4 + 4 + 8 + 4 + 1 + 6;

  logic             valid1;
  logic             valid2;
  logic [STAGE-1:0] stage1;
  logic [STAGE-1:0] stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      valid1 <= issue;
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    stage1 <= {bank, first, position[6:0], past_split[6:0], count_a, count_stream, wrapped, bits, last, tag};
    stage2 <= stage1;
  end

  logic       data_bank;
  logic       data_first;
  logic [6:0] offset_a;
  logic [6:0] offset_b;
  logic [3:0] data_count_a;
  logic [3:0] data_count_stream;
  logic [7:0] data_wrapped;
  logic [3:0] data_bits;
  logic       data_last;
  logic [5:0] data_tag;

  assign {data_bank, data_first, offset_a, offset_b, data_count_a, data_count_stream, data_wrapped, data_bits,
          data_last, data_tag} = stage2;

  // Pick the beat from each pair, even word in the low half
  logic [127:0] pair_a;
  logic [127:0] pair_b;
  logic [255:0] doubled_a;
  logic [255:0] doubled_b;
  logic [7:0]   bits_a;
  logic [7:0]   bits_b;

  assign pair_a = data_bank ? rd_data[256 +: 128] : rd_data[0 +: 128];
  assign pair_b = data_bank ? rd_data[384 +: 128] : rd_data[128 +: 128];
  assign doubled_a = {pair_a, pair_a} >> offset_a;
  assign doubled_b = {pair_b, pair_b} >> offset_b;
  assign bits_a = doubled_a[7:0];
  assign bits_b = doubled_b[7:0];

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      if (4'(index) < data_count_a) begin
        beat_data[index] = bits_a[index];
      end else if (4'(index) < data_count_stream) begin
        beat_data[index] = bits_b[index];
      end else begin
        beat_data[index] = data_wrapped[index];
      end
    end
  end

  assign beat_valid = valid2;
  assign beat_bits = data_bits;
  assign beat_first = data_first;
  assign beat_last = data_last;
  assign beat_tag = data_tag;
  assign beat_bank = data_bank;

  logic unused;

  assign unused = ^{doubled_a[255:8], doubled_b[255:8], to_end[10]};

endmodule
