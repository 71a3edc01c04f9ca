// Mapper port stage

module rm_out_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         any_request,
  input  logic [1:0]   word_lane,
  input  logic [255:0] word_data,
  input  logic [27:0]  word_bits,
  input  logic [3:0]   word_first,
  input  logic [3:0]   word_last,
  input  logic [23:0]  word_tag,
  output logic         load,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_tkeep,
  output logic [15:0]  m_axis_tuser
);

  logic        port_clock;
  logic [6:0]  selected_bits;
  logic [7:0]  selected_keep;

  // Load when the stage is empty or its word is taken. m_axis_tready reaches the load enable
  // unregistered, so a word is never sent twice nor withdrawn.
  assign load = any_request && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      m_axis_tvalid <= any_request;
    end
  end

  // Mark every byte that holds a valid bit
  assign selected_bits = word_bits[7*word_lane +: 7];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      selected_keep[j] = (selected_bits > 7'(8 * j));
    end
  end

  // Hold the word behind a clock gate until it is taken
  rm_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .reset_active(!rst_n),
    .gclk        (port_clock)
  );

  always_ff @(posedge port_clock) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
    end else begin
      m_axis_tdata <= word_data[64*word_lane +: 64];
      m_axis_tkeep <= selected_keep;
      m_axis_tlast <= word_last[word_lane];
      m_axis_tuser <= {word_first[word_lane], word_tag[6*word_lane +: 6], word_lane, selected_bits};
    end
  end

endmodule
