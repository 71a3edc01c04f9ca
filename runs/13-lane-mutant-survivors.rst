==============================================
Survivors of the lane's draw, and ingest bound
==============================================

Release 1.1's lane draw caught 22 of 30 mutants over all modules, against the 26 needed. This record
covers a test for survivor 30, proofs for 17, 29 and 31, a second run of the proofs of 1, 5, 27 and
28, and the derivation of the bound on ``s_axis_tready`` inside NR data behind a turbo block. The
RTL is unchanged.

Survivor 30
-----------

The mutant holds ``wanted`` of set 1, cache 4 at 1, so that pointer 4 asks for a word in the cycle in
which it leaves a run for a run that has no word of its own. A granted request puts a word from past
the run into the queue and keeps the fetcher reading. This needs a run after the filler inside the
last word of the run before it, Qm 6 or 8, and a free queue slot in that one cycle, which is the case
only while the pointer's queue is still filling.

A search listed 634 such blocks (base graphs 1 and 2, Zc 4 to 26, passes of 2 to 4 words, Qm 6 and
8, each rv, E chosen so that pointer 4 starts in one of the last two words of the run before the
filler). The first 160 of them (base graph 1 at Zc = 10, 11 and 13), each sent twice, were run in the
qm test on the draw's mutated bench, with and without mutant 30. The RTL passed, and the mutant failed
the second copy of several blocks, first on base graph 1, Zc = 10, F = 1, Ncb = 220, E = 528, rv 0,
Qm 6, whose pointer 4 starts in word 2 of a pass of four words. The other 474 were not run. Two such
blocks now end the latency case, one in each buffer set of lane 0. The mutated bench with mutant 30
fails the latency run, and the RTL passes it::

    BENCH FAIL cycle 134462: mismatch: tag 19 lane 0 word 11 of 12: expected data 000000091b3c4c30 ...
    BENCH FAIL 1 errors in latency on latency

The latency run grew from 134,281 to 135,043 cycles.

Survivor 29
-----------

The mutant keeps the head word of cache 1 one beat longer where a run's head ends on bit 63 of its
word and the run goes on. ``tests/formal/head_word_release.py`` first enumerates every accepted
descriptor. Such a head is reached only by pointer 1 of base graph 1 at Zc = 3 and Qm 2, whose run
after the filler starts on bit 60 (7,847 descriptors), and every one of them is a resident pass of at
most four words. No v1 head of a turbo block ends on bit 63 with its run going on. With Ncb allowed up
to twice the buffer length N, the count finds 8,260 descriptors outside a resident pass.

It then proves with ``abc pdr`` that the word tracker and cache of a resident pass, original and
mutated side by side, are ready in the same cycles, keep the same queue count, and read every bit
that a beat takes from the same slot and offset. The mutated queue head lags by one entry for one
beat, and the next beat locates its bits one entry further on. The proof assumes the planner's beats
of pointer 1 at Zc = 3 and Qm 2 (at most four bits, a first beat inside its run, a new run only where
the last one ended, run starts on bit 0 or bit 60, a beat held until it advances) for one block in
bank 0 after a reset. A cover run reaches the late release and a beat after it under these
assumptions, and the same proof on a queued pass fails, as it must::

    LDPC heads of pointer 1 on bit 63 with the run going on: 7847 descriptors, 0 outside a resident pass
    turbo v1 heads on bit 63 with the run going on: 0
    with Ncb up to 2 N: 8260 descriptors outside a resident pass
      resident pass, late release reached: PASS
      resident pass, late release: PASS
      queued pass, late release: FAIL
    CHECK PASS

Survivor 31
-----------

The mutant keeps the clock gate of slot 0, bank 1 of cache 1 shut in reset, so the slot keeps its
value from before the reset. ``tests/formal/cache_reset_gate.py`` replaces the slot gates of a copy
of the cache with enable flops, adds a shadow of every slot that the reset does not load for the
mutated slot, and proves with ``abc pdr`` that every stream bit taken into a beat is equal in both.
That proof assumes the word tracker's rule: a bit is taken only from a slot that was present or
filling in the cycle of the beat's release, with the core out of reset in that cycle and the next.
A second proof shows the rule for the word tracker of cache 1, from a reset on, for every stream bit
below the beat's tail, middle and head count. It assumes three facts of the planner's beats: a head
or middle run only in a beat that crosses into a new run, a head in every beat with a middle run, and
no tail before a stream's first run. Each proof fails without its assumption (the second without the
head fact), as it must. The script took 26 s::

    bits taken from ready slots: PASS
    bits taken from any slot: FAIL
    tracker takes bits only from ready slots: PASS
    with a middle run and no head: FAIL
    PROOF PASS

