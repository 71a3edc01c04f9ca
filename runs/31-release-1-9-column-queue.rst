=======================================================
Release 1.9: column 0 beside the cut column, sign-off
=======================================================

Release 1.9 mends the corner of the cut column that release 1.8 left open (design review, RV12-1), lays
out every stepping again from the mended lane, and judges them in one release build. This record gives the
fault, its tests, the mend, a fault of the mend that its review found, the C change's route on the new B
top, and the release run.

Fault
-----

On release 1.8 a turbo block of K = 320 (R = 11) whose Ncb lies a few positions into interlaced column 0
could end more than 3 cycles over its beats. The column walk stepped one column a cycle, also over a cut
column of NULL positions, and walked column 0 of v(0) in a cycle of its own after the buffer's last column,
while a beat that wraps through the cut column pops two queue entries. With F = 61 to 63 most v(0) columns
hold exactly 8 non-null bits, a pass holds fewer beats than the 33 columns that the walk steps, and the
queue ran empty behind the cut column. The planner then ended a beat at the cut column and completed it in
the next cycle. The loss grows with the passes, about (264 - P) / 8 cycles a pass for P non-null positions.

The new case ``turbo_cut_sweep`` holds 93 blocks (K = 320, F = 62 and 63, Ncb = 353 to 358 at every rv with
Qm 8, the same grid at Qm 6, 4 and 2 with rv spread over them, 20 to 30 passes each, and seven blocks of 48
to 100 passes at F = 61 to 63). ``make rate-turbo-cut-sweep`` and ``make rate-turbo-cut-refill`` now run in
``make test`` and in the own sign-off checks.

=================================  ============================  ============================
Rate run (``make rate-...``)       Release 1.8 RTL               Release 1.9 RTL
=================================  ============================  ============================
``turbo-cut-refill`` (30 blocks)   15 over, worst 10 cycles      0 over, worst 0, latency 9
``turbo-cut-sweep`` (93 blocks)    56 over, worst 37 cycles      0 over, worst 0, latency 9
``turbo-cut`` (179 blocks)         0 over, latency 9             0 over, latency 9
``short-turbo`` (652 blocks)       0 over, latency 9             0 over, latency 9
=================================  ============================  ============================

The worst block on release 1.8 is K = 320, F = 63, Ncb = 353, rv 2, Qm 8, E = 26,104, with 3,263 beats in
3,298 cycles.

Mend
----

The queue now takes column 0 of v(0) from a description of its own, a second column describer with the
column fixed at 0, in the cycle in which the walk leaves the buffer's last column, and it queues it beside
that column. The walk goes on at column 1 and waits at the last column until both entries are free. A pass
then takes one walk cycle for each column but column 0, which its beats cover from R = 11 up, and the cut
column always reaches the head with column 0 behind it, also on the first beat of a block whose k0 lies in
the cut column. The planner's path that ended a beat at the cut column could no longer be taken and was
removed, and an assertion holds a wrapping beat to a valid second entry.

A review of the mend (design review, RV13-1 and RV13-2) found that the planner's edit had inverted its
complete flag for NR beats, so that a beat on the one-symbol path would count as complete after one cycle.
No legal NR block reaches that path, and every bench run had passed. With middle runs forced off in a copy
of the bank, ``nr_short_prefix`` gave 1,449 errors with data mismatches on the inverted flag, and no
mismatch once mended, and ``make plan-one-symbol`` now runs that check in ``make test``. The review's probe
cases (465 blocks with k0 in the cut column, 513 with Ncb of 32 R, 34 R, 58 R and 96 R, 209 with cuts of 0
to 2 non-null bits) passed the rate and sweep runs on the mended queue.

Layout of the mended lane
-------------------------

The release build laid out the lane at 909 ps (commit ``252c4c6``), with the flow's own figures beside
release 1.8's release build:

===============================  ===================  ===================
Figure (flow, 909 ps)            Release 1.8          Release 1.9
===============================  ===================  ===================
Synthesized cells                43,592               45,240
Placed cells                     61,714               63,426
Setup / hold, final report       +5.7 / +12.4 ps      +27.4 / +10.9 ps
Global route overflow            283                  713 (0 edges short)
Planned utilization              52.0%                52.8%
===============================  ===================  ===================

