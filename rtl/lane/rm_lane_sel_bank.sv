// Block parameters of one cache bank

module rm_lane_sel_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic         finished,

  input  logic [1:0]   next_mode,
  input  logic [3:0]   next_qm,
  input  logic [17:0]  next_e,
  input  logic [14:0]  next_ncb,
  input  logic [5:0]   next_tag,
  input  logic [7:0]   next_rows,
  input  logic [3:0]   next_pitch_log2,
  input  logic [6:0]   next_null_v01,
  input  logic [4:0]   next_dummy,
  input  logic [6:0]   next_k0_col,
  input  logic [47:0]  next_start_offset,
  input  logic [14:0]  next_filler_start,
  input  logic [14:0]  next_filler_end,
  input  logic [9:0]   next_packed_interlaced,
  input  logic [8:0]   next_packed_head,
  input  logic [7:0]   next_start_nulls,

  output logic         busy,
  output logic         ready,
  output logic         fetch_start,
  output logic         column_start,

  // Block
  output logic         lte,
  output logic [3:0]   qm,
  output logic [17:0]  e,
  output logic [5:0]   tag,
  output logic [14:0]  ncb,

  // LDPC runs and pointers
  output logic         has_filler,
  output logic [14:0]  length_a,
  output logic [14:0]  length_b,
  output logic [5:0]   offset_b,
  output logic         same_a,
  output logic         same_b,
  output logic         a_fetch,
  output logic [8:0]   a_first,
  output logic [8:0]   a_last,
  output logic         b_fetch,
  output logic [8:0]   b_first,
  output logic [8:0]   b_last,
  output logic [47:0]  init_offset,
  output logic         resident,
  output logic [1:0]   period,
  output logic         middle_fits,

  // Turbo geometry
  output logic [7:0]   rows,
  output logic [8:0]   double_rows,
  output logic [3:0]   pitch_log2,
  output logic [6:0]   null_v01,
  output logic [4:0]   dummy,
  output logic         has_interlaced,
  output logic [14:0]  interlaced_size,
  output logic         start_interlaced,
  output logic [4:0]   start_column,
  output logic [14:0]  start_remaining,

  // Packed short turbo block
  output logic         packed_block,
  output logic [9:0]   packed_split,
  output logic [9:0]   packed_length,
  output logic [9:0]   packed_start,
  output logic [6:0]   packed_head
);

  logic setup1;
  logic setup2;

  // Capture the LDPC run bounds while the inputs are offered
  logic [8:0]  b_start;
  logic        in_filler;
  logic [14:0] in_length_a;

  assign in_filler = next_filler_start != next_filler_end;
  assign in_length_a = in_filler ? next_filler_start : next_ncb;

  always_ff @(posedge clk) begin
    if (load) begin
      lte <= next_mode == 2'd0;
      qm <= next_qm;
      e <= next_e;
      tag <= next_tag;
      ncb <= next_ncb;
      has_filler <= in_filler;
      length_a <= in_length_a;
      length_b <= next_ncb - next_filler_end;
      offset_b <= next_filler_end[5:0];
      a_last <= 9'((in_length_a - 15'd1) >> 6);
      b_last <= 9'((next_ncb - 15'd1) >> 6);
      b_start <= next_filler_end[14:6];
    end
  end

  // Merge a word shared by consecutive runs a cycle later, before the fetchers leave their start run
  logic       merged_a;
  logic       merged_b;
  logic [8:0] merged_b_first;

  assign merged_a = b_last == 9'd0;
  assign merged_b = has_filler && (b_start == a_last);
  assign merged_b_first = b_start + {8'd0, merged_b};

  // Count the words that a pointer fetches in one pass of the buffer. A pass of four words or fewer stays in
  // the caches of four words, and one of three words or fewer in every cache, because a pointer that wraps
  // every few beats outruns the refill of its slots.
  logic [9:0] words_a;
  logic [9:0] words_b;
  logic [9:0] words;

  assign words_a = {1'b0, a_last} + 10'd1 - {9'd0, merged_a};
  assign words_b = {1'b0, b_last} + 10'd1 - {1'b0, merged_b_first};
  assign words = has_filler ? words_a + words_b : words_a;

  // Mark a resident pass and its length, where a period of 0 stands for all four slots. Let a beat take the
  // whole run before the filler where its words fit the queue. Outside a resident pass that needs a last word
  // of at least two bits or a run after the filler that starts below bit 62, so that the tail or the head of
  // the beat stays in one word.
  always_ff @(posedge clk) begin
    if (!rst_n || load) begin
      resident <= 1'b0;
      period <= 2'd0;
      middle_fits <= 1'b0;
    end else if (setup1) begin
      resident <= !lte && (words <= 10'd4);
      middle_fits <= !lte && ((words <= 10'd4) || (ncb[5:0] != 6'd1) || (offset_b <= 6'd61));
      if (lte || (words > 10'd3)) begin
        period <= 2'd0;
      end else if (words == 10'd0) begin
        period <= 2'd1;
      end else begin
        period <= words[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup1) begin
      same_a <= merged_a;
      same_b <= merged_b;
      a_fetch <= {8'd0, merged_a} <= a_last;
      a_first <= {8'd0, merged_a};
      b_fetch <= merged_b_first <= b_last;
      b_first <= merged_b_first;
    end
  end

  // Keep each pointer's first bit offset for the word tracker
  for (genvar pointer = 0; pointer < 8; pointer++) begin : g_pointer
    always_ff @(posedge clk) begin
      if (load) begin
        init_offset[6 * pointer +: 6] <= next_start_offset[6 * pointer +: 6];
      end
    end
  end

  // Turbo geometry and the product k0 = k0_col x R
  logic [6:0]  k0_col;
  logic [14:0] k0;

  always_ff @(posedge clk) begin
    if (load) begin
      rows <= next_rows;
      double_rows <= {next_rows, 1'b0};
      pitch_log2 <= next_pitch_log2;
      null_v01 <= next_null_v01;
      dummy <= next_dummy;
      k0_col <= next_k0_col;
      k0 <= {8'd0, next_k0_col} * {7'd0, next_rows};
    end
  end

  // Derive the start of the walks a cycle later
  logic [14:0] v0_size;

  assign v0_size = {2'b00, rows, 5'd0};

  always_ff @(posedge clk) begin
    if (setup1) begin
      has_interlaced <= ncb != v0_size;
      interlaced_size <= ncb - v0_size;
      start_interlaced <= k0_col >= 7'd32;
      start_column <= (k0_col >= 7'd32) ? 5'((k0_col - 7'd32) >> 1) : k0_col[4:0];
      start_remaining <= ncb - k0;
    end
  end

  // A packed block holds v0's non-null bits, K + 4 - F of them, and then the interlaced bits below Ncb
  logic [9:0] interlaced_bits;
  logic [8:0] head_bits;
  logic [7:0] start_nulls;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packed_block <= 1'b0;
    end else if (load) begin
      packed_block <= (next_mode == 2'd0) && (next_rows <= 8'd10);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      packed_split <= {next_rows[4:0], 5'd0} - {3'd0, next_null_v01};
      interlaced_bits <= next_packed_interlaced;
      head_bits <= next_packed_head;
      start_nulls <= next_start_nulls;
    end
  end

  // Count the stream bits ahead of k0, which starts a column of v0 or of the interlaced part
  always_ff @(posedge clk) begin
    if (setup1) begin
      packed_length <= packed_split + interlaced_bits;
      if (k0_col >= 7'd32) begin
        packed_start <= packed_split + k0[9:0] - {rows[4:0], 5'd0} - {2'd0, start_nulls};
      end else begin
        packed_start <= k0[9:0] - {2'd0, start_nulls};
      end
    end
  end

  // Repeat the stream's first bits past its end, bit i being stream bit i mod L', for beats that wrap. The
  // interlaced part starts at L_A >= 5, so bits 0 and 1 of its head are enough.
  for (genvar index = 0; index < 7; index++) begin : g_head
    logic [9:0] wrapped;
    logic       second;

    assign wrapped = (10'(index) < packed_length) ? 10'(index) : 10'(index) - packed_length;
    assign second = wrapped[0] ^ packed_split[0];

    always_ff @(posedge clk) begin
      if (setup2) begin
        packed_head[index] <= (wrapped < packed_split) ? head_bits[{1'b0, wrapped[2:0]}]
                                                       : (second ? head_bits[8] : head_bits[7]);
      end
    end
  end

  // Start LDPC fetch a cycle after the load, and the turbo walks two cycles after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      ready <= 1'b0;
      setup1 <= 1'b0;
      setup2 <= 1'b0;
    end else begin
      setup1 <= load;
      setup2 <= setup1;
      if (load) begin
        busy <= 1'b1;
        ready <= 1'b0;
      end else begin
        if (finished) begin
          busy <= 1'b0;
        end
        if (lte ? setup2 : setup1) begin
          ready <= 1'b1;
        end
      end
    end
  end

  assign fetch_start = lte ? setup2 : setup1;
  assign column_start = lte && !packed_block && setup2;

endmodule
