=====================================
Release 1.7: sign-off at two grades
=====================================

Release 1.7 sells the subsystem at 1.0 GHz and at 1.1 GHz from the same layouts. Every level is built for a
909 ps core period (run record Release 1.7: closing every level at 909 ps). The shipping stepping, the C top
with the B partitions, is judged at both grades, and A and B at 1.0 GHz. No RTL changed. This record gives
the release run, its verdicts at both grades, and release 1.6 and release 1.7 side by side.

Release run
-----------

``make signoff RECORD=--record THREADS=8`` ran from a clean clone of commit ``4518cb1`` with an empty build
folder. It started at 11:39, rebuilt every level to GDS, the B stepping of every level and the C top by
11:51, and started the six partition runs. Two faults of the machine, not of the design, then stopped
four of the ten sign-off runs, and each was run again by hand in the same build folder with the same
command line (``signoff run -j N --record signoff/NAME.toml``):

- ``ratematch_lane_b`` was killed by the kernel for want of memory at 11:54, while the working folder's
  checks and a CI run shared the machine. It ran again from 12:46 to 13:17.
- The disk filled between 13:17 and 13:30. ``ratematch_top_b``'s gate-level simulation stopped on it (``OSError:
  [Errno 28] No space left on device``), and ``ratematch_top_fast``'s extracted typical parasitics were
  cut short, so that its ``ir`` check could not read them (``STA-1670 ... TT.spef line 507273, syntax
  error``). ``ratematch_top_c`` ended at 14:04 with the same ``OSError`` from its own reporting. Old build
  folders were deleted, and the three runs were started again, ``ratematch_top_b`` at 13:31,
  ``ratematch_top_fast`` at 13:47 and ``ratematch_top_c`` at 14:07.

Once ``make signoff``'s own sequence had been stopped for the first rerun, the remaining tops and the own
checks (``make signoff-own-checks``) were started by hand in the same order. The run ended at 14:59, when the rerun of ``ratematch_top_c`` ended (200 minutes in all).
The layouts were built once, in the release run's build phase, and every configuration judged them. The hand-off
views of the three steppings were then built from the same build folder (``make handoff``, status 0):
30 files for A, 32 for B and 11 for C, with each level's functional constraints at both grades and the
shipping levels' typical views with each grade's power.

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

The pending list was not changed before the run. Every ``goals`` check passed: the lane's power at both
grades against 60 mW, the subsystem's against 250 mW, and the fast top's bench at 35.2 Gb/s out and
70.4 Gb/s of LDPC ingest against the same goals.

B and C steppings
-----------------

The B stepping's ECO and the C change run on attempt 5's A layouts. Two things had to change in the ECO
before the release run, and both were found by starting the release run and checking the same build in the
working folder beside it. Each earlier start was stopped during its build or its first sign-off runs.

B's 10 ps of hold uncertainty left flat hold at 909 ps and at 1000 ps (hold does not depend on the
period) 0.8 ps short on one branch of the mapper's ready::

    flat_timing: flat fast func hold path -0.8 ps from m_axis_tready to u_output/g_lane[2].u_packer.word_valid$_DFF_P_/D

That branch already had its delay buffer, and no second one fits in the top's setup. The output
partition's ECO now gives such a buffer the regular threshold, about 1.5 ps more at the fast corner and 6 ps
at the slow one (commits ``fc183f9`` to ``74776d1``). The ECO's own session, on the wires of its routing
round, read the branch's setup in the padded view at -26.0 ps where the extracted B layout reads +3.8 ps,
so the bound on the swap is -30 ps in that session. One buffer was swapped, and flat hold read +0.1 ps.

The top's ECO then repaired the ready's setup margin in its own session by sizing 80 cells down, and the
C top at 909 ps failed a path of its own at sign-off::

    fail setup/func/SS: -0.000504 ns (at least 0), u_queue.read_slot[0]$_DFFE_PP_/QN to u_queue.lane_start_pos[27]$_DFF_P_/D

The ECO's setup repair now sizes no cell down (commit ``4518cb1``). The top's ECO then resized one cell,
and the C top read +9.7 ps of setup and +9.6 ps of hold at 909 ps (``--only slack`` in the working
folder), with flat hold of B at +0.1 ps and flat setup at +7.4 ps.

Power at both grades
--------------------

