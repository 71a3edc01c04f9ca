==========================================================
Release 1.8: the ingest's ready and the cut column mended
==========================================================

Release 1.8 mends two faults of the function of every stepping. Both are in release 1.7's RTL, and the
bench passed it, because none of its cases reached them. This record gives each
fault, its test, the mend and the figures before and after. The layouts of the mended RTL are in run record
Release 1.8: sign-off.

Ingest at half rate with ``CONTROL`` bit 0 cleared
--------------------------------------------------

An NR block whose ``CONTROL`` write (bit 0 = 0) the core performed inside its data lost every other cycle to
its end. The descriptor parser set ``ready_careful`` for the whole data phase while ingest was disabled, and
the skid buffer then registered ``ready_d = ready_want & !ready_q``. The alternation was needed for one beat
only, because the ready of the beat after ``s_axis_tlast`` is registered a cycle before the parser sees the
last beat. The interface gives the bit as low between blocks, and the specification promises one beat a
cycle inside an NR block.

The new case ``nr_ingest_disable`` (8 NR blocks of 200 to 396 data beats, then ``queue_full``'s bursts) runs
the bench's apb run, whose ``CONTROL`` write lands inside the data of one of them. ``make
bench-ingest-disable`` fails on release 1.7's RTL::

    BENCH FAIL cycle 2685: s_axis_tready low inside the data of NR block tag 4
    BENCH FAIL cycle 3137: STATUS 0x00000011 shows ingest inside a block with ingest disabled
    BENCH FAIL ingest hold: tag 4 (lane 0): tready low on 238 cycles of its data, limit 0

The mend keeps the data at full rate and drops the ready right after a beat with ``s_axis_tlast`` that the
pins take while ingest is disabled. The parser asks for it with ``ready_stop_last`` while it is in a block's
data, and the skid buffer clears the next ready when ``ready_q``, ``s_axis_tvalid`` and ``s_axis_tlast`` are
all high. Only the pins can tell in time, so ``s_axis_tvalid`` and ``s_axis_tlast`` now also feed the ready
register, the second exception to the rule of registered ports after ``m_axis_tready``. A short block's
early ``s_axis_tlast`` stops the ready in the same way, which a mend from the expected beat count could not
do. After the mend::

    ingest hold: 130 NR blocks, 0 behind a turbo block, 0 behind a short one left out, worst 0 low cycles
    BENCH PASS

The testbench tolerates a high ready in the cycle after a last beat, so it cannot see the stop gate. ``make
ingest-ready-proof`` proves on the skid buffer and the parser, with free pins and a free enable, that the
ready is low between blocks after a cycle with the bit at 0 and that the bit does not change the ready
inside data (abc pdr, 12 s in all). It fails on a parser that alternates in data, as release 1.7 did
(``data_ready_ignores_enable``, step 5), and on a skid buffer without the stop gate
(``ready_low_between_blocks``, step 5). It runs in CI.

The top built with this mend alone, on release 1.7's partitions, met timing at 909 ps in the flow's final
report: setup +12.0 ps, hold +14.7 ps, and the new path from ``s_axis_tlast`` to ``u_skid.ready_q`` +69.7 ps
at the slow corner. A review of the mend (design review, RV11-1 to RV11-3) showed no fault in the RTL. It
asked for that timing, for an outcome of a write that meets a last beat, now in the interface's table of
requests that meet, and for the proof in CI.

Column path short of one beat a cycle at the cut column
-------------------------------------------------------

A turbo block of R >= 11 whose Ncb ends a few positions into an interlaced column lost a cycle on every
pass over the buffer. The planner crosses at most one column a beat. From R = 11 every whole column holds 8
non-null bits or more, but the column that Ncb cuts can hold fewer than the rest of a beat, and every pass
crosses it and then wraps to column 0 of v(0). A beat that found too few bits there completed in the next
cycle. The specification gives one beat a cycle from R = 11, within three cycles a block.

The new case ``turbo_column_cut`` holds 179 blocks in lane 0: every cut, (Ncb - 32 R) mod 2 R from 1 to
2 R - 1, at R = 11, 12, 14 and 31, cuts of NULL positions alone and of one non-null bit at each of those R,
sampled cuts at R = 20, 47, 97 and 193, and the three blocks of the fault's report at each legal Qm. ``make
rate-turbo-cut`` holds it to the rate and the latency. On release 1.7's RTL::

    LTE K 416 F 0 Ncb 592 rv 0 Qm 8 E 3312, 414 beats, 418 cycles first to last word, 6 over (over)
    block_rate: 179 blocks checked, 35 more than 3 cycles over their beats less two, worst 6
    RATE FAIL

The mend lets such a beat take the cut column whole and go on into column 0 of v(0) in the same cycle. Each
stream still crosses one column at most (v(1) and v(2) into the cut column, v(0) into column 0), so the
word trackers and caches are unchanged. The column queue shows its second entry, the planner chooses the
wrap last from the registered valid flag of that entry, and the count left in column 0 is formed with a
carry select. A new field of the beat description, ``wrap_start``, gives the beat position at which column
0 starts.

.. list-table:: Cycles over beats less two, latency run with the mapper port open
   :header-rows: 1
   :widths: 52 24 24

   * - Block
     - Release 1.7
     - Release 1.8
   * - K 416, Ncb 592, rv 0, Qm 8, E 3,312
     - 6
     - 0
   * - K 416, Ncb 511, E 5,676, Qm 2 / 4 / 6
     - 4 / 4 / 0
     - 0
   * - K 968, Ncb 1,923, E 9,906, Qm 2 / 6
     - 4 / 5
     - 0
   * - ``turbo_column_cut``, 179 blocks
     - 35 over, worst 6
     - 0 over

The case's latency is 9 cycles at worst. The first beat of a block whose k0 lies in the cut column (rv 3
with 32 R < Ncb < 34 R) still completes a cycle later, because column 0 is not yet queued. A review of the
mend (design review, RV12-1) then found a corner that still loses cycles. The wrap pops two entries of the
column queue while the walk adds one a cycle, and at R = 11 with the cut in interlaced column 0 and most
v(0) columns of exactly 8 non-null bits (K 320, F 62 or 63, Ncb 356 to 358) the queue does not refill
before the cut comes round again. K 320, F 63, Ncb 356, rv 1, Qm 8, E 5,240 took 658 cycles for 655
beats, 5 over. The release run had started, so this miss stays open in release 1.8. The sign-off benches' latency run now takes case
``latency_column_cut``, the latency case with five cut blocks after it, so the mutants see the wrap. The
testbench's documentation names that run's old case, and it is locked.

