// Bench case vectors

module rm_tb_case;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_DESCRIPTORS = 2048;

  // beat kinds
  localparam int STRAY = 0;
  localparam int HEADER0 = 1;
  localparam int HEADER1 = 2;
  localparam int DATA = 3;

  logic [67:0] input_file  [0:MAX_BEATS];
  logic [63:0] blocks_file [0:MAX_DESCRIPTORS];
  logic [11:0] checks_file [0:MAX_DESCRIPTORS];
  logic [15:0] refills_file [0:MAX_DESCRIPTORS];

  string name = "";
  int    beat_count = 0;
  int    descriptor_count = 0;
  int    errors = 0;

  // per beat
  int beat_descriptor [MAX_BEATS];
  int beat_kind       [MAX_BEATS];

  // per descriptor, from the beats
  int desc_header0    [MAX_DESCRIPTORS];
  int desc_header1    [MAX_DESCRIPTORS];
  int desc_data_first [MAX_DESCRIPTORS];
  int desc_data_last  [MAX_DESCRIPTORS];
  int desc_data_count [MAX_DESCRIPTORS];

  // per descriptor, from blocks.hex and checks.hex
  bit desc_dropped      [MAX_DESCRIPTORS];
  int desc_mode         [MAX_DESCRIPTORS];
  int desc_qm           [MAX_DESCRIPTORS];
  int desc_tag          [MAX_DESCRIPTORS];
  int desc_words        [MAX_DESCRIPTORS];
  bit desc_first        [MAX_DESCRIPTORS];
  int desc_rv           [MAX_DESCRIPTORS];
  int desc_e            [MAX_DESCRIPTORS];
  int desc_k            [MAX_DESCRIPTORS];
  int desc_conflicts    [MAX_DESCRIPTORS];
  int desc_checks       [MAX_DESCRIPTORS];
  bit desc_length_error [MAX_DESCRIPTORS];
  int desc_beats        [MAX_DESCRIPTORS];
  int desc_expect_start [MAX_DESCRIPTORS];

  // descriptors at which the sweep and stall runs fill the lanes again, from refills.hex
  int refill_count = 0;
  int refill_at [MAX_DESCRIPTORS];

  int dropped_count;
  int length_error_count;
  int last_drop_bits;
  int accepted_count;
  int word_total;

  function automatic void complain(string text);
    errors++;
    $display("BENCH FAIL case %s: %s", name, text);
  endfunction

  function automatic logic [63:0] data(int beat);
    return input_file[beat + 1][63:0];
  endfunction

  function automatic logic last(int beat);
    return input_file[beat + 1][64];
  endfunction

  function automatic logic user(int beat);
    return input_file[beat + 1][65];
  endfunction

  // Read the case files and split the beats into descriptors as the ingest does
  task automatic load(string case_name);
    string folder;
    int state;
    int index;
    int expect_position;
    logic [63:0] entry;

    name = case_name;
    folder = {"tests/cases/", case_name, "/"};

    // Mark the count lines so that a missing file shows
    input_file[0] = '1;
    blocks_file[0] = '1;
    checks_file[0] = '1;
    refills_file[0] = '1;
    $readmemh({folder, "input.hex"}, input_file);
    $readmemh({folder, "blocks.hex"}, blocks_file);
    $readmemh({folder, "checks.hex"}, checks_file);
    $readmemh({folder, "refills.hex"}, refills_file);
    if (input_file[0] === '1 || blocks_file[0] === '1 || checks_file[0] === '1 || refills_file[0] === '1) begin
      complain({"missing or empty files in ", folder});
      return;
    end
    beat_count = int'(input_file[0]);
    descriptor_count = int'(blocks_file[0]);
    if (beat_count > MAX_BEATS || descriptor_count > MAX_DESCRIPTORS || int'(checks_file[0]) != descriptor_count) begin
      complain($sformatf("counts out of range: %0d beats, %0d descriptors", beat_count, descriptor_count));
      return;
    end

    // Fields of each descriptor
    dropped_count = 0;
    length_error_count = 0;
    last_drop_bits = 0;
    accepted_count = 0;
    expect_position = 0;
    for (int d = 0; d < descriptor_count; d++) begin
      entry = blocks_file[d + 1];
      desc_dropped[d] = entry[60];
      desc_mode[d] = int'(entry[59:58]);
      desc_qm[d] = int'(entry[57:54]);
      desc_tag[d] = int'(entry[53:48]);
      desc_words[d] = int'(entry[47:32]);
      desc_first[d] = entry[31];
      desc_rv[d] = int'(entry[30:29]);
      desc_e[d] = int'(entry[17:0]);
      desc_conflicts[d] = int'(entry[21:18]);
      desc_checks[d] = int'(checks_file[d + 1][6:0]);
      desc_length_error[d] = checks_file[d + 1][8];
      desc_expect_start[d] = expect_position;
      expect_position += desc_words[d];
      if (desc_dropped[d]) begin
        dropped_count++;
        last_drop_bits = desc_checks[d];
      end else begin
        accepted_count++;
      end
      if (desc_length_error[d]) begin
        length_error_count++;
      end
    end
    word_total = expect_position;

    // Refill points, in increasing order inside the case
    refill_count = int'(refills_file[0]);
    if (refill_count >= descriptor_count) begin
      complain($sformatf("refills.hex lists %0d refills for %0d descriptors", refill_count, descriptor_count));
      return;
    end
    for (int r = 0; r < refill_count; r++) begin
      refill_at[r] = int'(refills_file[r + 1]);
      if (refill_at[r] <= (r == 0 ? 0 : refill_at[r - 1]) || refill_at[r] >= descriptor_count) begin
        complain($sformatf("refill %0d at descriptor %0d is out of order or range", r, refill_at[r]));
        return;
      end
    end

    // Walk the beats: a descriptor needs two beats with tuser set, then data runs to tlast
    state = HEADER0;
    index = 0;
    for (int b = 0; b < beat_count; b++) begin
      beat_descriptor[b] = -1;
      beat_kind[b] = STRAY;
      case (state)
        HEADER0: begin
          if (user(b)) begin
            if (index >= descriptor_count) begin
              complain($sformatf("beat %0d starts descriptor %0d, beyond blocks.hex", b, index));
              return;
            end
            desc_header0[index] = b;
            beat_descriptor[b] = index;
            beat_kind[b] = HEADER0;
            state = HEADER1;
          end
        end
        HEADER1: begin
          if (user(b)) begin
            desc_header1[index] = b;
            desc_data_first[index] = -1;
            beat_descriptor[b] = index;
            beat_kind[b] = HEADER1;
            state = DATA;
          end
        end
        default: begin
          if (desc_data_first[index] < 0) begin
            desc_data_first[index] = b;
            desc_data_count[index] = 0;
          end
          desc_data_count[index]++;
          beat_descriptor[b] = index;
          beat_kind[b] = DATA;
          if (last(b)) begin
            desc_data_last[index] = b;
            index++;
            state = HEADER0;
          end
        end
      endcase
    end
    if (state != HEADER0 || index != descriptor_count) begin
      complain($sformatf("beats hold %0d whole descriptors, blocks.hex lists %0d", index, descriptor_count));
      return;
    end

    // Cross-check the descriptor fields against blocks.hex
    for (int d = 0; d < descriptor_count; d++) begin
      entry = data(desc_header0[d]);
      desc_k[d] = int'(entry[17:4]);
      desc_beats[d] = expected_beats(entry, data(desc_header1[d]));
      if (!desc_dropped[d] && desc_length_error[d] != (desc_data_count[d] != desc_beats[d])) begin
        complain($sformatf("descriptor %0d has %0d data beats for %0d expected, but checks.hex gives length error %b",
                           d, desc_data_count[d], desc_beats[d], desc_length_error[d]));
      end
      if (int'(entry[1:0]) != desc_mode[d] || int'(entry[55:52]) != desc_qm[d] || int'(entry[61:56]) != desc_tag[d]
          || int'(entry[49:32]) != desc_e[d] || entry[2] != desc_first[d] || int'(entry[51:50]) != desc_rv[d]) begin
        complain($sformatf("descriptor %0d at beat %0d differs from blocks.hex", d, desc_header0[d]));
      end
    end
    $display("case %s: %0d beats, %0d descriptors (%0d dropped, %0d length errors), %0d words, %0d refills", name,
             beat_count, descriptor_count, dropped_count, length_error_count, word_total, refill_count);
  endtask

  // Data beats that the ingest expects for a descriptor: ceil(3 (K + 4) / 64) in LTE, ceil(Ncb / 64) in NR
  function automatic int expected_beats(logic [63:0] beat0, logic [63:0] beat1);
    if (beat0[1:0] == 2'd0) begin
      return (3 * (int'(beat0[17:4]) + 4) + 63) / 64;
    end
    return (int'(beat1[14:0]) + 63) / 64;
  endfunction

  // Index of the first descriptor at or after d that opens a transport block, or -1
  function automatic int next_first(int d);
    for (int i = d; i < descriptor_count; i++) begin
      if (desc_first[i] && !desc_dropped[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

endmodule
