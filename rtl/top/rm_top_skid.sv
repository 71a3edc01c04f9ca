// Ingest port stage and skid buffer

module rm_top_skid #(
  parameter int DEPTH_LOG2 = 3,
  parameter int SHALLOW = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic        beat_valid,
  output logic [62:0] beat_data,
  output logic        beat_last,
  output logic        beat_user,

  input  logic        ready_want,
  input  logic        ready_careful,
  input  logic        ready_shallow,
  input  logic        ready_stop_last,

  input  logic        push,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_last
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [63:0] port_data;
  logic        port_valid;
  logic        port_last;
  logic        port_user;
  logic        ready_q;
  logic        ready_prev;

  // Capture the pins
  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata;
    port_valid <= s_axis_tvalid;
    port_last <= s_axis_tlast;
    port_user <= s_axis_tuser;
  end

  // Qualify with the ready the pin showed
  assign beat_valid = port_valid & ready_prev;
  assign beat_data = port_data[62:0];
  assign beat_last = port_last;
  assign beat_user = port_user;

  logic [DEPTH_LOG2:0]   count;
  logic [DEPTH_LOG2-1:0] write_index;
  logic [DEPTH_LOG2-1:0] read_index;

  // Count the beats already promised
  logic [DEPTH_LOG2+1:0] committed_fast;
  logic [DEPTH_LOG2+1:0] committed_careful;
  logic                  ready_d;

  assign committed_fast = {1'b0, count} + {{DEPTH_LOG2 + 1{1'b0}}, push} + {{DEPTH_LOG2 + 1{1'b0}}, ready_q} + 1'b1;
  assign committed_careful = {1'b0, count} + {{DEPTH_LOG2 + 1{1'b0}}, push} + 1'b1;

  // Keep the buffer short during LTE blocks, so that it holds no backlog ahead of the slower lane.
  logic [DEPTH_LOG2+1:0] limit;
  assign limit = ready_shallow ? SHALLOW[DEPTH_LOG2+1:0] : DEPTH[DEPTH_LOG2+1:0];

  // Alternate ready when careful, so that the parser sees each beat before allowing another.
  // When asked, drop the ready right after a last beat taken at the pins. The parser sees each beat a cycle
  // late, so only the pins can tell in time.
  logic last_taken;

  assign last_taken = ready_q & s_axis_tvalid & s_axis_tlast;

  always_comb begin
    if (ready_careful) begin
      ready_d = ready_want & !ready_q & (committed_careful <= limit);
    end else begin
      ready_d = ready_want & (committed_fast <= limit) & !(ready_stop_last & last_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ready_prev <= 1'b0;
    end else begin
      ready_q <= ready_d;
      ready_prev <= ready_q;
    end
  end

  assign s_axis_tready = ready_q;

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      count <= count + {{DEPTH_LOG2{1'b0}}, push} - {{DEPTH_LOG2{1'b0}}, pop};
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
    end
  end

  // Store the entries
  logic [64:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_write;

    assign entry_write = push & (write_index == i[DEPTH_LOG2-1:0]);

    rm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .reset_active(!rst_n),
      .gclk        (entry_clk)
    );

    logic [64:0] value;

    always_ff @(posedge entry_clk) begin
      value <= {port_last, port_data};
    end

    assign entry[i] = value;
  end

  // Bypass an empty buffer
  logic stored;
  assign stored = (count != '0);
  assign head_valid = stored | push;
  assign head_last = stored ? entry[read_index][64] : port_last;
  assign head_data = stored ? entry[read_index][63:0] : port_data;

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

  // Check the buffer use
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3)) (push && !pop) |-> (count < DEPTH[DEPTH_LOG2:0]))
    else $error("skid buffer overflow");
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3)) pop |-> head_valid)
    else $error("skid buffer underflow");

endmodule
