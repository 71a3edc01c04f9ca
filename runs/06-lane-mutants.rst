Mutant draw of the lane
=======================

The lane's own mutant check (``signoff run signoff/ratematch_lane.toml --only lock,design,bench,mutants``)
plants each mutant in all four lane instances of the top-level testbench. It caught 21 of 30 mutants in
the draw over all modules, against 26 needed, and 16 of 20 in control logic, against 14.

Tests added
-----------

Three survivors change data that a lane emits, but only for buffers that no case held:

- 2, ``rm_lane_sel_plan.sv`` line 174. The end flag of LDPC pointer 4 is wrong when its run ends on
  bit 63 of a word, so the pointer gives up the word too early and reads the next run one word late.
  No case had pointer 4 of a Qm 6 or 8 block reach such a run end.
- 25, ``rm_lane_sel_fetch.sv`` line 130. Pointer 4 of set 1 reads a word for a run that needs none,
  which is the run after the filler when it lies inside the last word of the run before it.
- 23, ``rm_lane_sel_column.sv`` line 31. The v1 fetcher of set 0 takes row 0 of the last interlaced
  column for a data bit when it is NULL, and reads one word too many. This needs a buffer that ends one
  or two positions into a column whose row 0 is NULL in v1 and not NULL with bit 3 of P(c) inverted.

The sweep and stall runs now fill the lanes again at each descriptor listed in the case's
``refills.hex``, after every earlier block has left. A refill group of eight blocks goes to lanes 0, 0,
1, 1, 2, 2, 3 and 3 like the first eight, and every block of a group carries the same behaviour, so
each lane meets it in both buffer sets. The existing blocks of both sweeps are unchanged. With
``+show_blocks`` every refill group of both sweep runs went to lanes 0, 0, 1, 1, 2, 2, 3 and 3. In the
NR stall run a long source gap ended the fill of the last group after one block, so that group went
where the lanes freed.

==========  ==========================================================================================
Case        Refill group
==========  ==========================================================================================
nr_sweep    Base graph 1, Zc = 4, F = 10, Ncb = 128, Qm 8. The run after the filler lies in word 1,
            which ends the run before it, and ends on bit 63. Every pointer wraps once.
nr_sweep    The same buffer with F = 20, whose filler crosses from word 0 to word 1, so that the
            shared-word flags of each set change from one block to the next
nr_sweep    Base graph 1, Zc = 128, Ncb = 8448, rv 3, Qm 8 and 6, with pointer 4 and above reading
            past bit 8192
lte_sweep   K = 1024, Ncb = 1387, which ends one position into interlaced column 5 (P(c) = 20,
            N_D + F = 28), read about twice
==========  ==========================================================================================

The last two NR groups were aimed at survivors 18 and 101 of the top's second draw (``--seed 2``). That
draw now catches 18, pointer 4 of set 1 reading above bit 8192 in lane 3, in the NR sweep. 101 still
survives. Its ``ready`` flag, stuck at 1, rises one cycle early only for turbo blocks, whose first beat
waits for the column queue in any case, and the port traces of both sweeps were the same, cycle for
cycle, with and without it.

Each group was first run as a case of its own on the mutated bench of the first draw. Mutant 2 failed
blocks in lanes 0, 1 and 2 before the bench reached its error limit, mutant 25 failed the set-1 block of
every lane, and mutant 23 the set-0 block of every lane::

    BENCH FAIL cycle 270: mismatch: tag 2 lane 1 word 4 of 17: expected data c7b61faed934b375 ...
    BENCH FAIL cycle 358: mismatch: tag 1 lane 0 word 9 of 16: expected data 4e3e0e642b96793d ...

Results
-------

==============================  ===================  ===================
Draw                            All modules          Control logic
==============================  ===================  ===================
Lane, before                    21 of 30 (70%)       16 of 20 (80%)
Lane, after                     24 of 30 (80%)       16 of 20 (80%)
Top, after                      28 of 30 (93.3%)     16 of 20 (80%)
Top, second draw, after         27 of 30 (90%)       15 of 20 (75%)
==============================  ===================  ===================

The top's draw (``--only lock,design,bench,coverage,mutants``) passes with the same figures as the last
draw recorded for it, and coverage passes. Its survivors are 10 and 15 (all), which the record Mutant
draws at the top describes, and 91, 97, 103 and 110 (control). The second draw caught 26 of 30 before.
The model tests pass (164).

The four runs that gained refill groups grew from 55,412 to 69,234 cycles, and the twelve runs took
8.6 s of simulation in the bench check, against 6.9 s before.

Survivors left
--------------

The lane's draw still fails. Six mutants of the draw over all modules survive, and no input that the
specification allows shows them at a port.

- 1, ``rm_lane_sel_column.sv`` line 35, changes ``null_rows`` only when more rows are NULL than the
  column has, which needs N_D + F > 64 at R = 2. The range checks give N_D + F <= 32 R - 5.
- 7, ``rm_lane_writer.sv`` line 92, drops bit 0 of the drain offset from the write mask, which is
  shifted out whenever the column pitch is 2 or more. R >= 2 makes it so.
- 9, ``rm_lane_sel_stream.sv`` line 80, keeps a word whose last bit the head of a run has just taken,
  and releases it with the next beat. Only base graph 1 with Zc = 3, Qm 2 and filler reaches it. A
  case of such blocks gave the same port trace, cycle for cycle, with and without the mutant.
- 15, ``rm_lane_sequencer.sv`` line 93, holds ingest credits during an LDPC block while the gearbox is
  still busy with the turbo block before it, and frees them between blocks. In a case of turbo blocks
  each followed by an LDPC block in the same lane, the lowest LDPC ingest rate fell from 52.8 to
  52.1 Gb/s. The specification allows a lower LDPC ingest rate while the target lane is still draining
  a turbo block (section Throughput), so no test can fail on it.
- 17 and 26 keep a clock gate shut during reset in front of registers that have no reset (a tile cell,
  a cache slot). The selector reads a cache slot, and the writer keeps a tile cell, only after a fill
  has written it, so the value that such a register holds after reset is never used.

Mutants 1 and 7 are proved equivalent under the ranges that the parameter unit gives a lane for every
accepted descriptor. ``tests/formal/lane_mutants.py`` applies each mutation to a copy of its module,
proves the copy equal to the original with the range assumed, and shows that the proof fails without
it. It runs outside CI::

    column_null_rows: rm_lane_sel_column.sv line 35, bit 0 of rows[1:0] in the null_rows select stuck at 1
      with the contract ((rows >= 8'd2) && ({6'd0, null_v01} <= {rows, 5'd0} - 13'd5)): proved
      without the contract: not proved
    writer_mask: rm_lane_writer.sv line 92, bit 0 of drain_offset stuck at 0 in the write mask
      with the contract (drain_pitch_log2 >= 4'd1): proved
      without the contract: not proved
    PROOFS PASS

The logs give ``SAT proof finished - no model found: SUCCESS!`` for the column and ``Of those cells 2936
are proven and 0 are unproven.`` for the writer, and without the contract a counterexample and 64
unproven mask bits.

Mutants 9, 17 and 26 have no finished proof. Their argument rests on the selector as a whole, which no
proof here covers. The control survivors 93, 99, 108 and 110 are not answered either.
93 changes the walk's interlaced flag only before the first block after reset, 108 is another
reset-only clock gate, and 110 changes a pointer that is idle at Qm 2 and 4, the only orders at which
a beat is split. 99 was not analysed further, because the control draw passes.