Survivor 17
-----------

``tests/formal/tile_reset_gate.py`` proved the drained rows below R equal. It now also proves, with
``yosys sat``, that the writer puts row r of column c at bit c x 2^p + r and nowhere else, and that
the selector's column runs name no row at or above R, so the padding rows that the drain writes are
never selected. The writer proof assumes the interleaver's tile row base (a multiple of the 4 tile
rows, below the pitch) and fails when the base may fall on any even row. The column proof assumes
the walk's widths (R for v0, at most 2 R for an interlaced column, rows 2 to 193) and fails when an
interlaced column may be one position wider. The whole script took 12 min 32 s::

    selector runs end below R: PASS
    with an interlaced column of 2 R + 1: FAIL
    writer puts row r of column c at c x 2^p + r: PASS
    with a tile row base on an odd pair of rows: FAIL
    drained rows below R: PASS
    drained rows including padding: FAIL
    PROOF PASS

Proofs of 1, 5, 27 and 28
-------------------------

``tests/formal/lane_mutants.py`` (1 and 5) and ``tests/formal/stream_mutants.py`` (27 and 28) were
run again on this RTL. Each proof holds with its contract and fails without it (7.6 s and 9.8 s).

Bound on ingest behind a turbo block
------------------------------------

The interface specification (section Ingest stream) now derives the bound of 15 low cycles, the last
within 22 cycles of the first data beat, behind a turbo block of 9 rows or more. A probe of lane 0
traced the worst block of a scratch sweep of every legal K, each turbo block followed by an NR block
in the same lane and sent without gaps (K = 424, R = 14). The last turbo beat was accepted at cycle
1032, 4 cycles after the gearbox pop at 1028. The five queued turbo beats left the gearbox at 1034,
1039, 1044, 1050 and 1055, 27 cycles after that pop, the header at 1056, and ``s_axis_tready`` rose
at 1059. The first NR data beat came at 1036, and the skid buffer took 8 NR beats before the first
of them left it.

==================================  ===============================  ===============================
Turbo blocks before the NR block    Low cycles, worst (bound)        Last low cycle, worst (bound)
==================================  ===============================  ===============================
R >= 9, 369 blocks                  15 (15)                          22 (22)
R = 8 (K = 224 to 248)              39 (79)                          46 (86)
==================================  ===============================  ===============================

The bench's check keeps these limits. Below 9 rows the bound of 15 + 8 R is not derived cycle by cycle.

Draw
----

``signoff run -j 3 signoff/ratematch_lane.toml --only lock,design,bench,mutants`` on this worktree
drew the same 30 and 20 mutants as release 1.1::

    PASS  bench        15 of 15 items passed, 118 s
    OPEN  mutants      1 of 2 items passed, 686 s
        fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

==============================  ===================  ===================
Draw                            All modules          Control logic
==============================  ===================  ===================
Lane, release 1.1               22 of 30 (73.3%)     15 of 20 (75%)
Lane, this record               23 of 30 (76.7%)     15 of 20 (75%)
==============================  ===================  ===================

The seven survivors of the draw over all modules are 1, 5, 27 and 28, which the range checks and the
planner keep from every port, and 29, 17 and 31, which are proved invisible under the assumptions
above. A test could catch one of the last three only where one of those assumptions fails, and none
was found. The draw therefore cannot reach 26 of 30 on this RTL, and each of the seven still counts
against the command's bar. The control survivors are 93, 97, 100, 107 and 111, as before.

The twelve bench runs took 22.9 s of simulation together in the draw's bench check, against 25.5 s
in release 1.1's, and 24.2 s one after another on one core with the draw's RTL bench on a loaded
machine (load average 9.5). The latency run alone took 12.6 to 14.3 s, and 11.9 to 13.9 s with the
case before the change, so the two blocks add no time that the noise does not hide.

Not done
--------

The planner's facts that the proofs of 29 and 31 assume are not proved, and 29's proof covers one
block in bank 0 after a reset. The scratch cases of this record (the 634 blocks for survivor 30 and
the sweep of every legal K for the ingest bound) are not in the repository.
