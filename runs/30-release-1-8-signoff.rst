=======================================
Release 1.8: sign-off of the mended RTL
=======================================

Release 1.8 builds every stepping again from the mended RTL of run record Release 1.8: the ingest's ready
and the cut column mended, with release 1.7's scripts, outlines, pins and grades. This record gives the
release run, its verdicts at both grades, and release 1.7 and release 1.8 side by side.

Release run
-----------

``make signoff RECORD=--record THREADS=8`` ran from a clean clone of commit ``2d4b49e`` with an empty build
folder. It started at 23:54, rebuilt every level to GDS, the B stepping of every level and the C top by
00:12, and judged the six partition configurations side by side until 01:33 and the A and B tops until
02:40. The own checks (``make signoff-own-checks THREADS=2``) were started by hand in the same build folder
at 02:05, beside the tops, to save time, and ended at 02:54 with status 0.

The C top at both grades then failed the sign-off DRC at 03:33 on two markers of one rule, which the B top,
its starting layout, does not have::

    fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular
      to the M1 length' at (14.33, 82.75) in ratematch_top, (14.77, 82.48) in ratematch_top; stock blocks have none
    SIGNOFF FAIL ratematch_top_c (not signed off): 28 passed; failed: drc; open: ir
    SIGNOFF FAIL ratematch_top_fast (not signed off): 28 passed; failed: drc; open: ir

Both lie on the tie-low net of spare group 0_2, whose spares the C change takes, where the change's reroute
ran M1 over two cell pins at another width than their V0. The router's own check reported no violation there.
``make signoff`` was stopped in its own checks, the C change was routed again from M2 up (commit
``2d4e631``, ``C_BOTTOM_LAYER`` = M2) with 0 router violations, and the platform's V0, M1, V1 and M2 rules,
run with KLayout on clips round every changed wire of both routes, gave the two V0.M1.AUX.3 markers on
the M1 route and none on the M2 route. Release 1.7's B top had needed M1 there. The two C configurations
were then judged again from 04:00 until 05:03 with the same command line, and the C change's own checks
(``make eco-checks-c``) ran again beside them. The hand-off views of the three steppings were then built from the same
build folder at commit ``2d4e631`` (``make handoff``, status 0): 30 files for A, 32 for B and 11 for C.

=====================  =======  ========  =========================================================
Configuration          Grade    Verdict   Open items
=====================  =======  ========  =========================================================
ratematch_lane         1.0 GHz  PASS
ratematch_output       1.0 GHz  PASS
ratematch_top          1.0 GHz  OPEN      ``ir`` (a ``tool:`` row)
ratematch_lane_b       1.0 GHz  PASS
ratematch_output_b     1.0 GHz  PASS
ratematch_top_b        1.0 GHz  OPEN      ``ir`` (a ``tool:`` row)
ratematch_top_c        1.0 GHz  OPEN      ``ir`` (a ``tool:`` row)
ratematch_lane_fast    1.1 GHz  PASS
ratematch_output_fast  1.1 GHz  PASS
ratematch_top_fast     1.1 GHz  OPEN      ``ir`` (a ``tool:`` row)
=====================  =======  ========  =========================================================

