// Output partition: scrambling, packing and mapper port

module ratematch_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic [3:0]   emit_valid,
  input  logic [31:0]  emit_data,
  input  logic [15:0]  emit_bits,
  input  logic [3:0]   emit_first,
  input  logic [3:0]   emit_last,
  input  logic [23:0]  emit_tag,
  output logic [3:0]   emit_credit,
  input  logic         block_valid,
  input  logic [1:0]   block_lane,
  input  logic [30:0]  block_cinit,
  input  logic [23:0]  block_offset,
  input  logic         block_beat6,
  output logic [3:0]   block_credit,
  output logic [3:0]   block_ready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_tkeep,
  output logic [15:0]  m_axis_tuser
);

  // Scrambling starts 1600 positions into both m-sequences
  localparam logic [24:0] GOLD_START = 25'd1600;

  logic [5:0]   local_rst_n;
  logic         request_valid;
  logic [1:0]   request_lane;
  logic [30:0]  request_cinit;
  logic [23:0]  request_offset;
  logic         request_beat6;
  logic [24:0]  request_steps;
  logic [3:0]   slot_pending;
  logic [99:0]  slot_steps;
  logic [123:0] slot_cinit;
  logic [3:0]   result_valid;
  logic [30:0]  result_x1;
  logic [30:0]  result_x2;
  logic [3:0]   beat_valid;
  logic [31:0]  beat_data;
  logic [15:0]  beat_bits;
  logic [3:0]   beat_first;
  logic [3:0]   beat_last;
  logic [23:0]  beat_tag;
  logic [3:0]   beat_take;
  logic [31:0]  scrambled_data;
  logic [3:0]   beat6;
  logic [3:0]   word_valid;
  logic [255:0] word_data;
  logic [27:0]  word_bits;
  logic [3:0]   word_first;
  logic [3:0]   word_last;
  logic [23:0]  word_tag;
  logic [3:0]   grant;
  logic [1:0]   grant_lane;
  logic         any_request;
  logic         load;
  logic         unused_test;

  // Register the reset, one copy per lane, one for the jump engine and one for the port
  rm_reset_tree #(
    .COPIES(6)
  ) u_reset_tree (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(local_rst_n)
  );

  // Register the block parameters
  always_ff @(posedge clk) begin
    if (!local_rst_n[4]) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= block_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_lane <= block_lane;
    request_cinit <= block_cinit;
    request_offset <= block_offset;
    request_beat6 <= block_beat6;
  end

  assign request_steps = 25'(request_offset) + GOLD_START;

  // Lanes
  for (genvar i = 0; i < 4; i++) begin : g_lane
    rm_out_lane_fifo u_fifo (
      .clk        (clk),
      .rst_n      (local_rst_n[i]),
      .emit_valid (emit_valid[i]),
      .emit_data  (emit_data[8*i +: 8]),
      .emit_bits  (emit_bits[4*i +: 4]),
      .emit_first (emit_first[i]),
      .emit_last  (emit_last[i]),
      .emit_tag   (emit_tag[6*i +: 6]),
      .emit_credit(emit_credit[i]),
      .beat_valid (beat_valid[i]),
      .beat_data  (beat_data[8*i +: 8]),
      .beat_bits  (beat_bits[4*i +: 4]),
      .beat_first (beat_first[i]),
      .beat_last  (beat_last[i]),
      .beat_tag   (beat_tag[6*i +: 6]),
      .beat_take  (beat_take[i])
    );

    rm_out_gold u_gold (
      .clk           (clk),
      .rst_n         (local_rst_n[i]),
      .scan_en       (scan_en),
      .request_valid (request_valid && request_lane == 2'(i)),
      .request_steps (request_steps),
      .request_cinit (request_cinit),
      .request_beat6 (request_beat6),
      .slot_pending  (slot_pending[i]),
      .slot_steps    (slot_steps[25*i +: 25]),
      .slot_cinit    (slot_cinit[31*i +: 31]),
      .result_valid  (result_valid[i]),
      .result_x1     (result_x1),
      .result_x2     (result_x2),
      .beat_take     (beat_take[i]),
      .beat_first    (beat_first[i]),
      .beat_data     (beat_data[8*i +: 8]),
      .beat_bits     (beat_bits[4*i +: 4]),
      .scrambled_data(scrambled_data[8*i +: 8]),
      .beat6         (beat6[i]),
      .block_credit  (block_credit[i]),
      .block_ready   (block_ready[i])
    );

    rm_out_packer u_packer (
      .clk        (clk),
      .rst_n      (local_rst_n[i]),
      .scan_en    (scan_en),
      .beat_valid (beat_valid[i]),
      .beat_data  (scrambled_data[8*i +: 8]),
      .beat_bits  (beat_bits[4*i +: 4]),
      .beat_first (beat_first[i]),
      .beat_last  (beat_last[i]),
      .beat_tag   (beat_tag[6*i +: 6]),
      .beat6      (beat6[i]),
      .beat_take  (beat_take[i]),
      .word_valid (word_valid[i]),
      .word_data  (word_data[64*i +: 64]),
      .word_bits  (word_bits[7*i +: 7]),
      .word_first (word_first[i]),
      .word_last  (word_last[i]),
      .word_tag   (word_tag[6*i +: 6]),
      .word_take  (grant[i] && load)
    );
  end

  // Shared jump-ahead engine
  rm_out_jump u_jump (
    .clk         (clk),
    .rst_n       (local_rst_n[4]),
    .scan_en     (scan_en),
    .pending     (slot_pending),
    .steps       (slot_steps),
    .cinit       (slot_cinit),
    .result_valid(result_valid),
    .result_x1   (result_x1),
    .result_x2   (result_x2)
  );

  // Arbiter and port stage
  rm_out_arbiter u_arbiter (
    .clk        (clk),
    .rst_n      (local_rst_n[5]),
    .request    (word_valid),
    .advance    (load),
    .grant      (grant),
    .grant_lane (grant_lane),
    .any_request(any_request)
  );

  rm_out_port u_port (
    .clk          (clk),
    .rst_n        (local_rst_n[5]),
    .scan_en      (scan_en),
    .any_request  (any_request),
    .word_lane    (grant_lane),
    .word_data    (word_data),
    .word_bits    (word_bits),
    .word_first   (word_first),
    .word_last    (word_last),
    .word_tag     (word_tag),
    .load         (load),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tuser (m_axis_tuser)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;
  assign unused_test = ^{test_mode, scan_in};

endmodule
