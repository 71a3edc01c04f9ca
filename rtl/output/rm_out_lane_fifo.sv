// Lane input buffer

module rm_out_lane_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       emit_valid,
  input  logic [7:0] emit_data,
  input  logic [3:0] emit_bits,
  input  logic       emit_first,
  input  logic       emit_last,
  input  logic [5:0] emit_tag,
  output logic       emit_credit,
  output logic       beat_valid,
  output logic [7:0] beat_data,
  output logic [3:0] beat_bits,
  output logic       beat_first,
  output logic       beat_last,
  output logic [5:0] beat_tag,
  input  logic       beat_take
);

  // The head register and the storage hold the lane's 16 credits between them
  localparam int DEPTH = 15;
  localparam int WIDTH = 20;

  logic             input_valid;
  logic [WIDTH-1:0] input_beat;
  logic [WIDTH-1:0] storage [DEPTH];
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [3:0]       stored;
  logic             head_valid;
  logic [WIDTH-1:0] head_beat;
  logic             head_load;
  logic             from_storage;
  logic             bypass;
  logic             store;
  logic [WIDTH-1:0] oldest;

  function automatic logic [3:0] next_pointer(input logic [3:0] pointer);
    next_pointer = (pointer == 4'(DEPTH - 1)) ? 4'd0 : pointer + 4'd1;
  endfunction

  // Register the emit bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= emit_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_beat <= {emit_tag, emit_last, emit_first, emit_bits, emit_data};
  end

  // Refill the head from the storage, or straight from the input when the storage is empty
  assign head_load = !head_valid || beat_take;
  assign from_storage = head_load && (stored != 4'd0);
  assign bypass = head_load && (stored == 4'd0) && input_valid;
  assign store = input_valid && !bypass;

  always_ff @(posedge clk) begin
    if (store) begin
      storage[write_pointer] <= input_beat;
    end
  end

  always_comb begin
    oldest = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (read_pointer == 4'(k)) begin
        oldest = storage[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (from_storage) begin
      head_beat <= oldest;
    end else if (bypass) begin
      head_beat <= input_beat;
    end
  end

  // Move the pointers and return a credit per beat taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      head_valid <= 1'b0;
      emit_credit <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (from_storage) begin
        read_pointer <= next_pointer(read_pointer);
      end
      stored <= stored + 4'(store) - 4'(from_storage);
      if (head_load) begin
        head_valid <= from_storage || bypass;
      end
      emit_credit <= beat_take;
    end
  end

  // Present the oldest beat
  assign beat_valid = head_valid;
  assign {beat_tag, beat_last, beat_first, beat_bits, beat_data} = head_beat;

endmodule