The power check runs the sign-off workload at each configuration's period, at the typical corner.

.. list-table:: Power on the sign-off workload, typical corner
   :header-rows: 1
   :widths: 40 30 15 15

   * - Level
     - 1.0 GHz
     - 1.1 GHz
     - Limit
   * - Lane, A and B
     - 42.55 and 42.55 mW
     - 43.48 mW (B)
     - 60 mW
   * - Output partition, A and B
     - 3.18 and 3.18 mW
     - 3.53 mW (B)
     -
   * - Subsystem, top A, B and C
     - 177.02, 177.02 and 177.02 mW
     - 181.52 mW (C)
     - 250 mW

Of each lane's figure, about 34 mW are the macros, which the view charges at 4 mW each and on every
clock edge that reaches them, so the figure rises less than the clock: 2.2% for the lane and 2.5% for the
subsystem from 1.0 to 1.1 GHz. Release 1.6 read 42.51 mW and 177.79 mW at 1.0 GHz.

Static drop at the top
----------------------

The sign-off command's ``ir`` check, which puts each partition's whole current at the partition's centre,
reads at each grade::

    fail drop/VDD: 2.3273 % (at most 2), 16.3 mV at u_lane1 (122.904, 165.168)       (ratematch_top, 1.0 GHz)
    fail drop/VSS: 2.4257 % (at most 2), 17 mV at u_lane3 (308.232, 165.552)
    fail drop/VDD: 2.3787 % (at most 2), 16.7 mV at u_lane1 (122.904, 165.168)       (ratematch_top_fast, 1.1 GHz)
    fail drop/VSS: 2.4791 % (at most 2), 17.4 mV at u_lane3 (308.232, 165.552)

The project's own check, which spreads each partition's current over its M6 straps, reads::

    PASS ir distributed VDD: worst drop 5.7 mV, 0.81% of 0.7 V (net power 195.0 mW); limit 2.0%     (own-ir, 1.0 GHz)
    PASS ir distributed VSS: worst drop 5.7 mV, 0.81% of 0.7 V (net power 195.0 mW); limit 2.0%
    PASS ir distributed VDD: worst drop 6.2 mV, 0.89% of 0.7 V (net power 201.0 mW); limit 2.0%     (own-ir-fast, 1.1 GHz)
    PASS ir distributed VSS: worst drop 6.3 mV, 0.90% of 0.7 V (net power 201.0 mW); limit 2.0%

The four top ``tool:`` rows stay, with these figures. The partitions' own drop reads 0.38% in the lane
(0.42% at 1.1 GHz) and 0.32% in the output partition (0.35%), against 1%.

Own checks
----------

Every own check passed, at both grades where it depends on the period (``make signoff-own-checks``)::

    PASS: flat slow func setup WNS 91.8 ps >= 0 ps            (A, 1000 ps)
    PASS: flat slow func setup WNS 0.8 ps >= 0 ps             (A, 909 ps)
    PASS: flat fast func hold WNS 8.7 ps >= 0 ps              (A, both grades)
    PASS: flat slow func setup WNS 7.4 ps >= 0 ps             (B and C, 909 ps)
    PASS: flat fast func hold WNS 0.1 ps >= 0 ps              (B and C, both grades)
    PASS: flat slow func clk insertion 555.9 ps <= 595 ps     (A; B 561.8 ps)
    PASS: flat slow func clk skew 63.8 ps <= 100 ps           (A; B 63.4 ps)
    new_paths: slow setup u_handshake.response_rdata[5]$_DFFE_PP_/D slack 110.0 ps ... -> PASS   (909 ps)
    new_paths: fast hold u_handshake.response_rdata[5]$_DFFE_PP_/D slack 65.9 ps ... -> PASS
    cell_mix: ratematch_lane hold-buffer share of cell area 3.31% < 8% -> PASS
    cell_mix: ratematch_output hold-buffer share of cell area 2.53% < 8% -> PASS
    cell_mix: ratematch_top hold-buffer share of cell area 4.20% < 8% -> PASS
    eco_compare: ratematch_output added and moved 0.09% <= 3% -> PASS
    compare: PASS, 36 nets and the layers M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 changed, all in the change
    base-equivalence: top passed in 15 s
    base-equivalence: lane passed in 244 s
    base-equivalence: wrapper passed in 167 s
    scan_shift: 33 passed, 0 failed in 11.7 s
    reset_xcheck: 22 passed, 0 failed in 0.4 s

