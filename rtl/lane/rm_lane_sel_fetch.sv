// Word fetch of one pointer cache bank

module rm_lane_sel_fetch #(
  // Turbo stream served by this cache, 3 for none
  parameter int STREAM = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        stop,
  input  logic        lte,
  input  logic        used,

  // LDPC runs
  input  logic        has_filler,
  input  logic        init_type,
  input  logic [8:0]  init_first,
  input  logic        a_fetch,
  input  logic [8:0]  a_first,
  input  logic [8:0]  a_last,
  input  logic        b_fetch,
  input  logic [8:0]  b_first,
  input  logic [8:0]  b_last,

  // Turbo geometry
  input  logic [4:0]  start_column,
  input  logic [14:0] start_remaining,
  input  logic [7:0]  rows,
  input  logic [8:0]  double_rows,
  input  logic [3:0]  pitch_log2,
  input  logic [6:0]  null_v01,
  input  logic [4:0]  dummy,
  input  logic [14:0] interlaced_size,

  // Read request
  input  logic        slot_free,
  input  logic        grant,
  output logic        request,
  output logic [1:0]  request_macro,
  output logic [6:0]  request_address
);

  logic enabled;
  logic run_take;

  // Alternate the LDPC runs before and after the filler once the start run is fetched
  logic       ldpc_type;
  logic       ldpc_fetch;
  logic [8:0] ldpc_first;
  logic [8:0] ldpc_last;

  assign ldpc_fetch = ldpc_type ? b_fetch : a_fetch;
  assign ldpc_first = ldpc_type ? b_first : a_first;
  assign ldpc_last = ldpc_type ? b_last : a_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ldpc_type <= 1'b0;
    end else if (start) begin
      ldpc_type <= has_filler && !init_type;
    end else if (run_take && !lte) begin
      ldpc_type <= has_filler && !ldpc_type;
    end
  end

  // Next run in turbo mode
  logic       turbo_valid;
  logic       turbo_fetch;
  logic [8:0] turbo_first;
  logic [8:0] turbo_last;

  if (STREAM < 3) begin : g_turbo
    rm_lane_sel_runs #(
      .STREAM(STREAM)
    ) u_runs (
      .clk            (clk),
      .rst_n          (rst_n),
      .start          (start && lte && used),
      .start_column   (start_column),
      .start_remaining(start_remaining),
      .rows           (rows),
      .double_rows    (double_rows),
      .pitch_log2     (pitch_log2),
      .null_v01       (null_v01),
      .dummy          (dummy),
      .interlaced_size(interlaced_size),
      .take           (run_take && lte),
      .run_valid      (turbo_valid),
      .run_fetch      (turbo_fetch),
      .run_first      (turbo_first),
      .run_last       (turbo_last)
    );
  end else begin : g_no_turbo
    assign turbo_valid = 1'b0;
    assign turbo_fetch = 1'b0;
    assign turbo_first = 9'd0;
    assign turbo_last = 9'd0;

    logic unused;

    assign unused = ^{start_column, start_remaining, rows, double_rows, pitch_log2, null_v01, dummy,
                      interlaced_size};
  end

  logic       next_valid;
  logic       next_fetch;
  logic [8:0] next_first;
  logic [8:0] next_last;

  assign next_valid = lte ? turbo_valid : 1'b1;
  assign next_fetch = lte ? turbo_fetch : ldpc_fetch;
  assign next_first = lte ? turbo_first : ldpc_first;
  assign next_last = lte ? turbo_last : ldpc_last;

  // LDPC word w lives in macro (w + w / 4) mod 4 of the set
  function automatic logic [1:0] ldpc_macro(input logic [3:0] word_index);
    return word_index[1:0] + word_index[3:2];
  endfunction

  // Step through the words of the current run, then take the next run
  logic       active;
  logic [8:0] word;
  logic [8:0] last;
  logic [1:0] word_macro;
  logic [8:0] candidate;
  logic [8:0] following;
  logic       wanted;

  assign candidate = active ? word : next_first;
  assign wanted = active || (next_valid && next_fetch);
  assign request = enabled && slot_free && wanted;
  assign run_take = enabled && !active && next_valid && (!next_fetch || grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      active <= 1'b0;
    end else if (start) begin
      enabled <= used;
      active <= !lte;
    end else if (stop) begin
      enabled <= 1'b0;
    end else if (grant) begin
      active <= candidate != (active ? last : next_last);
    end
  end

  // Start an LDPC pointer inside its first run, and keep the macro of the next word ready
  assign following = candidate + 9'd1;

  always_ff @(posedge clk) begin
    if (start) begin
      word <= init_first;
      word_macro <= ldpc_macro(init_first[3:0]);
      last <= init_type ? b_last : a_last;
    end else if (grant) begin
      word <= following;
      word_macro <= ldpc_macro(following[3:0]);
      if (!active) begin
        last <= next_last;
      end
    end
  end

  // Map the word to its macro and address
  always_comb begin
    if (lte) begin
      request_macro = 2'(STREAM);
      request_address = candidate[6:0];
    end else begin
      request_macro = active ? word_macro : ldpc_macro(ldpc_first[3:0]);
      request_address = candidate[8:2];
    end
  end

endmodule