::

    SIGNOFF PASS ratematch_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ratematch_output: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ratematch_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ratematch_lane_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ratematch_output_b: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ratematch_top_b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
    SIGNOFF OPEN ratematch_top_c (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS ratematch_lane_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ratematch_output_fast: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ratematch_top_fast (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The ``ir`` rows were tried again in this run, and the command reads its worst drop at the same nodes of
``u_lane1`` and ``u_lane3`` as in release 1.7:

    fail drop/VDD: 2.3126 % (at most 2), 16.2 mV at u_lane1 (122.904, 165.168)      (ratematch_top, 1.0 GHz)
    fail drop/VSS: 2.4101 % (at most 2), 16.9 mV at u_lane3 (308.232, 165.552)
    fail drop/VDD: 2.3626 % (at most 2), 16.5 mV at u_lane1 (122.904, 165.168)      (ratematch_top_fast, 1.1 GHz)
    fail drop/VSS: 2.462 % (at most 2), 17.2 mV at u_lane3 (308.232, 165.552)

The project's own check, which spreads each partition's current over its M6 straps, reads:

    PASS ir distributed VDD: worst drop 5.6 mV, 0.80% of 0.7 V (net power 192.0 mW); limit 2.0%     (own-ir and own-ir-b, 1.0 GHz)
    PASS ir distributed VSS: worst drop 5.3 mV, 0.76% of 0.7 V (net power 192.0 mW); limit 2.0%
    PASS ir distributed VDD: worst drop 6.1 mV, 0.88% of 0.7 V (net power 198.0 mW); limit 2.0%     (own-ir-fast, 1.1 GHz)
    PASS ir distributed VSS: worst drop 5.9 mV, 0.84% of 0.7 V (net power 198.0 mW); limit 2.0%

The four top ``tool:`` rows stay, with these figures.

Timing
------

The lane's worst setup path at 1.1 GHz now runs from the interleaver's ``drain_bank`` into the writer's
``turbo_mask``, at +11.1 ps (release 1.7: +7.7 ps), outside the selector. The ingest mend's new paths from ``s_axis_tvalid`` and ``s_axis_tlast``
into ``u_skid.ready_q`` are within the top's slack at both corners (design review, RV11-1). Flat hold of B
and C, +0.1 ps in release 1.7 on a branch of the mapper's ready, reads +7.2 ps on these layouts, and the
thinnest flat margin is now A's setup at 909 ps:

    PASS: flat slow func setup WNS 96.7 ps >= 0 ps      (A, 1000 ps)
    PASS: flat fast func hold WNS 12.4 ps >= 0 ps       (A, both grades)
    PASS: flat slow func setup WNS 5.7 ps >= 0 ps       (A, 909 ps)
    PASS: flat slow func setup WNS 99.5 ps >= 0 ps      (B, 1000 ps)
    PASS: flat fast func hold WNS 7.2 ps >= 0 ps        (B, both grades)
    PASS: flat slow func setup WNS 8.5 ps >= 0 ps       (B, 909 ps)
    PASS: flat slow func setup WNS 99.4 ps >= 0 ps      (C, 1000 ps)
    PASS: flat slow func setup WNS 8.4 ps >= 0 ps       (C, 909 ps)
    PASS: flat slow func clk insertion 517.9 ps <= 595 ps   (A; B 523.5 ps)
    PASS: flat slow func clk skew 47.1 ps <= 100 ps         (A; B 50.2 ps)

The A flat path at 909 ps runs from ``u_lane3/u_control.next_start_pos[0]`` to
``u_lane3/u_selector.staged_left[14]``, inside the lane.

Mutants
-------

The sign-off benches' latency run now takes ``latency_column_cut``. The draws changed with the RTL.

=========================  ====================  ====================  =====================================
Level                      All modules           Control               Survivors
=========================  ====================  ====================  =====================================
Lane (A, B, 1.1 GHz)       27 of 30 (90.0%)      16 of 20 (80%)        3, 8, 21; control 93, 97, 101, 108
Output partition           27 of 30 (90.0%)      17 of 20 (85%)        4, 13, 30; control 90, 96, 105
Top (A and B)              26 of 30 (86.7%)      16 of 20 (80%)        4, 11, 13, 18; control 91, 96, 99, 104
=========================  ====================  ====================  =====================================

Every draw is over the specification's 85% and 70%. No survivor lies in the logic that the mends added.
Survivor 4 of the top's draw is in the planner (``same_a`` of the LDPC pointers, stuck at 0), and the
others are in the lane's writer, tile, column, walk, fetch, cache, stream and bank units, the top's
parameter unit and the output partition's arbiter, packer, FIFO and jump-ahead engine. None of them has
a new test in this release.

Power at both grades
--------------------

.. list-table:: Power on the sign-off workload, typical corner
   :header-rows: 1
   :widths: 40 30 15 15

   * - Level
     - 1.0 GHz
     - 1.1 GHz
     - Limit
   * - Lane, A and B
     - 42.27 and 42.27 mW
     - 43.18 mW (B)
     - 60 mW
   * - Output partition, A and B
     - 3.18 and 3.18 mW
     - 3.53 mW (B)
     -
   * - Subsystem, top A, B and C
     - 176.05, 176.05 and 176.05 mW
     - 180.45 mW (C)
     - 250 mW

Own checks
----------

Every own check of the release passed (``make signoff-own-checks``, status 0), the C change's at both grades
on the rerouted C top::

    cell_mix: ratematch_lane hold-buffer share of cell area 2.63% < 8% -> PASS          (A and B)
    cell_mix: ratematch_output hold-buffer share of cell area 2.63% < 8% -> PASS        (A and B, 29 branch buffers)
    cell_mix: ratematch_top hold-buffer share of cell area 3.08% < 8% -> PASS           (A, B and C)
    eco_compare: ratematch_lane added and moved 0.00% <= 3% -> PASS                     (3 added)
    eco_compare: ratematch_output added and moved 0.09% <= 3% -> PASS                   (11 added)
    eco_compare: ratematch_top added and moved 0.00% <= 3% -> PASS                      (none)
    check_spares: ratematch_lane 49 whole groups of 49, 784 spare cells, 1.27% of 61714 placed cells
    check_spares: ratematch_top 24 whole groups of 24, 384 spare cells, 1.81% of 21179 placed cells
    outline: ratematch_lane starting utilization 52.0% within 3 points of 52% -> PASS
    compare: PASS, 34 nets and the layers M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 changed, all in the change   (C, M2 route)
    PASS: flat slow func setup WNS 99.4 ps >= 0 ps / PASS: flat fast func hold WNS 7.2 ps >= 0 ps      (C, 1000 ps)
    PASS: flat slow func setup WNS 8.4 ps >= 0 ps                                       (C, 909 ps)
    new_paths: slow setup u_handshake.response_rdata[5]$_DFFE_PP_/D slack 215.6 ps ... -> PASS   (909 ps)
    new_paths: fast hold u_handshake.response_rdata[5]$_DFFE_PP_/D slack 57.5 ps ... -> PASS
    wrapper-base-equivalence-bad: the proof failed on both bad wrappers, as it must
    scan_shift: 33 passed, 0 failed in 25.2 s                                           (A; B in 23.8 s)
    reset_xcheck: 22 passed, 0 failed in 0.9 s
    block_rate: 652 blocks checked, 0 more than 3 cycles over their beats less two, worst 0   (rate-short-turbo)
    block_rate: 179 blocks checked, 0 more than 3 cycles over their beats less two, worst 0   (rate-turbo-cut)
    ingest hold: 130 NR blocks ... worst 0 low cycles, BENCH PASS                        (bench-ingest-disable)
    PROOF PASS                                                                          (ingest-ready-proof)

The C change's cell mix was run by hand on a folder that links the B partitions and the C top, since no
make target covers it.

Release 1.7 beside release 1.8
------------------------------

Release 1.7's figures are those of its release run (run record Release 1.7: sign-off at two grades), with
its hold-buffer shares from the mended check (run record Hold-buffer share with the ready's branches), and
release 1.8's those of this run, at 1.0 GHz unless marked. Sign-off's unless marked as own checks.

=========================================  =========================  =========================
Figure                                     Release 1.7                Release 1.8
=========================================  =========================  =========================
**Lane**
Setup / hold, A                            +97.4 / +13.6 ps           +102.1 / +12.1 ps
Setup / hold, B                            +98.7 / +8.6 ps            +102.1 / +7.1 ps
Setup / hold, B at 1.1 GHz                 +7.7 / +8.6 ps             +11.1 / +7.1 ps
Worst data slew, A / B                     111.3 / 85.1 ps            95.7 / 85.1 ps
Power, 1.0 / 1.1 GHz                       42.55 / 43.48 mW           42.27 / 43.18 mW
Synthesized / placed cells                 43,289 / 63,867            43,592 / 61,714
Cell area                                  9,228 um2                  9,013 um2
Hold-buffer share (own check)              3.31%                      2.63%
Global route overflow, 0 edges short       1,450                      283
Mutants, all / control                     86.7% / 80%                90.0% / 80%
**Output partition**
Setup / hold, A                            +140.8 / +6.9 ps           +140.8 / +6.9 ps
Setup / hold, B                            +134.1 / +5.4 ps           +134.1 / +5.4 ps
Setup / hold, B at 1.1 GHz                 +43.1 / +5.4 ps            +43.1 / +5.4 ps
Hold-buffer share (own check)              2.63%                      2.63%
**Top**
Setup / hold, A                            +101.3 / +14.6 ps          +105.8 / +15.2 ps
Setup / hold, B                            +100.2 / +9.6 ps           +102.6 / +10.2 ps
Setup / hold, C                            +100.7 / +9.6 ps           +102.6 / +10.2 ps
Setup / hold, C at 1.1 GHz                 +9.7 / +9.6 ps             +11.6 / +10.2 ps
Placed cells, cell area                    21,430, 3,383 um2          21,179, 3,336 um2
Hold-buffer share (own check)              4.20%                      3.08%
Global route overflow, 0 edges short       1,328                      598
Power, subsystem, 1.0 / 1.1 GHz            177.02 / 181.52 mW         176.05 / 180.45 mW
**Flat (own checks)**
Setup A at 1000 / 909 ps                   +91.8 / +0.8 ps            +96.7 / +5.7 ps
Setup B and C at 909 ps                    +7.4 ps                    +8.5 / +8.4 ps
Hold A / B and C                           +8.7 / +0.1 ps             +12.4 / +7.2 ps
Insertion / skew, A                        555.9 / 63.8 ps            517.9 / 47.1 ps
=========================================  =========================  =========================

The output partition's RTL did not change, and its layouts give release 1.7's cell counts, cell areas and
slack. The lane
places 2,153 fewer cells on 215 um2 less cell area than release 1.7's at the same outline. Its clock tree
and the top's were built again on the new lane, and the flat insertion fell by 38 ps.

Not run
-------

No bench run holds a block whose k0 lies in the cut column or a short NR block while ingest is disabled
(run record Release 1.8: the ingest's ready and the cut column mended). ``make rate-turbo-cut-refill``
fails on this release (design review, RV12-1) and is not part of the run. The survivors above have no new
tests.
