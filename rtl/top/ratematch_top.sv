// Rate matcher top level

module ratematch_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [7:0]  m_axis_tkeep,
  output logic [15:0] m_axis_tuser,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  // Register the resets
  logic [8:0] core_reset_n;
  logic       apb_reset_n;

  rm_reset_tree #(.COPIES(9)) u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(core_reset_n)
  );

  rm_reset_tree #(.COPIES(1)) u_apb_reset (
    .clk      (pclk),
    .rst_n_in (presetn),
    .rst_n_out(apb_reset_n)
  );

  logic ingest_reset_n;
  logic queue_reset_n;
  logic register_reset_n;
  logic core_running;

  assign ingest_reset_n = core_reset_n[0];
  assign queue_reset_n = core_reset_n[1];
  assign register_reset_n = core_reset_n[2];
  assign core_running = core_reset_n[3];

  // Register the partition outputs
  logic [3:0] lane_ingest_credit;
  logic [3:0] lane_block_credit;
  logic [3:0] lane_block_done;
  logic [3:0] output_block_credit;
  logic [3:0] output_block_ready;
  logic [3:0] ingest_credit_q;
  logic [3:0] lane_credit_q;
  logic [3:0] block_done_q;
  logic [3:0] slot_credit_q;
  logic [3:0] gold_ready_q;

  always_ff @(posedge clk) begin
    if (!queue_reset_n) begin
      ingest_credit_q <= 4'd0;
      lane_credit_q <= 4'd0;
      block_done_q <= 4'd0;
      slot_credit_q <= 4'd0;
      gold_ready_q <= 4'd0;
    end else begin
      ingest_credit_q <= lane_ingest_credit;
      lane_credit_q <= lane_block_credit;
      block_done_q <= lane_block_done;
      slot_credit_q <= output_block_credit;
      gold_ready_q <= output_block_ready;
    end
  end

  // Ingest port
  logic        beat_valid;
  logic [62:0] beat_data;
  logic        beat_last;
  logic        beat_user;
  logic        ready_want;
  logic        ready_careful;
  logic        ready_shallow;
  logic        ready_stop_last;
  logic        skid_push;
  logic        skid_pop;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;

  rm_top_skid u_skid (
    .clk            (clk),
    .rst_n          (ingest_reset_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_user      (beat_user),
    .ready_want     (ready_want),
    .ready_careful  (ready_careful),
    .ready_shallow  (ready_shallow),
    .ready_stop_last(ready_stop_last),
    .push           (skid_push),
    .pop            (skid_pop),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_last      (head_last)
  );

  // Parse and check descriptors
  logic        ingest_enable;
  logic        room_one;
  logic        room_two;
  logic        decision_free_one;
  logic        decision_free_two;
  logic        in_block;
  logic        desc_valid;
  logic        desc_resolve;
  logic [6:0]  desc_checks;
  logic [1:0]  desc_mode;
  logic        desc_first;
  logic [17:0] desc_e;
  logic [1:0]  desc_rv;
  logic [3:0]  desc_qm;
  logic [5:0]  desc_tag;
  logic [14:0] desc_ncb;
  logic [8:0]  desc_zc;
  logic [30:0] desc_cinit;
  logic [7:0]  desc_rows;
  logic [3:0]  desc_pitch_log2;
  logic [4:0]  desc_dummy;
  logic [6:0]  desc_null_v01;
  logic [14:0] desc_filler_start;
  logic [14:0] desc_filler_end;
  logic [8:0]  desc_words;

  rm_top_descriptor u_descriptor (
    .clk              (clk),
    .rst_n            (ingest_reset_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .beat_user        (beat_user),
    .ingest_enable    (ingest_enable),
    .room_one         (room_one),
    .room_two         (room_two),
    .decision_free_one(decision_free_one),
    .decision_free_two(decision_free_two),
    .ready_want       (ready_want),
    .ready_careful    (ready_careful),
    .ready_shallow    (ready_shallow),
    .ready_stop_last  (ready_stop_last),
    .push             (skid_push),
    .in_block         (in_block),
    .desc_valid       (desc_valid),
    .desc_resolve     (desc_resolve),
    .desc_checks      (desc_checks),
    .desc_mode        (desc_mode),
    .desc_first       (desc_first),
    .desc_e           (desc_e),
    .desc_rv          (desc_rv),
    .desc_qm          (desc_qm),
    .desc_tag         (desc_tag),
    .desc_ncb         (desc_ncb),
    .desc_zc          (desc_zc),
    .desc_cinit       (desc_cinit),
    .desc_rows        (desc_rows),
    .desc_pitch_log2  (desc_pitch_log2),
    .desc_dummy       (desc_dummy),
    .desc_null_v01    (desc_null_v01),
    .desc_filler_start(desc_filler_start),
    .desc_filler_end  (desc_filler_end),
    .desc_words       (desc_words)
  );

  // Steer blocks to the lanes
  logic        pick;
  logic        pick_write;
  logic [1:0]  pick_lane;
  logic        drop;
  logic [3:0]  lane_busy;
  logic        length_error;
  logic [3:0]  ingest_valid;
  logic        ingest_header;
  logic        ingest_last;
  logic [63:0] ingest_data;

  rm_top_steer u_steer (
    .clk              (clk),
    .rst_n            (ingest_reset_n),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_checks      (desc_checks),
    .desc_mode        (desc_mode),
    .desc_rows        (desc_rows),
    .desc_pitch_log2  (desc_pitch_log2),
    .desc_dummy       (desc_dummy),
    .desc_null_v01    (desc_null_v01),
    .desc_ncb         (desc_ncb),
    .desc_words       (desc_words),
    .desc_resolve     (desc_resolve),
    .pick             (pick),
    .pick_write       (pick_write),
    .pick_lane        (pick_lane),
    .drop             (drop),
    .room_one         (room_one),
    .room_two         (room_two),
    .decision_free_one(decision_free_one),
    .decision_free_two(decision_free_two),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_last        (head_last),
    .pop              (skid_pop),
    .block_done       (block_done_q),
    .ingest_credit    (ingest_credit_q),
    .lane_busy        (lane_busy),
    .length_error     (length_error),
    .ingest_valid     (ingest_valid),
    .ingest_header    (ingest_header),
    .ingest_last      (ingest_last),
    .ingest_data      (ingest_data)
  );

  // Track the transport-block offset
  logic [23:0] pick_offset;

  rm_top_offset u_offset (
    .clk   (clk),
    .rst_n (ingest_reset_n),
    .pick  (pick),
    .first (desc_first),
    .e     (desc_e),
    .offset(pick_offset)
  );

  // Queue descriptors and compute read parameters
  logic         job_valid;
  logic [2:0]   job_index;
  logic         job_take;
  logic [1:0]   job_mode;
  logic [3:0]   job_qm;
  logic [17:1]  job_e;
  logic [14:0]  job_ncb;
  logic [8:0]   job_zc;
  logic [1:0]   job_rv;
  logic [7:0]   job_rows;
  logic [14:0]  job_filler_start;
  logic [14:0]  job_filler_end;
  logic         result_valid;
  logic [2:0]   result_index;
  logic [119:0] result_field;

  logic         scramble_valid;
  logic [1:0]   scramble_lane;
  logic [30:0]  scramble_cinit;
  logic [23:0]  scramble_offset;
  logic         scramble_beat6;

  logic [3:0]   block_valid;
  logic [1:0]   block_mode;
  logic [3:0]   block_qm;
  logic [17:0]  block_e;
  logic [14:0]  block_ncb;
  logic [5:0]   block_tag;
  logic [7:0]   block_rows;
  logic [3:0]   block_pitch_log2;
  logic [6:0]   block_null_v01;
  logic [4:0]   block_dummy;
  logic [6:0]   block_k0_col;
  logic [119:0] block_start_pos;
  logic [14:0]  block_filler_start;
  logic [14:0]  block_filler_end;
  logic         queue_full;

  rm_top_queue u_queue (
    .clk               (clk),
    .rst_n             (queue_reset_n),
    .scan_en           (scan_en),
    .pick              (pick),
    .pick_write        (pick_write),
    .pick_lane         (pick_lane),
    .pick_mode         (desc_mode),
    .pick_qm           (desc_qm),
    .pick_e            (desc_e),
    .pick_ncb          (desc_ncb),
    .pick_tag          (desc_tag),
    .pick_cinit        (desc_cinit),
    .pick_offset       (pick_offset),
    .pick_rows         (desc_rows),
    .pick_pitch_log2   (desc_pitch_log2),
    .pick_dummy        (desc_dummy),
    .pick_null_v01     (desc_null_v01),
    .pick_filler_start (desc_filler_start),
    .pick_filler_end   (desc_filler_end),
    .pick_rv           (desc_rv),
    .pick_zc           (desc_zc),
    .job_valid         (job_valid),
    .job_index         (job_index),
    .job_take          (job_take),
    .job_mode          (job_mode),
    .job_qm            (job_qm),
    .job_e             (job_e),
    .job_ncb           (job_ncb),
    .job_zc            (job_zc),
    .job_rv            (job_rv),
    .job_rows          (job_rows),
    .job_filler_start  (job_filler_start),
    .job_filler_end    (job_filler_end),
    .result_valid      (result_valid),
    .result_index      (result_index),
    .result_field      (result_field),
    .slot_credit_return(slot_credit_q),
    .gold_ready        (gold_ready_q),
    .scramble_valid    (scramble_valid),
    .scramble_lane     (scramble_lane),
    .scramble_cinit    (scramble_cinit),
    .scramble_offset   (scramble_offset),
    .scramble_beat6    (scramble_beat6),
    .lane_credit_return(lane_credit_q),
    .lane_valid        (block_valid),
    .lane_mode         (block_mode),
    .lane_qm           (block_qm),
    .lane_e            (block_e),
    .lane_ncb          (block_ncb),
    .lane_tag          (block_tag),
    .lane_rows         (block_rows),
    .lane_pitch_log2   (block_pitch_log2),
    .lane_null_v01     (block_null_v01),
    .lane_dummy        (block_dummy),
    .lane_k0_col       (block_k0_col),
    .lane_start_pos    (block_start_pos),
    .lane_filler_start (block_filler_start),
    .lane_filler_end   (block_filler_end),
    .full              (queue_full)
  );

  rm_top_param u_param (
    .clk             (clk),
    .rst_n           (queue_reset_n),
    .scan_en         (scan_en),
    .job_valid       (job_valid),
    .job_index       (job_index),
    .job_take        (job_take),
    .job_mode        (job_mode),
    .job_qm          (job_qm),
    .job_e           (job_e),
    .job_ncb         (job_ncb),
    .job_zc          (job_zc),
    .job_rv          (job_rv),
    .job_rows        (job_rows),
    .job_filler_start(job_filler_start),
    .job_filler_end  (job_filler_end),
    .result_valid    (result_valid),
    .result_index    (result_index),
    .result_field    (result_field)
  );

  // Reach the registers from APB
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [1:0]  request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        access;
  logic        access_write;
  logic [11:0] access_address;
  logic [1:0]  access_wdata;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        irq_line;

  rm_top_apb u_apb (
    .pclk           (pclk),
    .rst_n          (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata[1:0]),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .core_reset_n   (core_running),
    .irq_line       (irq_line),
    .irq            (irq)
  );

  rm_top_handshake_core u_handshake (
    .clk            (clk),
    .rst_n          (register_reset_n),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  rm_top_regs u_regs (
    .clk           (clk),
    .rst_n         (register_reset_n),
    .access        (access),
    .access_write  (access_write),
    .access_address(access_address),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .access_error  (access_error),
    .drop          (drop),
    .drop_checks   (desc_checks),
    .length_error  (length_error),
    .block_done    (block_done_q),
    .lane_busy     (lane_busy),
    .in_block      (in_block),
    .queue_full    (queue_full),
    .ingest_enable (ingest_enable),
    .irq_line      (irq_line)
  );

  // Lanes
  logic [3:0]  emit_valid;
  logic [31:0] emit_data;
  logic [15:0] emit_bits;
  logic [3:0]  emit_first;
  logic [3:0]  emit_last;
  logic [23:0] emit_tag;
  logic [3:0]  emit_credit;

  ratematch_lane u_lane0 (
    .clk               (clk),
    .rst_n             (core_reset_n[4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .ingest_valid      (ingest_valid[0]),
    .ingest_header     (ingest_header),
    .ingest_last       (ingest_last),
    .ingest_data       (ingest_data),
    .ingest_credit     (lane_ingest_credit[0]),
    .block_valid       (block_valid[0]),
    .block_mode        (block_mode),
    .block_qm          (block_qm),
    .block_e           (block_e),
    .block_ncb         (block_ncb),
    .block_tag         (block_tag),
    .block_rows        (block_rows),
    .block_pitch_log2  (block_pitch_log2),
    .block_null_v01    (block_null_v01),
    .block_dummy       (block_dummy),
    .block_k0_col      (block_k0_col),
    .block_start_pos   (block_start_pos),
    .block_filler_start(block_filler_start),
    .block_filler_end  (block_filler_end),
    .block_credit      (lane_block_credit[0]),
    .block_done        (lane_block_done[0]),
    .emit_valid        (emit_valid[0]),
    .emit_data         (emit_data[7:0]),
    .emit_bits         (emit_bits[3:0]),
    .emit_first        (emit_first[0]),
    .emit_last         (emit_last[0]),
    .emit_tag          (emit_tag[5:0]),
    .emit_credit       (emit_credit[0])
  );

  ratematch_lane u_lane1 (
    .clk               (clk),
    .rst_n             (core_reset_n[5]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .ingest_valid      (ingest_valid[1]),
    .ingest_header     (ingest_header),
    .ingest_last       (ingest_last),
    .ingest_data       (ingest_data),
    .ingest_credit     (lane_ingest_credit[1]),
    .block_valid       (block_valid[1]),
    .block_mode        (block_mode),
    .block_qm          (block_qm),
    .block_e           (block_e),
    .block_ncb         (block_ncb),
    .block_tag         (block_tag),
    .block_rows        (block_rows),
    .block_pitch_log2  (block_pitch_log2),
    .block_null_v01    (block_null_v01),
    .block_dummy       (block_dummy),
    .block_k0_col      (block_k0_col),
    .block_start_pos   (block_start_pos),
    .block_filler_start(block_filler_start),
    .block_filler_end  (block_filler_end),
    .block_credit      (lane_block_credit[1]),
    .block_done        (lane_block_done[1]),
    .emit_valid        (emit_valid[1]),
    .emit_data         (emit_data[15:8]),
    .emit_bits         (emit_bits[7:4]),
    .emit_first        (emit_first[1]),
    .emit_last         (emit_last[1]),
    .emit_tag          (emit_tag[11:6]),
    .emit_credit       (emit_credit[1])
  );

  ratematch_lane u_lane2 (
    .clk               (clk),
    .rst_n             (core_reset_n[6]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .ingest_valid      (ingest_valid[2]),
    .ingest_header     (ingest_header),
    .ingest_last       (ingest_last),
    .ingest_data       (ingest_data),
    .ingest_credit     (lane_ingest_credit[2]),
    .block_valid       (block_valid[2]),
    .block_mode        (block_mode),
    .block_qm          (block_qm),
    .block_e           (block_e),
    .block_ncb         (block_ncb),
    .block_tag         (block_tag),
    .block_rows        (block_rows),
    .block_pitch_log2  (block_pitch_log2),
    .block_null_v01    (block_null_v01),
    .block_dummy       (block_dummy),
    .block_k0_col      (block_k0_col),
    .block_start_pos   (block_start_pos),
    .block_filler_start(block_filler_start),
    .block_filler_end  (block_filler_end),
    .block_credit      (lane_block_credit[2]),
    .block_done        (lane_block_done[2]),
    .emit_valid        (emit_valid[2]),
    .emit_data         (emit_data[23:16]),
    .emit_bits         (emit_bits[11:8]),
    .emit_first        (emit_first[2]),
    .emit_last         (emit_last[2]),
    .emit_tag          (emit_tag[17:12]),
    .emit_credit       (emit_credit[2])
  );

  ratematch_lane u_lane3 (
    .clk               (clk),
    .rst_n             (core_reset_n[7]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .ingest_valid      (ingest_valid[3]),
    .ingest_header     (ingest_header),
    .ingest_last       (ingest_last),
    .ingest_data       (ingest_data),
    .ingest_credit     (lane_ingest_credit[3]),
    .block_valid       (block_valid[3]),
    .block_mode        (block_mode),
    .block_qm          (block_qm),
    .block_e           (block_e),
    .block_ncb         (block_ncb),
    .block_tag         (block_tag),
    .block_rows        (block_rows),
    .block_pitch_log2  (block_pitch_log2),
    .block_null_v01    (block_null_v01),
    .block_dummy       (block_dummy),
    .block_k0_col      (block_k0_col),
    .block_start_pos   (block_start_pos),
    .block_filler_start(block_filler_start),
    .block_filler_end  (block_filler_end),
    .block_credit      (lane_block_credit[3]),
    .block_done        (lane_block_done[3]),
    .emit_valid        (emit_valid[3]),
    .emit_data         (emit_data[31:24]),
    .emit_bits         (emit_bits[15:12]),
    .emit_first        (emit_first[3]),
    .emit_last         (emit_last[3]),
    .emit_tag          (emit_tag[23:18]),
    .emit_credit       (emit_credit[3])
  );

  // Output partition and mapper port
  ratematch_output u_output (
    .clk          (clk),
    .rst_n        (core_reset_n[8]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[17:16]),
    .scan_out     (scan_out[17:16]),
    .emit_valid   (emit_valid),
    .emit_data    (emit_data),
    .emit_bits    (emit_bits),
    .emit_first   (emit_first),
    .emit_last    (emit_last),
    .emit_tag     (emit_tag),
    .emit_credit  (emit_credit),
    .block_valid  (scramble_valid),
    .block_lane   (scramble_lane),
    .block_cinit  (scramble_cinit),
    .block_offset (scramble_offset),
    .block_beat6  (scramble_beat6),
    .block_credit (output_block_credit),
    .block_ready  (output_block_ready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tuser (m_axis_tuser)
  );

  // Tie off the top's own chains until stitching
  assign scan_out[20:18] = 3'd0;

endmodule