The flat hold of B and C at +0.1 ps is the ready's branch into ``g_lane[2].u_packer.word_valid``, which
the B ECO's slower buffer brought from -0.8 ps. It is the thinnest margin of the release. The own checks ran from 14:04 to 14:41 and ended with status 0. CI (``.ci/run``) passed on a clean clone of commit ``4518cb1`` with an empty HOME in 938 s, while ``ratematch_top_c`` ran beside it.

Release 1.6 beside release 1.7
------------------------------

Release 1.6's figures are those of its release run (run record Release 1.6: sign-off of three steppings),
and release 1.7's those of this run, at 1.0 GHz unless marked. Sign-off's unless marked as own checks.

=========================================  =========================  =========================
Figure                                     Release 1.6                Release 1.7
=========================================  =========================  =========================
**Lane**
Setup / hold, A                            +45.8 / +12.6 ps           +97.4 / +13.6 ps
Setup / hold, B                            +45.9 / +7.6 ps            +98.7 / +8.6 ps
Setup / hold, B at 1.1 GHz                 not judged                 +7.7 / +8.6 ps
Worst data slew, A / B                     99.3 / 84.7 ps             111.3 / 85.1 ps
Power, 1.0 / 1.1 GHz                       42.51 mW / none            42.55 / 43.48 mW
Placed cells, cell area                    59,570, 8,903 um2          63,867, 9,228 um2
Hold-buffer share (own check)              2.45%                      3.31%
Global route overflow, 0 edges short       1,276                      1,450
**Output partition**
Setup / hold, A                            +123.3 / +11.2 ps          +140.8 / +6.9 ps
Setup / hold, B                            +123.4 / +6.2 ps           +134.1 / +5.4 ps
Setup / hold, B at 1.1 GHz                 not judged                 +43.1 / +5.4 ps
Power, 1.0 / 1.1 GHz                       3.23 mW / none             3.18 / 3.53 mW
Placed cells, cell area                    11,616, 2,119 um2          11,873, 2,128 um2
Hold-buffer share (own check)              2.00%                      2.53%
**Top**
Setup / hold, A                            +23.0 / +15.3 ps           +101.3 / +14.6 ps
Setup / hold, B                            +23.3 / +10.3 ps           +100.2 / +9.6 ps
Setup / hold, C                            +23.2 / +10.4 ps           +100.7 / +9.6 ps
Setup / hold, C at 1.1 GHz                 not judged                 +9.7 / +9.6 ps
Flat setup / hold, A, 1.0 GHz (own)        +19.8 / +12.5 ps           +91.8 / +8.7 ps
Flat setup / hold, A, 1.1 GHz (own)        not run                    +0.8 / +8.7 ps
Flat setup / hold, B and C, 1.1 GHz (own)  not run                    +7.4 / +0.1 ps
Flat insertion / skew, A (own)             462.3 to 520.1 / 57.7 ps   to 555.9 / 63.8 ps
Power, all levels, 1.0 / 1.1 GHz           177.79 mW / none           177.02 / 181.52 mW
Placed cells, cell area of its own         21,272, 3,348 um2          21,430, 3,383 um2
Hold-buffer share (own check)              3.81%                      4.20%
Global route overflow, 0 edges short       1,003                      1,328
Static drop, sign-off (tool)               2.33% / 2.42%              2.33% / 2.43%, 2.38% / 2.48% at 1.1 GHz
Static drop, own check                     0.79% / 0.83%              0.81% / 0.81%, 0.89% / 0.90% at 1.1 GHz
=========================================  =========================  =========================

At 1.0 GHz the setup slack is larger than release 1.6's by about the 91 ps that building for 909 ps gave.
The lane's low-threshold clock gates came with a larger clock tree (1,156 clock cells against 964), and the
lane and the top with more hold buffers and 36 ps more flat insertion. Global routing used more of the router's reserve
at the lane and the top, with no gcell edge short of tracks (``GRT-9038 ... 0 edges short of tracks``) and
detailed routing clean at every level.

.. figure:: pictures/ratematch_top_overview.png
   :width: 100%

   The release's A top, with the placement density of its own cells.
