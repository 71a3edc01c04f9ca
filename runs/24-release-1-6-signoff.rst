==========================================
Release 1.6: sign-off of three steppings
==========================================

Release 1.6 clocks each lane macro only in the cycles that read or write it and drops the 50 um bound
of the lane's clock tree (run record Release 1.6: lane power recovery). The function, the outlines, the
pins and the floorplan are release 1.5's. The C stepping is made again on the new B top (run record
Release 1.5: the C stepping's metal-only change, section Release 1.6). This record gives the one ``make
signoff`` of the release, its verdicts, and release 1.5 and release 1.6 side by side.

Release run
-----------

One ``make signoff RECORD=--record THREADS=8`` ran from a clean clone of commit ``34c9a98`` with an empty
build folder, from 05:28 to 08:33 (185 minutes on 15 cores; a CI run shared the machine for the
first 10 minutes). It rebuilt every level to GDS, the B stepping of every level and the C top, ran the
sign-off command on the seven configurations and the own checks of every stepping, and wrote
``runs/signoff.csv``. ``make signoff`` ended with status 0. The hand-off views of the three
steppings were then built from the same build folder (``make handoff``), 27 files for each of A and B and 9 for C, whose partitions are B's, each typical timing view with its stepping's power (42.51 mW in the lane's, 3.23 mW in the output partition's and 177.79 mW in the top's).

=====================  ========  =========================================================================
Configuration          Verdict   Open items
=====================  ========  =========================================================================
ratematch_lane         PASS
ratematch_output       PASS
ratematch_top          OPEN      ``ir`` (a ``tool:`` row)
ratematch_lane_b       PASS
ratematch_output_b     PASS
ratematch_top_b        OPEN      ``ir`` (a ``tool:`` row)
ratematch_top_c        OPEN      ``ir`` (a ``tool:`` row)
=====================  ========  =========================================================================

::

    SIGNOFF PASS ratematch_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ratematch_output: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ratematch_lane_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ratematch_output_b: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ratematch_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN ratematch_top_b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
    SIGNOFF OPEN ratematch_top_c (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The pending list was not changed before the run, and the verdicts above are the release's. The lane's
``goals`` check passed with 42.51 mW against 60 mW and the top's with 177.79 mW against 250 mW.

Static drop at the top
----------------------

With half the current in every lane, the sign-off command's ``ir`` check on the full top, which puts each
partition's whole current at the partition's centre, reads about half of release 1.5's figure::

    OPEN  ir           0 of 2 items passed, 930 s
            fail drop/VDD: 2.3261 % (at most 2), 16.3 mV at u_lane1 (122.904, 165.168)
            fail drop/VSS: 2.4239 % (at most 2), 17 mV at u_lane3 (308.232, 165.552)

It is still over the top's 2%, so the three ``tool:`` rows stay. The project's own check, which spreads
each partition's current over its M6 straps as the partition draws it, reads::

    PASS ir distributed VDD: worst drop 5.5 mV, 0.79% of 0.7 V (net power 194.0 mW); worst pin remap7984 at (21.708, 109.350) um, 5.5 mV; limit 2.0%
    PASS ir distributed VSS: worst drop 5.8 mV, 0.83% of 0.7 V (net power 194.0 mW); worst pin clkbuf_leaf_11__04601_ at (27.756, 123.120) um, 5.8 mV; limit 2.0%

The B and C layouts have the A top's cells and supplies, and ``make own-ir-b`` reads the same. Release 1.5's own check read 1.03% and 1.37%.

The own check reads well inside the 2%, and the command's excess comes from its lumped loading at one
column of nodes, so the top's M8 and M9 grid was not changed: the grid's own figures do not call for it.

Own checks
----------

Every own check passed at every stepping: the A checks (flat timing, clock trees, cell mix, outline and
spares), the B checks (the ECO comparison, flat timing, clock trees and cell mix with the B targets, and the
spares of the B layouts), the C checks (the comparison of the C layout with B's and flat timing with the B
partitions), the proofs against the release RTL of releases 1.4 and 1.5 and their bad cases, both drop
checks, the scan shift through the final netlists of A and B, the reset check of both functions, lint of
every level and of both top functions, and the three rate runs::

    PASS: flat slow func setup WNS 19.8 ps >= 0 ps
    PASS: flat fast func hold WNS 12.5 ps >= 0 ps
    PASS: flat slow func clk insertion 520.1 ps <= 595 ps
    PASS: flat slow func clk skew 57.7 ps <= 100 ps
    cell_mix: ratematch_lane hold-buffer share of cell area 2.45% < 8% -> PASS
    cell_mix: ratematch_top hold-buffer share of cell area 3.81% < 8% -> PASS
    eco_compare: ratematch_lane added and moved 0.03% <= 3% -> PASS
    compare: PASS, 35 nets and the layers M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 changed, all in the change
    check_spares: ratematch_lane 49 whole groups of 49, 784 spare cells, 1.32% of 59570 placed cells
    check_spares: ratematch_top 24 whole groups of 24, 384 spare cells, 1.81% of 21272 placed cells
    base-equivalence: top passed in 9 s
    base-equivalence: lane passed in 186 s
    base-equivalence: wrapper passed in 118 s
    equivalence: equivalent (exit 0), report build/verif/base_equivalence/lane_a/enables/report.json
    equivalence: equivalent (exit 0), report build/verif/base_equivalence/lane_b/enables/report.json
    base-equivalence-bad: finished with status 0
    scan_shift: 33 passed, 0 failed in 8.9 s
    reset_xcheck: 22 passed, 0 failed in 0.4 s
    PASS ir distributed VSS: worst drop 5.8 mV, 0.83% of 0.7 V (net power 194.0 mW); worst pin clkbuf_leaf_11__04601_ at (27.756, 123.120) um, 5.8 mV; limit 2.0%

=========================================  ==================  ==================  ==================
Own check, top                             A                   B                   C
=========================================  ==================  ==================  ==================
Flat setup / hold                          +19.8 / +12.5 ps    +28.9 / +7.6 ps     +28.9 / +7.6 ps
Flat insertion / skew                      462.3 to 520.1 /    465.1 to 526.7 /    the B tree
                                           57.7 ps             61.6 ps
Worst clock slew, flat                     70.9 ps             70.9 ps             the B tree
Hold-buffer share: lane, output, top       2.45%, 2.00%,       same                same as B
                                           3.81%
Added and moved by the ECO: lane, output,                      0.03%, 0.13%,       0 added, 0 moved
top                                                            0.00%
=========================================  ==================  ==================  ==================

The flat insertion keeps 74.9 ps of the 595 ps limit at A and 68.3 ps at B. Its latest register is
``u_queue.g_entry[1].stored_field[105]`` in the top's own tree, and the lanes' registers are clocked
before it (run record Release 1.6: lane power recovery, section Flat clock insertion).

Release 1.5 beside release 1.6
------------------------------

Release 1.5's figures are those of its release run (run record Release 1.5: sign-off of three
steppings), and release 1.6's those of this run. Sign-off's unless marked as own checks.

=======================================  =========================  =========================
Figure                                   Release 1.5                Release 1.6
=======================================  =========================  =========================
**Lane**
Power, sign-off's workload               84.75 mW                   42.51 mW
Setup / hold, A                          +54.5 / +12.6 ps           +45.8 / +12.6 ps
Setup / hold, B                          +53.1 / +6.8 ps            +45.9 / +7.6 ps
Worst data slew, A / B                   104.1 / 85.4 ps            99.3 / 84.7 ps
Placed cells                             61,678                     59,570
Cell area                                9,122 um2                  8,903 um2
Hold-buffer share (own check)            3.43%                      2.45%
Static drop, sign-off                    0.53%                      0.56%
Global route overflow (router reserve)   899                        1,276
**Output partition**
Power, sign-off's workload               3.23 mW                    3.23 mW
Setup / hold, A                          +123.3 / +11.2 ps          +123.3 / +11.2 ps
Setup / hold, B                          +123.4 / +6.2 ps           +123.4 / +6.2 ps
Placed cells, cell area                  11,616, 2,119 um2          11,616, 2,119 um2
Hold-buffer share (own check)            2.00%                      2.00%
Static drop, sign-off                    0.19%                      0.19%
**Top**
Power, all levels                        345.85 mW                  177.79 mW
Setup / hold, A                          +16.1 / +14.7 ps           +23.0 / +15.3 ps
Setup / hold, B                          +16.6 / +9.7 ps            +23.3 / +10.3 ps
Setup / hold, C                          +18.0 / +9.7 ps            +23.2 / +10.4 ps
Flat setup / hold, A (own check)         +22.2 / +12.5 ps           +19.8 / +12.5 ps
Flat insertion / skew, A (own check)     502.6 to 581.0 / 78.4 ps   462.3 to 520.1 / 57.7 ps
Placed cells of its own                  21,089                     21,272
Cell area of its own                     3,323 um2                  3,348 um2
Hold-buffer share (own check)            4.11%                      3.81%
Static drop, sign-off (tool)             4.63% / 4.83%              2.33% / 2.42%
Static drop, own check                   1.03% / 1.37%              0.79% / 0.83%
Global route overflow (router reserve)   753                        1,003
=======================================  =========================  =========================

The output partition's RTL and layout are release 1.5's, and its figures are the same to the given
digits. These figures got worse, with their causes:

* **Lane setup, +45.8 ps.** The worst path still runs from macro 5's read data through the packed reader
  to ``emit_data``. The macro pin's clock now comes from the gate that took the place of its buffer, and
  the tree builder's choice of feed left it a few picoseconds later against the registers than in release
  1.5 (run record Release 1.6: lane power recovery, section Power and timing of the chosen lane).
* **Lane's sign-off drop, 0.56%.** It rose by 0.03 points while the lane's power halved. The 43 mW that
  the macros' clock pins drew sat at the macros, and the cause of the rise was not traced. It stays within
  the lane's 1%.
* **Top placed cells (+183) and cell area (+25 um2).** The top was built against new lane views and a new
  tree, and the cells that its repair added were not traced by kind.
* **Lane global route overflow, 1,276 tracks** (899 in release 1.5). These are tracks used from the
  router's reserve at global route. The lane's tree without its bound holds more, smaller buffers, and the
  cause in the routing was not traced. Detailed routing clears it with no violation.
* **Top global route overflow, 1,003 tracks** (753 in release 1.5). The channel's congestion at global route (RV7-3) changes
  with every build of the top; detailed routing clears it with no violation.

Not checked
-----------

* The top was not analysed with the SoC's bump positions. The sign-off command's drop check is a
  ``tool:`` row, and the project's own check feeds the grid at the M9 straps' ends.
* The power figures rest on the macro's typical view, which charges every clock edge, so the saving on
  silicon is not known.
* CI (``.ci/run``, which runs ``make test``) passed on a clean clone of commit ``ff1784d``, whose design
  and scripts are the release's, with an empty HOME in 1,048 s, while the B and C checks and a lane
  equivalence proof shared the machine, and on a clean clone of commit ``9cfbb5c``, which holds this
  record's figures, in 971 s with the machine to itself.
