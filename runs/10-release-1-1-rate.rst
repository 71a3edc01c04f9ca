=====================================================
Release 1.1: the lane's rate, its reviews and its draw
=====================================================

Release 1.0's RTL missed one beat a cycle in two classes of blocks that the requirements cover: NR
blocks with a run of 1 to 5 bits before the filler, and turbo blocks below 11 rows. This record covers
the runs that measured them, the selector changes that close the first class, the two reviews of those
changes, the study of the second class, and the lane's mutant draw afterwards. The layout and sign-off
of the changed RTL are in the release record that follows.

Widened runs
------------

The case ``nr_short_prefix`` kept its 168 blocks of E = 800 and gained 20 long blocks at Ncb = K
(1,000 beats or more) across Qm 2, 4, 6 and 8, Zc 2 to 8, both base graphs and rv 0 to 3, and one Qm 8
block with six start words on one word. A second case, ``nr_prefix_mid``, takes the same short runs
at Zc up to 64 with Ncb from K to the full buffer. ``make rate-short-prefix`` and ``make
rate-prefix-mid`` run them through the latency test and fail on any block more than 3 cycles over its
beats less two, on a latency miss, on an RTL assertion and on a non-zero simulator status.

Causes and changes
------------------

A probe of lane 0's selector on release 1.0's RTL counted 3,348 lost cycles on the 83 failing blocks
of E = 800 from beats that fell back to one symbol a cycle, where a pointer would reach a third run,
and 324 from refill waits. Passes of two or three words were read again at every wrap, which asks more
than one word a beat of a cache and of word 0's macro. On longer passes the word after the filler was
requested only once the tail word was released.

============  ==================================================================================
Commit        Change
============  ==================================================================================
``f2f9a03``   The slot-flag select in the word tracker is total (synthesis warned of a read past
              ``queue_ready[5:0]``)
``87712ef``   A pass of three words or fewer stays resident in the cache; a beat may take the short
              run before the filler whole (a middle run)
``0f7ceaf``   Caches 0 to 3 hold four words and keep passes of four resident; the arbiter serves
              empty queues, then caches that hold one word
``feab63d``   The arbiter grants every cache that asks the chosen macro for the chosen word
============  ==================================================================================

.. list-table:: Rate and latency runs, and the lane's synthesis
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - RTL
     - ``rate-short-prefix``, blocks over (worst)
     - ``rate-prefix-mid``, blocks over (worst)
     - Worst NR latency less conflicts, latency case
     - Lane cells, slack at synthesis
   * - ``f2f9a03``
     - 88 of 189 (1,199), one latency miss
     - not run
     - 9
     - 34,011, 2 ps
   * - ``87712ef``
     - 0 (0)
     - 38 of 464 (12), one latency miss
     - 11
     - 35,168, 6 ps
   * - ``0f7ceaf``
     - 0 (0)
     - 0 of 471 (2)
     - 14
     - 37,173, 7 ps
   * - ``feab63d``
     - 0 (0)
     - 0 of 484 (1)
     - 10
     - 38,353, 7 ps

The case ``latency`` now ends with the blocks of ``nr_short_prefix`` and the crowded blocks of
``nr_prefix_mid``, so every run of the sign-off bench times them. The bench's twelve runs took 22 s of
simulation in the bench check, within the command's 40 s.

Reviews
-------

Two reviewers, each new to the change, worked cases through it from the requirements, the
specification and the commits alone. The first (``87712ef``) ran about 3,300 blocks; its findings are
RV3-1 to RV3-5 in the design review. It found the Qm 8 latency miss that ``0f7ceaf`` closed, a guard
that no test covered, and text that overclaimed the rate. The second (``87712ef`` with ``0f7ceaf``)
ran 1,488 blocks with passes of 0 to 6 words; its findings are RV4-1 to RV4-4. It found three Qm 8
blocks still 4 to 6 cycles over and a block at its latency limit, which ``feab63d`` closed, and dead
terms on the recurrence path, which stay (RV3-4, RV4-3). Neither review ran gate-level simulation or
the layout.

Short turbo blocks
------------------

Case ``turbo_short_rate`` (``make rate-short-turbo``) measured 0.26 beats a cycle at K = 40 and 0.10
with F = 39, down to 0.05 at K = 40, F = 32, Ncb = 64, and the slowest blocks miss the 15-cycle latency
(up to 46 cycles). ``scripts/turbo_rate_model.py`` models the planner and column walk within 0.03 of
the run:

============================================  =========================  ===========================
Idea                                          R = 2, F = 0 / F = 39      Cost
============================================  =========================  ===========================
As built (one crossing, one column a cycle)   0.25 / 0.09
Two crossings and two walk steps a cycle      0.44 / 0.17                walk prototype 840 ps
                                                                         against 600 ps
Window of 64 positions at a pitch of R        1.00 / 0.88                tile writes that straddle
                                                                         words
Compaction of short blocks into macro 3       1.00 / 1.00 (assumed)      about 3,000 cells, a new
                                                                         read mode
============================================  =========================  ===========================

None was built in this release. Both misses stand in ``signoff/pending``.

Mutant draws
------------

``signoff run signoff/ratematch_lane.toml --only lock,design,bench,coverage,mutants`` on ``feab63d``
with the final cases::

    OPEN  mutants      1 of 2 items passed, 487 s
        fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)

Control passes (16 of 20). Of the survivors, 1, 5, 27 and 28 are proved equivalent under the ranges that
the design's checks and planner give (``tests/formal/lane_mutants.py``,
``tests/formal/stream_mutants.py``, each also seen to fail without its contract), and 17 for every row
that the interleaver drains (``tests/formal/tile_reset_gate.py``, 11 minutes). 29 and 31 rest on
arguments in ``signoff/pending``. Two latency blocks caught 30 on the arbiter of ``0f7ceaf``; with the
shared reads of ``feab63d`` it survives, and no test was found for it in this release. Mutant 15 of
release 1.0, drawn again, is caught in the qm run by the new bound on ingest behind a turbo block (the
interface specification, section Ingest stream), checked at the end of every run.
