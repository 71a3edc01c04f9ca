// Read arbiter of one buffer set

module rm_lane_sel_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  request,
  input  logic [15:0] request_macro,
  input  logic [55:0] request_address,
  input  logic [7:0]  request_empty,
  input  logic [7:0]  request_short,
  input  logic [3:0]  direct,
  input  logic [27:0] direct_address,
  output logic [7:0]  grant,
  output logic [3:0]  rd_en,
  output logic [27:0] rd_addr
);

  // Keep the lowest set bit
  function automatic logic [7:0] lowest(input logic [7:0] bits);
    return bits & (~bits + 8'd1);
  endfunction

  // Serve caches with an empty queue first, then caches that hold one word, then the lowest index. A pointer
  // whose first word gives it one bit needs its next word a beat later, and the index order alone kept the
  // higher caches waiting on a crowded macro.
  logic [7:0] chosen [4];
  logic [3:0] granted;
  logic [6:0] address [4];

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      logic [7:0] asking;
      logic [7:0] urgent;
      logic [7:0] short;

      for (int cache = 0; cache < 8; cache++) begin
        asking[cache] = request[cache] && (request_macro[2 * cache +: 2] == 2'(macro));
      end
      urgent = asking & request_empty;
      short = asking & request_short;
      if (urgent != 8'd0) begin
        chosen[macro] = lowest(urgent);
      end else if (short != 8'd0) begin
        chosen[macro] = lowest(short);
      end else begin
        chosen[macro] = lowest(asking);
      end
      granted[macro] = asking != 8'd0;
      address[macro] = '0;
      for (int cache = 0; cache < 8; cache++) begin
        address[macro] = address[macro] | ({7{chosen[macro][cache]}} & request_address[7 * cache +: 7]);
      end
    end

    // Grant every cache that asks its macro for the chosen word too, since each cache captures the shared
    // read bus by its own tag. The pointers of a short pass ask for the same few words.
    for (int cache = 0; cache < 8; cache++) begin
      grant[cache] = request[cache] && (request_address[7 * cache +: 7] == address[request_macro[2 * cache +: 2]]);
    end
  end

  // Register the macro read ports. Direct reads of a packed block come only while no cache of the set asks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= '0;
    end else begin
      rd_en <= granted | direct;
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      if (direct[macro]) begin
        rd_addr[7 * macro +: 7] <= direct_address[7 * macro +: 7];
      end else if (granted[macro]) begin
        rd_addr[7 * macro +: 7] <= address[macro];
      end
    end
  end

endmodule