The mend adds two column describers and a third source to the queue's entries in each bank. The
synthesized count grew by 1,648 cells, more than these units alone account for, and the cause was not
traced. The worst path at 909 ps runs from the interleaver's ``drain_bank`` to the writer's
``turbo_mask``, outside the mended units. A first layout with the inverted complete flag (commit
``a4543a4``) gave 65,538 placed cells and +1.4 ps, and was taken back with the flag.

The C change on the new B top
-----------------------------

The new lane's views changed the top's layout, so the B ECO and the C change ran again on it. The C
change's nets, routed from M2 up as in release 1.8, left three markers on M2 at one NAND2 spare::

    Violations left: 2 Lef58EolKeepOut on M2, 1 Lef58SpacingEndOfLine on M2.
      3 at ( 81.74 108.18 ) - ( 81.77 108.20 ): more nets than tracks
    violation type: Lef58EolKeepOut
        srcs: net:eco_c_full_67 net:eco_c_full_47_inverted

Both nets end on ``spare_2_3_nand1``, as on release 1.7's B top. A second detailed route from M2 kept the
three markers. Routing every changed net from M1 gave 0 markers, but it put M1 on the spare groups' tie
nets, which broke V0.M1.AUX.3 at sign-off on release 1.8. The platform's rule deck, run with KLayout on 11
clips round that route's M1 wires, gave one V0.M1.AUX.3 marker in the clip round spare group 0_3, among the
width and area markers that every clip shows at its cut edges. The route now keeps the M2 result, routes
the nets of each violation and every other changed net on the cells that it touches again from M1 with
every other net held (here ``eco_c_full_45``, ``_67`` and ``_47_inverted``), and splices them over the
first route (commit ``e53239f``)::

    route: 3 nets of the violations routed again from M1: eco_c_full_67 eco_c_full_47_inverted eco_c_full_45
    route: 0 router violations and 0 nets without wires after the second route
    compare: PASS, 34 nets and the layers M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 changed, all in the change

The second route drew no M1 wire. The deck on a clip round spare group 2_3 gave no V0.M1.AUX.3 marker.
The sign-off DRC of the C top judges the whole layout (below).

Release run
-----------

``make signoff RECORD=--record THREADS=8`` ran from a clean clone of commit ``252c4c6`` with an empty build
folder from 07:49. A first start at 07:29, from commit ``821de04``, was stopped at 07:49 when the review
found the inverted flag. The build of A and B ended at 08:08, and the C change stopped the run with the
markers above. The rest ran by hand in the same build folder, with the command lines of ``make
signoff-configs``:

- the six partition configurations from 08:11, side by side;
- ``ratematch_lane_fast`` again from 08:58, after the kernel's out-of-memory killer ended its first run at
  about 08:55, while the clip DRC ran beside the six runs;
- the C top from commit ``e53239f`` (``make top-eco-c``, 09:01 to 09:04), in the same build folder;
- the A and B tops from 09:37 and 09:31, each once its partitions had passed, and the own checks (``make
  signoff-own-checks THREADS=2``) beside them from 09:31;
- the C top at both grades, each once a top had ended.

The hand-off views of the three steppings were built from the same build folder (``make handoff-a
handoff-b`` and ``make handoff-c``, status 0): 30 files for A, 32 for B and 11 for C.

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

The C top passed the sign-off DRC at both grades on the second route. The ``ir`` rows were tried again and
read their worst drop at the same nodes as before::

    fail drop/VDD: 2.3367 % (at most 2), 16.4 mV at u_lane1 (122.904, 165.168)      (ratematch_top, _b, _c, 1.0 GHz)
    fail drop/VSS: 2.4354 % (at most 2), 17 mV at u_lane3 (308.232, 165.552)
    fail drop/VDD: 2.389 % (at most 2), 16.7 mV at u_lane1 (122.904, 165.168)       (ratematch_top_fast, 1.1 GHz)
    fail drop/VSS: 2.4897 % (at most 2), 17.4 mV at u_lane3 (308.232, 165.552)

The project's own check, which spreads each partition's current over its M6 straps, reads 0.81% VDD and
0.83% VSS at 1.0 GHz (``make own-ir`` and ``own-ir-b``) and 0.89% and 0.91% at 1.1 GHz (``make
own-ir-fast``). The four top ``tool:`` rows stay, with these figures.

Own checks
----------

