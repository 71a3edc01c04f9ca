// APB slave and register handshake, APB clock side

module rm_top_apb (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [1:0]  apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [1:0]  request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,

  input  logic        core_reset_n,
  input  logic        irq_line,
  output logic        irq
);

  // Capture the pins
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [1:0]  pwdata_q;

  always_ff @(posedge pclk) begin
    psel_q <= apb_psel;
    penable_q <= apb_penable;
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr;
    pwdata_q <= apb_pwdata;
  end

  // Leave these two synchronizers out of the APB reset. They then show the core's state in the first cycle after it.
  logic acknowledge_sync;
  logic core_up;

  rm_sync_bit #(.RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  rm_sync_bit #(.RESET_VALUE(1'b0)) u_core_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (core_reset_n),
    .q    (core_up)
  );

  rm_sync_bit #(.RESET_VALUE(1'b0)) u_irq_sync (
    .clk  (pclk),
    .rst_n(rst_n),
    .d    (irq_line),
    .q    (irq)
  );

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_REQUEST,
    APB_DONE,
    APB_SETTLE
  } apb_state_t;

  apb_state_t state;
  logic       launch;
  logic       complete;
  logic       complete_error;
  logic       complete_ok;

  // Launch or refuse the access in its access phase
  logic access;
  assign access = psel_q & penable_q;
  assign launch = (state == APB_IDLE) & access & core_up & !acknowledge_sync;
  assign complete_ok = (state == APB_REQUEST) & acknowledge_sync;
  assign complete_error = ((state == APB_IDLE) & access & !core_up)
                        | ((state == APB_REQUEST) & !acknowledge_sync & !core_up);
  assign complete = complete_ok | complete_error;

  // Ignore the two cycles after pready, whose captured pins still show the finished transfer.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= APB_IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= complete;
      case (state)
        APB_IDLE: begin
          if (complete_error) begin
            state <= APB_DONE;
          end else if (launch) begin
            state <= APB_REQUEST;
            request <= 1'b1;
          end
        end
        APB_REQUEST: begin
          if (complete) begin
            state <= APB_DONE;
            request <= 1'b0;
          end
        end
        APB_DONE: begin
          state <= APB_SETTLE;
        end
        default: begin
          state <= APB_IDLE;
        end
      endcase
    end
  end

  // Hold the request payload
  always_ff @(posedge pclk) begin
    if (launch) begin
      request_write <= pwrite_q;
      request_address <= paddr_q;
      request_wdata <= pwdata_q;
    end
  end

  // Register the response
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else if (complete_ok) begin
      apb_prdata <= (!request_write && !response_error) ? response_rdata : 32'd0;
      apb_pslverr <= response_error;
    end else if (complete_error) begin
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b1;
    end else begin
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end
  end

endmodule
