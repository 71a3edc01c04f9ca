// Beat position map

module rm_lane_sel_beat (
  input  logic        lte,
  input  logic [3:0]  qm,
  input  logic [2:0]  have,
  input  logic [3:0]  take,

  // Turbo tail in the current column and head in the next, and from wrap_start on column 0 of v0 behind a
  // cut column that the beat takes whole
  input  logic [3:0]  tail_count,
  input  logic [3:0]  wrap_start,
  input  logic        tail_interlaced,
  input  logic [1:0]  tail_v2_lead,
  input  logic        tail_phase,
  input  logic        head_interlaced,
  input  logic [1:0]  head_v2_lead,
  input  logic [11:0] tail_stream,

  output logic [7:0]  enable,
  output logic [23:0] source,
  output logic [23:0] index
);

  // Mark the v2 bits of the tail and of the head
  logic [7:0] tail_v2;
  logic [7:0] head_v2;
  logic [3:0] tail_prefix [9];
  logic [3:0] head_prefix [9];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (3'(i) < {1'b0, tail_v2_lead}) begin
        tail_v2[i] = tail_interlaced;
      end else begin
        tail_v2[i] = tail_interlaced && ((3'(i) - {1'b0, tail_v2_lead}) % 2 != {2'b00, tail_phase});
      end
      if (3'(i) < {1'b0, head_v2_lead}) begin
        head_v2[i] = head_interlaced;
      end else begin
        head_v2[i] = head_interlaced && ((3'(i) - {1'b0, head_v2_lead}) % 2 == 3'd1);
      end
    end
    tail_prefix[0] = 4'd0;
    head_prefix[0] = 4'd0;
    for (int i = 0; i < 8; i++) begin
      tail_prefix[i + 1] = tail_prefix[i] + {3'd0, tail_v2[i]};
      head_prefix[i + 1] = head_prefix[i] + {3'd0, head_v2[i]};
    end
  end

  // Give each taken bit its stream and its bit within the stream
  logic [1:0] turbo_stream [8];
  logic [2:0] turbo_index [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [3:0] h;
      logic [3:0] w;
      h = 4'(i) - tail_count;
      w = 4'(i) - wrap_start;
      if (4'(i) < tail_count) begin
        if (!tail_interlaced) begin
          turbo_stream[i] = 2'd0;
          turbo_index[i] = 3'(i);
        end else if (tail_v2[i]) begin
          turbo_stream[i] = 2'd2;
          turbo_index[i] = tail_prefix[i][2:0];
        end else begin
          turbo_stream[i] = 2'd1;
          turbo_index[i] = 3'(4'(i) - tail_prefix[i]);
        end
      end else if (4'(i) >= wrap_start) begin
        turbo_stream[i] = 2'd0;
        turbo_index[i] = 3'(tail_stream[3:0] + w);
      end else begin
        if (!head_interlaced) begin
          turbo_stream[i] = 2'd0;
          turbo_index[i] = 3'(tail_stream[3:0] + h);
        end else if (head_v2[h[2:0]]) begin
          turbo_stream[i] = 2'd2;
          turbo_index[i] = 3'(tail_stream[11:8] + head_prefix[{1'b0, h[2:0]}]);
        end else begin
          turbo_stream[i] = 2'd1;
          turbo_index[i] = 3'(tail_stream[7:4] + h - head_prefix[{1'b0, h[2:0]}]);
        end
      end
    end
  end

  // Place the taken bits after the bits the beat already holds
  always_comb begin
    for (int position = 0; position < 8; position++) begin
      logic [3:0] i;
      i = 4'(position) - {1'b0, have};
      enable[position] = (4'(position) >= {1'b0, have}) && (i < take);
      if (lte) begin
        source[3 * position +: 3] = {1'b0, turbo_stream[i[2:0]]};
        index[3 * position +: 3] = turbo_index[i[2:0]];
      end else begin
        case (qm)
          4'd2: begin
            source[3 * position +: 3] = {2'b00, 1'(position)};
            index[3 * position +: 3] = {1'b0, 2'(position >> 1) - have[2:1]};
          end
          4'd4: begin
            source[3 * position +: 3] = {1'b0, 2'(position)};
            index[3 * position +: 3] = {2'b00, 1'(position >> 2) - have[2]};
          end
          default: begin
            source[3 * position +: 3] = 3'(position);
            index[3 * position +: 3] = 3'd0;
          end
        endcase
      end
    end
  end

endmodule
