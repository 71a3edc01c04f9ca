// Register file on the core clock

module rm_top_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [1:0]  access_wdata,
  output logic [31:0] access_rdata,
  output logic        access_error,

  input  logic        drop,
  input  logic [6:0]  drop_checks,
  input  logic        length_error,
  input  logic [3:0]  block_done,
  input  logic [3:0]  lane_busy,
  input  logic        in_block,
  input  logic        queue_full,

  output logic        ingest_enable,
  output logic        irq_line
);

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_DROP_COUNT   = 12'h00C;
  localparam logic [11:0] ADDR_LENGTH_COUNT = 12'h010;
  localparam logic [11:0] ADDR_BLOCK_COUNT  = 12'h014;
  localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h018;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h01C;
  localparam logic [11:0] ADDR_LAST_DROP    = 12'h020;
  localparam logic [23:0] ID_BASE           = 24'h524D_01;

  // Select the stepping
`ifdef RM_STEPPING_AB
  localparam logic [7:0]  METAL_REVISION    = 8'h00;
  localparam logic        HAS_QUEUE_FULL    = 1'b0;
`else
  localparam logic [7:0]  METAL_REVISION    = 8'h01;
  localparam logic        HAS_QUEUE_FULL    = 1'b1;
`endif

  // Metal revision from tie cells
  logic [7:0] revision;

  for (genvar i = 0; i < 8; i++) begin : g_revision
    rm_revision_bit #(.VALUE(METAL_REVISION[i])) u_bit (
      .value(revision[i])
    );
  end

  // Report a full descriptor queue from the C stepping on
  logic status_queue_full;
  assign status_queue_full = HAS_QUEUE_FULL & queue_full;

  logic        control;
  logic [15:0] drop_count;
  logic [15:0] length_count;
  logic [31:0] block_count;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [6:0]  last_drop;

  logic write;
  assign write = access & access_write;

  logic write_control;
  logic clear_drop_count;
  logic clear_length_count;
  logic clear_block_count;
  logic write_irq_status;
  logic write_irq_enable;
  logic clear_last_drop;

  assign write_control = write & (access_address == ADDR_CONTROL);
  assign clear_drop_count = write & (access_address == ADDR_DROP_COUNT);
  assign clear_length_count = write & (access_address == ADDR_LENGTH_COUNT);
  assign clear_block_count = write & (access_address == ADDR_BLOCK_COUNT);
  assign write_irq_status = write & (access_address == ADDR_IRQ_STATUS);
  assign write_irq_enable = write & (access_address == ADDR_IRQ_ENABLE);
  assign clear_last_drop = write & (access_address == ADDR_LAST_DROP);

  // Count finished blocks
  logic [2:0] done_count;
  assign done_count = {2'd0, block_done[0]} + {2'd0, block_done[1]} + {2'd0, block_done[2]} + {2'd0, block_done[3]};

  // Update the registers, letting an event survive a clear in its cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= 1'b1;
      drop_count <= 16'd0;
      length_count <= 16'd0;
      block_count <= 32'd0;
      irq_status <= 2'd0;
      irq_enable <= 2'd0;
      last_drop <= 7'd0;
      irq_line <= 1'b0;
    end else begin
      if (write_control) begin
        control <= access_wdata[0];
      end

      if (clear_drop_count) begin
        drop_count <= {15'd0, drop};
      end else if (drop && drop_count != 16'hffff) begin
        drop_count <= drop_count + 16'd1;
      end

      if (clear_length_count) begin
        length_count <= {15'd0, length_error};
      end else if (length_error && length_count != 16'hffff) begin
        length_count <= length_count + 16'd1;
      end

      if (clear_block_count) begin
        block_count <= {29'd0, done_count};
      end else begin
        block_count <= block_count + {29'd0, done_count};
      end

      irq_status <= (irq_status & ~(write_irq_status ? access_wdata[1:0] : 2'b00)) | {length_error, drop};

      if (write_irq_enable) begin
        irq_enable <= access_wdata[1:0];
      end

      if (drop) begin
        last_drop <= drop_checks;
      end else if (clear_last_drop) begin
        last_drop <= 7'd0;
      end

      irq_line <= |(irq_status & irq_enable);
    end
  end

  assign ingest_enable = control;

  // Decode the address
  always_comb begin
    access_rdata = 32'd0;
    access_error = 1'b0;
    case (access_address)
      ADDR_ID: access_rdata = {ID_BASE, revision};
      ADDR_CONTROL: access_rdata = {31'd0, control};
      ADDR_STATUS: access_rdata = {26'd0, status_queue_full, in_block, lane_busy};
      ADDR_DROP_COUNT: access_rdata = {16'd0, drop_count};
      ADDR_LENGTH_COUNT: access_rdata = {16'd0, length_count};
      ADDR_BLOCK_COUNT: access_rdata = block_count;
      ADDR_IRQ_STATUS: access_rdata = {30'd0, irq_status};
      ADDR_IRQ_ENABLE: access_rdata = {30'd0, irq_enable};
      ADDR_LAST_DROP: access_rdata = {25'd0, last_drop};
      default: access_error = 1'b1;
    endcase
  end

endmodule
