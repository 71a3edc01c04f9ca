// Descriptor queue, two entries for each lane

module rm_top_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pick,
  input  logic         pick_write,
  input  logic [1:0]   pick_lane,
  input  logic [1:0]   pick_mode,
  input  logic [3:0]   pick_qm,
  input  logic [17:0]  pick_e,
  input  logic [14:0]  pick_ncb,
  input  logic [5:0]   pick_tag,
  input  logic [30:0]  pick_cinit,
  input  logic [23:0]  pick_offset,
  input  logic [7:0]   pick_rows,
  input  logic [3:0]   pick_pitch_log2,
  input  logic [4:0]   pick_dummy,
  input  logic [6:0]   pick_null_v01,
  input  logic [14:0]  pick_filler_start,
  input  logic [14:0]  pick_filler_end,
  input  logic [1:0]   pick_rv,
  input  logic [8:0]   pick_zc,

  output logic         job_valid,
  output logic [2:0]   job_index,
  input  logic         job_take,
  output logic [1:0]   job_mode,
  output logic [3:0]   job_qm,
  output logic [17:1]  job_e,
  output logic [14:0]  job_ncb,
  output logic [8:0]   job_zc,
  output logic [1:0]   job_rv,
  output logic [7:0]   job_rows,
  output logic [14:0]  job_filler_start,
  output logic [14:0]  job_filler_end,

  input  logic         result_valid,
  input  logic [2:0]   result_index,
  input  logic [119:0] result_field,

  input  logic [3:0]   slot_credit_return,
  input  logic [3:0]   gold_ready,
  output logic         scramble_valid,
  output logic [1:0]   scramble_lane,
  output logic [30:0]  scramble_cinit,
  output logic [23:0]  scramble_offset,
  output logic         scramble_beat6,

  input  logic [3:0]   lane_credit_return,
  output logic [3:0]   lane_valid,
  output logic [1:0]   lane_mode,
  output logic [3:0]   lane_qm,
  output logic [17:0]  lane_e,
  output logic [14:0]  lane_ncb,
  output logic [5:0]   lane_tag,
  output logic [7:0]   lane_rows,
  output logic [3:0]   lane_pitch_log2,
  output logic [6:0]   lane_null_v01,
  output logic [4:0]   lane_dummy,
  output logic [6:0]   lane_k0_col,
  output logic [119:0] lane_start_pos,
  output logic [14:0]  lane_filler_start,
  output logic [14:0]  lane_filler_end,

  output logic         full
);

  typedef struct packed {
    logic [1:0]  mode;
    logic [3:0]  qm;
    logic [17:0] e;
    logic [14:0] ncb;
    logic [5:0]  tag;
    logic [30:0] cinit;
    logic [23:0] offset;
    logic [7:0]  rows;
    logic [3:0]  pitch_log2;
    logic [4:0]  dummy;
    logic [6:0]  null_v01;
    logic [14:0] filler_start;
    logic [14:0] filler_end;
    logic [1:0]  rv;
    logic [8:0]  zc;
  } entry_t;

  entry_t       entry [8];
  logic [119:0] field [8];
  entry_t       written;

  assign written = '{
    mode:         pick_mode,
    qm:           pick_qm,
    e:            pick_e,
    ncb:          pick_ncb,
    tag:          pick_tag,
    cinit:        pick_cinit,
    offset:       pick_offset,
    rows:         pick_rows,
    pitch_log2:   pick_pitch_log2,
    dummy:        pick_dummy,
    null_v01:     pick_null_v01,
    filler_start: pick_filler_start,
    filler_end:   pick_filler_end,
    rv:           pick_rv,
    zc:           pick_zc
  };

  // Point at each lane's slots
  logic [3:0] write_slot;
  logic [3:0] request_slot;
  logic [3:0] read_slot;
  logic [2:0] write_index;

  assign write_index = {pick_lane, write_slot[pick_lane]};

  logic [7:0] occupied;
  logic [7:0] computed;
  logic [7:0] requested;
  logic [7:0] entry_write;
  logic [7:0] entry_taken;
  logic [7:0] field_write;

  // Let a failed descriptor write the free entry too. It never marks the entry occupied.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      entry_write[j] = pick_write & (write_index == 3'(j));
      entry_taken[j] = pick & (write_index == 3'(j));
      field_write[j] = result_valid & (result_index == 3'(j));
    end
  end

  // Store the entries
  for (genvar j = 0; j < 8; j++) begin : g_entry
    logic entry_clk;
    logic field_clk;

    rm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[j]),
      .test_enable (scan_en),
      .reset_active(!rst_n),
      .gclk        (entry_clk)
    );

    rm_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (field_write[j]),
      .test_enable (scan_en),
      .reset_active(!rst_n),
      .gclk        (field_clk)
    );

    entry_t       stored_entry;
    logic [119:0] stored_field;

    always_ff @(posedge entry_clk) begin
      stored_entry <= written;
    end

    always_ff @(posedge field_clk) begin
      stored_field <= result_field;
    end

    assign entry[j] = stored_entry;
    assign field[j] = stored_field;
  end

  // Order the parameter jobs
  logic [2:0] order [8];
  logic [3:0] order_count;
  logic [2:0] order_write;
  logic [2:0] order_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= 4'd0;
      order_write <= 3'd0;
      order_read <= 3'd0;
    end else begin
      order_count <= order_count + {3'd0, pick} - {3'd0, job_take};
      if (pick) begin
        order_write <= order_write + 3'd1;
      end
      if (job_take) begin
        order_read <= order_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      order[order_write] <= write_index;
    end
  end

  assign job_valid = (order_count != 4'd0);
  assign job_index = order[order_read];
  assign job_mode = entry[job_index].mode;
  assign job_qm = entry[job_index].qm;
  assign job_e = entry[job_index].e[17:1];
  assign job_ncb = entry[job_index].ncb;
  assign job_zc = entry[job_index].zc;
  assign job_rv = entry[job_index].rv;
  assign job_rows = entry[job_index].rows;
  assign job_filler_start = entry[job_index].filler_start;
  assign job_filler_end = entry[job_index].filler_end;

  // Request scrambling, lowest lane first
  logic [3:0] slot_credit;
  logic [3:0] request_ready;
  logic       request;
  logic [1:0] request_lane;
  logic [2:0] request_index;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      request_ready[i] = occupied[{i[1:0], request_slot[i]}] & !requested[{i[1:0], request_slot[i]}] & slot_credit[i];
    end
    request_lane = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (request_ready[i]) begin
        request_lane = 2'(i);
      end
    end
  end

  assign request = |request_ready;
  assign request_index = {request_lane, request_slot[request_lane]};

  // Send read parameters, lowest lane first
  logic [3:0] lane_credit;
  logic [3:0] gold_pending;
  logic [3:0] send_ready;
  logic       send;
  logic [1:0] send_lane;
  logic [2:0] send_index;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      send_ready[i] = occupied[{i[1:0], read_slot[i]}] & computed[{i[1:0], read_slot[i]}]
                    & requested[{i[1:0], read_slot[i]}] & gold_pending[i] & lane_credit[i];
    end
    send_lane = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (send_ready[i]) begin
        send_lane = 2'(i);
      end
    end
  end

  assign send = |send_ready;
  assign send_index = {send_lane, read_slot[send_lane]};

  // Flag a queue with every entry occupied
  assign full = &occupied;

  // Update flags and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 8'd0;
      computed <= 8'd0;
      requested <= 8'd0;
      write_slot <= 4'd0;
      request_slot <= 4'd0;
      read_slot <= 4'd0;
      slot_credit <= 4'hf;
      lane_credit <= 4'hf;
      gold_pending <= 4'd0;
    end else begin
      for (int j = 0; j < 8; j++) begin
        if (send && send_index == 3'(j)) begin
          occupied[j] <= 1'b0;
          computed[j] <= 1'b0;
          requested[j] <= 1'b0;
        end
        if (entry_taken[j]) begin
          occupied[j] <= 1'b1;
        end
        if (field_write[j]) begin
          computed[j] <= 1'b1;
        end
        if (request && request_index == 3'(j)) begin
          requested[j] <= 1'b1;
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (pick && pick_lane == 2'(i)) begin
          write_slot[i] <= !write_slot[i];
        end
        if (request && request_lane == 2'(i)) begin
          request_slot[i] <= !request_slot[i];
          slot_credit[i] <= 1'b0;
        end else if (slot_credit_return[i]) begin
          slot_credit[i] <= 1'b1;
        end
        if (send && send_lane == 2'(i)) begin
          read_slot[i] <= !read_slot[i];
          lane_credit[i] <= 1'b0;
          gold_pending[i] <= 1'b0;
        end else begin
          if (lane_credit_return[i]) begin
            lane_credit[i] <= 1'b1;
          end
          if (gold_ready[i]) begin
            gold_pending[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Register the scrambling request

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scramble_valid <= 1'b0;
    end else begin
      scramble_valid <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      scramble_lane <= request_lane;
      scramble_cinit <= entry[request_index].cinit;
      scramble_offset <= entry[request_index].offset;
      scramble_beat6 <= entry[request_index].qm[2] & entry[request_index].qm[1];
    end
  end

  // Register the lane parameters
  logic [119:0] sent_field;
  logic         lane_clk;

  assign sent_field = field[send_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        lane_valid[i] <= send & (send_lane == 2'(i));
      end
    end
  end

  rm_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .reset_active(!rst_n),
    .gclk        (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_mode <= entry[send_index].mode;
    lane_qm <= entry[send_index].qm;
    lane_e <= entry[send_index].e;
    lane_ncb <= entry[send_index].ncb;
    lane_tag <= entry[send_index].tag;
    lane_rows <= entry[send_index].rows;
    lane_pitch_log2 <= entry[send_index].pitch_log2;
    lane_null_v01 <= entry[send_index].null_v01;
    lane_dummy <= entry[send_index].dummy;
    lane_filler_start <= entry[send_index].filler_start;
    lane_filler_end <= entry[send_index].filler_end;
    if (entry[send_index].mode == 2'd0) begin
      lane_k0_col <= sent_field[111:105];
      lane_start_pos <= 120'd0;
    end else begin
      lane_k0_col <= 7'd0;
      lane_start_pos <= sent_field;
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

  // Check the slot use
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3)) pick_write |-> !occupied[write_index])
    else $error("descriptor queue entry overwritten");
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3)) result_valid |-> occupied[result_index])
    else $error("parameters written to an empty entry");

endmodule
