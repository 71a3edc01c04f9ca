// SRAM wrapper, 128 words of 64 bits, one read and one write port

module rm_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  // Clock each port only in the cycles that use it
  // The macro has no state that a reset sets, so its gates stay shut during a reset.
  logic read_clk;
  logic write_clk;

  rm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .reset_active(1'b0),
    .gclk        (read_clk)
  );

  rm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .reset_active(1'b0),
    .gclk        (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk     (read_clk),
    .ren_in   (rd_en),
    .raddr_in (rd_addr),
    .rdata_out(rd_data),
    .wclk     (write_clk),
    .wen_in   (wr_en),
    .waddr_in (wr_addr),
    .wdata_in (wr_data),
    .wmask_in (wr_mask)
  );

endmodule
