// Lane block buffer, two sets of four macros

module rm_lane_buffer (
  input  logic         clk,
  input  logic         scan_en,

  // Write ports, 4 * set + macro
  input  logic [7:0]   wr_en,
  input  logic [55:0]  wr_addr,
  input  logic [511:0] wr_data,
  input  logic [511:0] wr_mask,

  // Read ports, data in the cycle after the enable
  input  logic [7:0]   rd_en,
  input  logic [55:0]  rd_addr,
  output logic [511:0] rd_data
);

  for (genvar index = 0; index < 8; index++) begin : g_macro
    rm_sram_128x64 u_sram (
      .clk    (clk),
      .scan_en(scan_en),
      .rd_en  (rd_en[index]),
      .rd_addr(rd_addr[7 * index +: 7]),
      .rd_data(rd_data[64 * index +: 64]),
      .wr_en  (wr_en[index]),
      .wr_addr(wr_addr[7 * index +: 7]),
      .wr_data(wr_data[64 * index +: 64]),
      .wr_mask(wr_mask[64 * index +: 64])
    );
  end

endmodule
