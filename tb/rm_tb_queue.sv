// Descriptor queue and STATUS bit 5

module rm_tb_queue #(
  parameter bit FULL_BIT = 1
);

  localparam int ENTRIES = 8;
  localparam int HISTORY = 1024;

  // STATUS may follow the queue a few clk cycles late
  localparam int STATUS_LAG = 8;

  // Entries in use since the last core reset, at most. An entry is taken when the top steers a descriptor, after its
  // second beat, and freed when the top sends the block's read parameters to its lane. That comes before the lane's
  // first read of the block and so before the block's first word on the port, where the bench frees it.
  int first_block = 0;
  int taken = 0;
  int freed = 0;
  int upper [HISTORY];

  // most descriptors queued since the last restart
  int peak = 0;

  // read counts
  int reads = 0;
  int set_reads = 0;
  int clear_reads = 0;
  int errors = 0;

  function automatic void complain(longint cycle, string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d: STATUS %s", cycle, text);
    end
  endfunction

  // Forget the traffic before a core reset, which empties the queue
  function automatic void clear();
    first_block = ratematch_tb.u_scoreboard.block_count;
    taken = 0;
    freed = 0;
  endfunction

  function automatic void descriptor(int b);
    if (b >= first_block) begin
      taken++;
    end
  endfunction

  function automatic void block_started(int b);
    if (b >= first_block) begin
      freed++;
    end
  endfunction

  function automatic void sample(longint cycle);
    upper[int'(cycle % HISTORY)] = taken - freed;
    peak = taken - freed > peak ? taken - freed : peak;
  endfunction

  function automatic void restart_peak();
    peak = taken - freed;
  endfunction

  function automatic bit reached_full();
    return peak >= ENTRIES;
  endfunction

  // Check a STATUS value that the core read between two cycles. Bit 5 may be 1 only if the queue could have been
  // full in that time.
  function automatic void check(logic [31:0] value, longint start, longint stop, string what);
    int most;
    if (stop - start + STATUS_LAG >= HISTORY || start < STATUS_LAG) begin
      complain(stop, $sformatf("%s: read took %0d cycles, beyond the queue history", what, stop - start));
      return;
    end
    most = 0;
    for (longint c = start - STATUS_LAG; c <= stop; c++) begin
      most = upper[int'(c % HISTORY)] > most ? upper[int'(c % HISTORY)] : most;
    end
    reads++;
    if (value[31:6] !== '0) begin
      complain(stop, $sformatf("%s: 0x%08h sets unlisted bits", what, value));
    end
    if (value[5] === 1'b1 && !FULL_BIT) begin
      complain(stop, $sformatf("%s: 0x%08h sets bit 5, which this stepping does not have", what, value));
    end else if (value[5] === 1'b1 && most < ENTRIES) begin
      complain(stop, $sformatf("%s: 0x%08h shows the descriptor queue full with at most %0d descriptors in it", what,
                               value, most));
    end

    // Count the reads that show the bit set, and clear after that
    if (value[5] === 1'b1) begin
      set_reads++;
    end else if (set_reads > 0 && value[5] === 1'b0 && most < ENTRIES) begin
      clear_reads++;
    end
  endfunction

  function automatic void report();
    $display("descriptor queue: %0d STATUS reads, bit 5 set in %0d, clear after it in %0d", reads, set_reads,
             clear_reads);
  endfunction

endmodule
