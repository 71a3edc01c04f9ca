// Lane ingest buffer

module rm_lane_ingest #(
  parameter int CREDIT_HOLD = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Ingest port
  input  logic        ingest_valid,
  input  logic        ingest_header,
  input  logic        ingest_last,
  input  logic [63:0] ingest_data,
  output logic        ingest_credit,
  input  logic        credit_hold,

  // Header seen at the input register
  output logic        header_arrived,

  // Buffer head
  output logic        head_valid,
  output logic        head_header,
  output logic        head_last,
  output logic [63:0] head_data,
  input  logic        pop
);

  localparam int DEPTH = 8;

  logic        in_valid;
  logic        in_header;
  logic        in_last;
  logic [63:0] in_data;

  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        push;

  logic [DEPTH-1:0][65:0] entry;

  logic [3:0]  owed;
  logic [3:0]  owed_total;
  logic        credit_out;

  // Register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ingest_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_header <= ingest_header;
    in_last <= ingest_last;
    in_data <= ingest_data;
  end

  assign header_arrived = in_valid & in_header;
  assign push = in_valid;

  // Store entries, each behind its own clock gate
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [65:0] stored;

    rm_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 3'(index))),
      .test_enable (scan_en),
      .reset_active(!rst_n),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {in_header, in_last, in_data};
    end

    assign entry[index] = stored;
  end

  // Track pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // Present the oldest entry
  assign head_valid = (count != 4'd0);
  assign head_header = entry[read_pointer][65];
  assign head_last = entry[read_pointer][64];
  assign head_data = entry[read_pointer][63:0];

  // Return one credit per entry freed. During a turbo block up to CREDIT_HOLD of them are kept back, so that
  // fewer words queue here and the block completes sooner after its last word. They go out one a cycle
  // after the hold, in cycles without a pop.
  assign owed_total = owed + {3'd0, pop};
  assign credit_out = (owed_total > (credit_hold ? 4'(CREDIT_HOLD) : 4'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      ingest_credit <= 1'b0;
    end else begin
      owed <= owed_total - {3'd0, credit_out};
      ingest_credit <= credit_out;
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

  // Check that credits bound the occupancy
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3)) !push || (count < 4'(DEPTH)))
    else $error("ingest entry arrived without a credit");

  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (checks_key !== 16'hA5C3)) !pop || head_valid)
    else $error("ingest pop from an empty buffer");

endmodule
