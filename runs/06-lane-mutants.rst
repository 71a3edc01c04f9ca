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

Third attempt
-------------

Mutant 9 is now caught. The other three still survive, so the lane's draw catches 25 of 30 and still
fails against the 26 it needs.

Survivor 9
~~~~~~~~~~

At Qm 2 a pointer's cache refills a slot three beats after the beat that frees it (the release, the
fetch grant and the two-cycle fill). Three slots keep up with a word a beat only if every word leaves
in the beat that takes its last bit. The mutant keeps word 0 one beat longer when the head of the run
after the filler ends on bit 63, which delays the next fetch by a beat. A pointer that wraps every
three or four beats meets this at every wrap and falls behind. Blocks that meet it less often showed
no difference at the ports.

The search used 22 cases of BG1 blocks at Zc = 3 and Qm 2 with random or swept F, Ncb, rv and E, about
1,800 blocks, run on the RTL bench and on the draw's mutated bench with mutant 9 selected. The word
cycles of each block were compared. In the swept cases (F = 40 to 56, Ncb = 66 to 80) the mutant
added more than the rate check's 3 cycles only to blocks with Ncb of 66 to 70 and 4 to 11 bits before
the filler. Two of them were added to the latency
case. The latency run holds ``m_axis_tready`` high, and the rate check skips a block whose words met a
port stall, which most blocks of the sweep runs do.

================================  =====  ===============================  ===============================
Block (BG1, Zc = 3, Qm 2)         Beats  RTL, first to last word          Mutant 9, first to last word
================================  =====  ===============================  ===============================
F = 54, Ncb = 66, rv 0, E = 820   103    101 cycles                       167 cycles
F = 54, Ncb = 68, rv 1, E = 820   103    101 cycles                       128 cycles
================================  =====  ===============================  ===============================

The mutated bench fails both blocks, one in each buffer set of lane 0, and the RTL passes::

    BENCH FAIL cycle 17489: rate: tag 11 (descriptor 11, lane 0): 167 cycles from first to last word for 103 beats
    BENCH FAIL cycle 17489: rate: tag 12 (descriptor 12, lane 0): 128 cycles from first to last word for 103 beats

Survivor 15
~~~~~~~~~~~

The specification (section Throughput) promises LDPC ingest at one beat a cycle only when the target
lane is not still draining a turbo block. The interface document (section Ingest stream) lets
``s_axis_tready`` fall during such an NR block until the lane has written the turbo block, which ends
within S = 112 cycles of the turbo block's last data beat. That is the only bound given.

The RTL holds back up to four ingest credits while the gearbox is active, except during LDPC data.
The mutant holds them during LDPC data instead, and not between blocks. In a case where a turbo
block of K = 6144 is followed in lane 0 by an NR block of 396 beats, the RTL dropped ``s_axis_tready``
within the NR block up to 25 cycles after the turbo block's last data beat. The mutant added one low
cycle, 28 cycles after it. For the mutant to break the bound, its extra low cycles would have to come
more than 80 cycles later. Only this case was run, and the specification gives no tighter bound, so
no test was written.

The interface document also says that ``s_axis_tready`` falls once the lane's ingest buffer is full.
The buffer is not visible at the ports, and the lane also holds credits back while the gearbox is
active, so the wording describes the cause only loosely. No check was written on it.

Survivors 17 and 26
~~~~~~~~~~~~~~~~~~~

Both mutants keep a clock gate shut during reset, so the register behind it (tile cells of bank 1,
row 3, columns 16 to 19, or slot 0 of bank 1 in cache 1) keeps its value from before the reset
instead of taking the data input. Neither register has a reset, and both are read only after a
write:

- A cache slot reaches the emit register only through a bit that the beat enables, and the stream
  enables a bit only when the slot that holds it is present or filling.
- Every tile row of a block is filled in full, apart from the dummy positions of row 0, which are
  NULL. The only other tile cells that a drain writes without a fill are rows past R in the last
  tile. They go to the padding rows R to 2\ :sup:`p` - 1, which are never read, and at R = 2 the
  write slot holds two rows and skips row 3.

The core reset run and the run with both resets were traced with each mutant and with the RTL. The
port traces (valid, ready, ``tuser`` and ``tlast`` of both streams) were the same cycle for cycle, and
the bench, which compares every word, passed all four. No test was added, and neither mutant has a
proof.

Blocks that miss one beat a cycle on the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The search also found NR blocks on which the RTL itself misses the rate that the specification
promises for every NR block (section Throughput). They hold a run of 1 to 5 bits before the filler and
a buffer of a few bits beyond K, at Qm 2 and 4. A sweep in the latency run with E = 800, rv 0 and F at
its largest legal value and 2 and 4 below it, over BG1 and BG2, Zc = 2 to 8, Qm 2 and 4 and Ncb = K
and K + 8, put 83 of 168 blocks more than 3 cycles over their beats. Some of them:

================================  ===============================
Block (E = 800)                   Cycles over beats less two
================================  ===============================
BG1, Zc = 3, F = 59, Ncb = 66     168 at Qm 2, 56 at Qm 4
BG1, Zc = 3, F = 55, Ncb = 66     17 at Qm 2
BG1, Zc = 8, F = 159, Ncb = 176   71 at Qm 2, 23 at Qm 4
BG2, Zc = 2, F = 15, Ncb = 20     117 at Qm 2, 19 at Qm 4
================================  ===============================

This is a miss of the rate that the requirements give, found by this search. It stands in
``signoff/pending`` with its figures and its own failing run (``make rate-short-prefix``), outside the
bench runs that sign-off makes, and the specification lists it under Throughput.

Results
~~~~~~~

==============================  ===================  ===================
Draw                            All modules          Control logic
==============================  ===================  ===================
Lane, before                    24 of 30 (80%)       16 of 20 (80%)
Lane, after                     25 of 30 (83.3%)     16 of 20 (80%)
Top, after                      28 of 30 (93.3%)     16 of 20 (80%)
==============================  ===================  ===================

The lane's draw still fails, with 1, 7, 15, 17 and 26 left. The top's draw (``--only
lock,design,bench,coverage,mutants``) passes with the same figures and survivors as before, and coverage
passes. The model tests pass (164).

The latency run grew from 16,607 to 17,396 cycles. The twelve runs took 7.0 s of simulation in the
lane's bench check before the change and 6.8 s after it, and 8.1 s in the top's.
