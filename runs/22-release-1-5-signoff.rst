==========================================
Release 1.5: sign-off of three steppings
==========================================

Release 1.5 keeps release 1.4's outlines, pins and floorplan, adds spare groups to every level and the
metal revision to the top (run record Release 1.5: spare cell groups), and makes the C stepping from the B
top in metal alone (run record Release 1.5: the C stepping's metal-only change). This record gives the one
``make signoff`` of the release, its verdicts, the figures of release 1.4 and of the release 1.5 base
side by side, and the two findings of release 1.4's review that the base fixes or traces.

Release run
-----------

One ``make signoff RECORD=--record THREADS=8`` ran from a clean clone of commit ``6e7e834`` with an empty
build folder, from 00:13 to 03:13 (180 minutes on 15 cores; a CI run shared the machine for the
first 30 minutes). It rebuilt every level to GDS, the B stepping of every level and the C top, ran the
sign-off command on the seven configurations and the own checks of every stepping, and wrote
``runs/signoff.csv``. ``make signoff`` ended with status 2, from the two FAIL verdicts alone. The hand-off views of the three
steppings were then built from the same build folder (``make handoff``): 27 files for each of A and B,
and 9 for C, whose partitions are B's.

=====================  ========  =========================================================================
Configuration          Verdict   Open items
=====================  ========  =========================================================================
ratematch_lane         PASS
ratematch_output       PASS
ratematch_top          FAIL      ``ir`` alone; OPEN when run again with the ``tool:`` row restored
ratematch_lane_b       PASS
ratematch_output_b     PASS
ratematch_top_b        FAIL      ``ir`` alone; OPEN when run again with the ``tool:`` row restored
ratematch_top_c        OPEN      ``ir`` (a ``tool:`` row)
=====================  ========  =========================================================================

::

    SIGNOFF PASS ratematch_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ratematch_output: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ratematch_lane_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ratematch_output_b: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ratematch_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL ratematch_top_b (not signed off): 29 passed; failed: ir; not applicable: antenna, rebuilt, faults, record
    SIGNOFF OPEN ratematch_top_c (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Commit ``c6d4a0b`` had taken the top's two ``ir`` rows off the pending list, after the ``ir`` check
passed at 0.36% VDD and 0.38% VSS in a run of that check alone (``--only ir``) on release 1.4's top. That
run loads no partition's power, so it judged the top's own cells alone. In the release run the check put
each partition's whole current at its centre again and read 4.63% VDD and 4.83% VSS, as in release 1.4::

    FAIL  ir           0 of 2 items passed, 777 s
            fail drop/VDD: 4.6349 % (at most 2), 32.4 mV at u_lane1 (122.904, 165.168)
            fail drop/VSS: 4.8316 % (at most 2), 33.8 mV at u_lane3 (308.232, 165.552)

The A and B tops were judged before commit ``7d63167`` put the rows back, and the C top after it, so C
reads OPEN and A and B FAIL. The two configurations were then run again on the same build folder with the
rows back (``signoff run signoff/ratematch_top.toml --out build/signoff/rejudge/ratematch_top``, and the
same for ``ratematch_top_b``)::

    SIGNOFF OPEN ratematch_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN ratematch_top_b (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

Their ``record`` check, which the release run leaves out as it writes ``runs/signoff.csv``, passed against
the figures that the release run had just written.

The project's own drop check stands in for the command, as in release 1.4::

    PASS ir distributed VDD: worst drop 7.2 mV, 1.03% of 0.7 V (net power 362.0 mW); worst pin ir_u_lane1_1 at (53.811, 213.768) um, 7.2 mV; limit 2.0%
    PASS ir distributed VSS: worst drop 9.6 mV, 1.37% of 0.7 V (net power 362.0 mW); worst pin ir_u_lane3_10 at (377.325, 214.152) um, 9.6 mV; limit 2.0%

The B and C layouts have the A top's cells and supplies, and ``make own-ir-b`` reads the same.

Own checks
----------

Every own check passed at every stepping: the A checks (flat timing, clock trees, cell mix, outline and
spares), the B checks (the ECO comparison, flat timing, clock trees and cell mix with the B targets, and the
spares of the B layouts), the C checks (the comparison of the C layout with B's and flat timing with the B
partitions), both drop checks, the scan shift through the final netlists of A and B (33 of 33 each), the
reset check of both functions (22 of 22 each), lint of every level and of both top functions, the three
rate runs and the equivalence of the A and B function with release 1.4's RTL::

    PASS: flat slow func setup WNS 22.2 ps >= 0 ps
    PASS: flat fast func hold WNS 12.5 ps >= 0 ps
    PASS: flat slow func clk insertion 581.0 ps <= 595 ps
    PASS: flat slow func clk skew 78.4 ps <= 100 ps
    cell_mix: ratematch_top hold-buffer share of cell area 4.11% < 8% -> PASS
    eco_compare: ratematch_lane added and moved 0.09% <= 3% -> PASS
    compare: PASS, 36 nets and the layers M1 V1 M2 V2 M3 V3 M4 V4 M5 changed, all in the change
    check_spares: ratematch_top 24 whole groups of 24, 384 spare cells, 1.82% of 21089 placed cells
    check_spares: ratematch_top worst reach 21.4 um from hold8442 at (2.67, 129.47) um, over 20705 cells
    equivalence: equivalent (exit 0), report build/verif/base_equivalence/ab/report.json

=========================================  ==================  ==================  ==================
Own check, top                             A                   B                   C
=========================================  ==================  ==================  ==================
Flat setup / hold                          +22.2 / +12.5 ps    +30.8 / +7.6 ps     +24.7 / +7.6 ps
Flat insertion / skew                      502.6 to 581.0 /    511.6 to 586.4 /    the B tree
                                           78.4 ps             74.8 ps
Worst clock slew, flat                     55.2 ps             54.5 ps             the B tree
Hold-buffer share: lane, output, top       3.43%, 2.00%,       same                same as B
                                           4.11%
Added and moved by the ECO: lane, output,                      0.09%, 0.13%,       0 added, 0 moved
top                                                            0.00%
=========================================  ==================  ==================  ==================


Release 1.4 beside the release 1.5 base
---------------------------------------

Release 1.4's figures are those of its release run (run record Release 1.4: outlines, layout and
sign-off), and release 1.5's those of this run. Sign-off's unless marked as own checks.

=======================================  =========================  =========================
Figure                                   Release 1.4                Release 1.5 base
=======================================  =========================  =========================
**Lane**
Spare cells, share, farthest cell        none                       784, 1.27%, 17.3 um
Cell area                                8,966 um2                  9,122 um2
Core / row utilization, routed           61.4% / 58.9%              62.2% / 59.9%
Power, sign-off's workload               85.04 mW                   84.75 mW
Setup / hold                             +37.3 / +5.3 ps            +54.5 / +12.6 ps
Worst data slew                          93.1 ps, ``_69441_/C``     104.1 ps, ``hold28794/A``
Hold-buffer share                        3.11%                      3.43%
Static drop, sign-off                    0.58%                      0.53%
**Output partition**
Spare cells, share, farthest cell        none                       160, 1.38%, 13.6 um
Cell area                                2,122 um2                  2,119 um2
Core utilization, routed                 67.4%                      67.3%
Power, sign-off's workload               3.32 mW                    3.23 mW
Setup / hold                             +111.0 / +13.3 ps          +123.3 / +11.2 ps
Worst data slew                          76.0 ps                    76.2 ps, ``remap2630/A1``
Hold-buffer share                        2.40%                      2.00%
Static drop, sign-off                    0.24%                      0.19%
**Top**
Spare cells, share, farthest cell        none                       384, 1.82%, 21.4 um
Cell area of its own                     3,270 um2                  3,323 um2
Row utilization, routed                  33.8%                      34.1%
Power, all levels                        347.15 mW                  345.85 mW
Setup / hold                             +16.5 / +13.3 ps           +16.1 / +14.7 ps
Flat setup / hold (own check)            +23.6 / +12.8 ps           +22.2 / +12.5 ps
Flat insertion / skew (own check)        490.0 to 550.1 / 60.2 ps   502.6 to 581.0 / 78.4 ps
Worst data slew                          114.1 ps,                  78.2 ps, ``_13978_/B1``
                                         ``max_length11208/A``
Hold-buffer share                        3.82%                      4.11%
Static drop, own check                   1.03% / 1.38%              1.03% / 1.37%
Global route overflow (router reserve)   1,370                      753
=======================================  =========================  =========================

These figures got worse, with their causes as far as they were traced:

* **Lane cell area (+156 um2) and utilization.** The spares take 89 um2, and the lane's clock tree now has
  a buffer at least every 50 um, which the spares' shift of the tree's root made necessary (run record
  Release 1.5: spare cell groups). The tree and the repair behind it add the rest.
* **Lane worst data slew, 104.1 ps.** It is the input of the hold buffer ``hold28794``, within the 120 ps
  of A, and the B ECO takes it to 85.4 ps. Its cause was not traced further.
* **Lane and top hold-buffer shares.** The top's count is sensitive to its own tree at the descriptor
  queue, as the trace below shows for release 1.4: the queue's lane registers take an eight-way
  multiplexer of the entries, and each that misses the margin pads every branch. This build's top has 1,550
  hold buffers (136.6 um2). The lane's rise (3,832 buffers) comes with its new tree and was not traced
  by path. Both stay far below 8%.
* **Output hold, +11.2 ps.** The partition's hold repair no longer pads the mapper's ready
  (``HOLD_FREE_PORTS``), which the top pads, and the worst hold path is now another; it keeps 6.2 ps over
  B's 10 ps uncertainty.
* **Top setup, +16.1 ps.** The worst path is the mapper's ``m_axis_tready`` into ``u_output``, as in
  release 1.4.
* **Flat setup, +22.2 ps.** The worst flat path is now the parameter unit's divider into
  ``u_param.result_field``, whose registers the top's tree clocks latest.
* **Flat insertion 581.0 ps and skew 78.4 ps.** The latest register is ``u_param.result_field[117]`` at
  581.0 ps, 31 ps later than release 1.4's latest; the earliest, in ``u_output``, is 12.6 ps later. The top's
  tree was built again on the placement with spares and padding, and the trunk's balance leaves the west
  strip's far registers later. The cause in the tree was not traced further. Both figures stay within the
  specification's 595 ps and 100 ps.
* **Top cell area (+53 um2).** The spares take 44 um2, and the revision's 16 tie cells the rest.

Findings of release 1.4's review
--------------------------------

**The top's worst A data slew.** Release 1.4's worst, 114.1 ps at ``max_length11208/A``, sat on one hop
of the repeater chain that carries ``test_mode`` along the channel to the five partitions. The
constraints hold ``test_mode`` at 0, and the layout timer passes over a net held constant: it gives the
net about 18 ps of slew whatever drives it. The global-route repair built the chain for the wire's
length but sized every repeater against that slew, and the router's detour over ``u_lane0`` on M6 then
set 114.1 ps, where sign-off times constants too. The global-route stage now lifts the case analysis
from every input that has one for its slew and load repair alone, and sets it back before the setup and
hold repair (``flow/route_global.tcl``). The top's worst A data slew is now 78.2 ps at ``_13978_/B1``.

**The top's hold-buffer share, 3.21% in release 1.3 and 3.82% in release 1.4.** Each hold buffer of both
releases' final layouts was given to the worst fast-corner hold path through it, and the global-route
stage was replayed up to its hold repair on each release's 8_repair database, which reproduced the logs
(40 endpoints in release 1.3 and 104 in 1.4):

========================================  ============  ============
Group                                     Release 1.3   Release 1.4
========================================  ============  ============
Input ports (``s_axis_*``, ``rst_n``)     484           472
Top register to top register              368           785
``u_output/m_axis_*`` to the mapper       225           93
Scan paths and scan enable                51            70
APB and ``pclk``                          18            18
Into partition pins                       0             2
Total (area)                              1,146         1,440
                                          (102.8 um2)   (124.8 um2)
========================================  ============  ============

The rise lies in the global-route hold repair, on the top's own register-to-register paths, and most of it
in the descriptor queue: the paths from ``stored_field`` to ``lane_start_pos`` took 57 buffers in release
1.3 and 408 in 1.4. Each ``lane_*`` register takes an eight-way multiplexer of the queue's entries, and a
miss pads every branch, about 16 buffers. The data paths are unchanged (55.7 against 54.2 ps on
``lane_start_pos[7]``). The clock is not: the top's tree, built again on the new placement, splits
earlier between the queue's entry gates and its lane gate (the shared part ends at 141.9 ps in place of
191.1 ps, and the lane gate has one more level below it), so with the 5% derates about 6 ps less
pessimism is removed (a median of 19.4 ps against 25.5 ps), and more of these registers are low-threshold
(51 against 41), about 2 ps more hold time. Before the hold repair, 93 of the queue's 234 lane registers
lay inside the 15 ps margin, against 29 in release 1.3. The slack of ``lane_start_pos[7]`` before repair
was +26.3 ps in 1.3 and +9.1 ps in 1.4. The share stays far below 8%, so no change was made for it. Both
traces were made on copies of the two releases' build folders with scripts outside the repository.

Not checked
-----------

* The A and B tops' own verdicts read FAIL, as explained above; their second runs give the verdicts that
  the README reports.
* The top was not analysed with the SoC's bump positions. The sign-off command's drop check is a
  ``tool:`` row, and the project's own check feeds the grid at the M9 straps' ends.
* The lane's worst A data slew and its hold-buffer rise, and the cause in the top's tree of the later
  insertion, were not traced by path.
* CI (``.ci/run``, which runs ``make test``) passed on a clean clone of commit ``a42d6f2`` with an empty
  HOME in 977 s, with the machine to itself. The bench-top part took 976 s of it, of which the C
  stepping's coverage and mutants took 891 s.