``make signoff-own-checks`` ended with status 1 on one item: ``own-ir-fast`` ran before
``ratematch_lane_fast`` had written its report ("report.json is missing"). Run again once it had, it
passed. Every other own check passed::

    PASS: flat slow func setup WNS 94.3 ps / hold 10.9 ps          (A, 1000 ps)
    PASS: flat slow func setup WNS 3.3 ps >= 0 ps                   (A, 909 ps)
    PASS: flat slow func setup WNS 100.6 ps / 9.6 ps at 909 ps, hold 6.7 ps   (B)
    PASS: flat slow func setup WNS 100.1 ps / 9.1 ps at 909 ps, hold 6.7 ps   (C)
    PASS: flat slow func clk insertion 536.6 ps, skew 74.0 ps       (A; B 540.7 ps and 73.7 ps)
    cell_mix: hold-buffer share of cell area: lane 3.03%, output partition 2.63%, top 4.71%   (A, B; C by hand)
    eco_compare: added and moved: lane 0.00% (2 added), output 0.09% (11 added), top 0.00% (none)
    check_spares: lane 1.24%, reach 17.3 um; output 1.35%, 13.8 um; top 1.76%, 21.2 um
    outline: ratematch_lane starting utilization 52.8% within 3 points of 52% -> PASS
    new_paths: slow setup ... slack 196.0 ps (909 ps), fast hold ... slack 67.8 ps -> PASS
    scan_shift: 33 passed, 0 failed (A and B); reset_xcheck: 22 passed, 0 failed
    block_rate: 93, 30, 179 and 652 blocks checked, 0 more than 3 cycles over   (cut sweep, refill, cut, short turbo)
    plan-one-symbol: PASS, no mismatch in 100712 cycles, and all 83 errors are rate misses

The A flat path at 909 ps runs inside the top, from ``u_queue.read_slot[1]`` to ``u_queue.lane_start_pos[7]``.
The C change's cell mix was run by hand on a folder that links the B partitions and the C top, since no
make target covers it.

Mutants
-------

=========================  ====================  ====================  ==========================================
Level                      All modules           Control               Survivors
=========================  ====================  ====================  ==========================================
Lane (A, B, 1.1 GHz)       90.0%                 80%                   2, 7, 20; control 93, 97, 101, 108
Output partition           90.0%                 85%                   4, 13, 30; control 90, 96, 105
Top (A, B and C)           86.7%                 75%                   4, 12, 14, 19; control 91, 96, 99, 104, 110
=========================  ====================  ====================  ==========================================

Lane survivor 2 lies in a column describer of the column queue, on the clamp of NULL rows to R, which no
block of 11 rows or more reaches. Lane survivor 108 holds the planner's middle-run flag at 1, which no
legal NR block tells apart. None of the survivors has a new test in this release.

Release 1.8 beside release 1.9
------------------------------

=========================================  =========================  =========================
Figure (sign-off, 1.0 GHz unless marked)   Release 1.8                Release 1.9
=========================================  =========================  =========================
Lane setup / hold, A                       +102.1 / +12.1 ps          +121.7 / +11.8 ps
Lane setup / hold, B                       +102.1 / +7.1 ps           +121.7 / +6.8 ps
Lane setup, B at 1.1 GHz                   +11.1 ps                   +30.7 ps
Lane power, 1.0 / 1.1 GHz                  42.27 / 43.18 mW           42.72 / 43.67 mW
Lane synthesized / placed cells            43,592 / 61,714            45,240 / 63,426
Lane hold-buffer share (own check)         2.63%                      3.03%
Top setup / hold, A                        +105.8 / +15.2 ps          +99.9 / +14.8 ps
Top setup / hold, B and C                  +102.6 / +10.2 ps          +97.9 / +9.8, +97.6 / +9.9 ps
Top setup, C at 1.1 GHz                    +11.6 ps                   +6.6 ps
Top placed cells                           21,179                     21,763
Top hold-buffer share (own check)          3.08%                      4.71%
Top global route overflow, 0 edges short   598                        1,697
Subsystem power, 1.0 / 1.1 GHz             176.05 / 180.45 mW         177.78 / 182.35 mW
Flat setup A at 909 ps (own check)         +5.7 ps                    +3.3 ps
Flat hold B and C (own check)              +7.2 ps                    +6.7 ps
=========================================  =========================  =========================

The output partition's RTL and layouts did not change.

Not run
-------

No bench run holds a short NR block while ingest is disabled. The rise in the top's hold buffers and
overflow on the new lane's views was not traced.