The lane was laid out to the final stage at 909 ps in a build folder of its own, unmended and mended, with
the flow's figures at the slow corner (4 threads):

.. list-table:: Lane at 909 ps, the flow's figures
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release 1.7's RTL
     - Release 1.8's RTL
   * - Worst setup at global route
     - -15.4 ps (clock-gate enables)
     - -8.9 ps (writer)
   * - Selector register to register at global route
     - -15.1 ps
     - -5.9 ps
   * - Worst setup, final
     - +0.8 ps
     - +5.7 ps

Earlier forms of the mend, a few gates apart, gave -29.8 to -113.0 ps at global route in the macro read
data group, logic that the mend does not touch, so placement spreads these figures more than the change
does. A synthesis of the selector alone with ideal wires put each planner register within 8 ps of release
1.7's.

Equivalence with release 1.4
----------------------------

Both mends change the function of the A and B steppings, so the top and lane proofs against release 1.4's
RTL (``make base-equivalence``) fail from release 1.8 on. They stay in the tree and run at commit
``4518cb1``. The release's own checks run the SRAM wrapper proof alone, whose RTL is unchanged.

Not run
-------

The bench's coverage and mutants on the mended RTL are in the release run. No bench case holds a block
whose k0 lies in the cut column, or a short NR block while ingest is disabled, since the apb run's exact
counter checks cannot carry a length error. The proof covers the second case on the two units alone.
