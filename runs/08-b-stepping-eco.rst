B-stepping hold and transition ECO
==================================

The B stepping raises the hold uncertainty from 5 ps to 10 ps at the slow and the fast corner and lowers
the slew limit on data nets from 120 ps to 90 ps. Clock nets stay at 80 ps. The A-stepping RTL,
constraints and flow are unchanged, and each level's B layout is made by an ECO on its A-stepping routed
database (``make lane-eco``, ``make output-eco``, ``make top-eco``, or ``make eco`` for all three). The
B constraints are ``eco/ratematch_LEVEL_b.sdc``, which read the A file and then tighten it. The top's
ECO reads its A layout from DEF, so that the partitions' B abstracts and timing views stand in for the A
ones, and its layout merges the partitions' B GDS.

How the ECO works
-----------------

``eco/eco.tcl`` opens the A database with its extracted parasitics at both corners, holds the clock
nets, clock cells, registers and macros with ``dont_touch``, removes the fill and then runs rounds of
repair. A round repairs data slew against 90 ps less a 5% margin with cells of the same footprint, then
hold with 6 ps of margin past the 10 ps uncertainty, legalizes the new and resized cells with every other
cell locked, takes the wires off the nets whose pins changed and routes them again incrementally. It
then extracts the layout and counts the slews over 90 ps less half the margin. A second round runs only
where the first left such a slew (the top needed one, for a single net). Fill and supply connections
close the ECO, and the database is extracted once more for the B views and the sign-off.

The A databases were measured first with the B constraints (``make eco-measure-a``). Hold already met
10 ps of uncertainty at every level, so the ECO adds no hold buffer anywhere. The misses were slews.
In the lane 11 of the 13 misses were long two- and three-pin nets from ``rebuffer`` and
``load_slew`` buffers of sizes x2 to x4, worst ``net9097`` from ``rebuffer9101``
(``BUFx3_ASAP7_75t_R``) at 109.7 ps. The other two were driven by selector-cache flip-flops
(``SDFHx1_ASAP7_75t_R``). The buffers were sized up or given the low threshold, and 19 nets, those of
the two flip-flops among them, got 20 repeaters, since the registers stay as they are. At the
top the misses were the mapper outputs, each driven from a hold buffer (``BUFx2_ASAP7_75t_R``) over the
long wire to its pin on the east edge, and the distribution of ``test_mode`` to the lanes (107.0 ps on
``net8965``). The hold buffers got the low threshold and three of them a repeater, and the
``test_mode`` chain got two repeaters and one low-threshold buffer. The output partition had no slew over
81.2 ps and was left unchanged.

============================================  ==========  ==========  ==========  ==========  ==========  ==========
Flow's extracted timing, B constraints        Lane A      Lane B      Output A    Output B    Top A       Top B
============================================  ==========  ==========  ==========  ==========  ==========  ==========
Worst data slew, slow corner                  109.7 ps    85.9 ps     81.2 ps     81.2 ps     107.0 ps    85.2 ps
Data nets over 90 ps                          13          0           0           0           7           0
Setup WNS, slow, ``func``                     +41.5 ps    +41.6 ps    +110.8 ps   +110.8 ps   +12.7 ps    +8.9 ps
Setup WNS, fast, ``func``                     +257.4 ps   +257.3 ps   +256.8 ps   +256.8 ps   +239.5 ps   +237.5 ps
Hold WNS, fast (10 ps uncertainty)            +8.4 ps     +8.4 ps     +8.9 ps     +8.9 ps     +9.3 ps     +9.3 ps
Hold WNS, slow (10 ps uncertainty)            +34.5 ps    +34.5 ps    +29.9 ps    +29.9 ps    +30.8 ps    +30.8 ps
Hold-buffer share of cell area                3.18%       3.18%       2.46%       2.46%       2.37%       2.37%
Instances added / moved                                   20 / 0                  0 / 0                   5 / 0
Instances resized / re-Vt'd                               9 / 12                  0 / 0                   0 / 13
Added and moved, share of instances                       0.04%                   0%                      0.03%
============================================  ==========  ==========  ==========  ==========  ==========  ==========

Slew and hold are the same in ``func`` and ``shift``. Setup in ``shift`` has over 365 ps at every
level. The instance counts are from ``make eco-compare`` (44,954 lane, 11,385 output and 19,702 top
instances without fill and taps), which fails if a register, clock cell or macro moved or the share
passes 3%. The top's A column is its database after the chain restitch (see the record on the top's hold
buffers). The top's setup
fell by 3.8 ps on the input path from ``m_axis_tready`` into the output partition, whose port net
carries 1.1 fF more after the ECO routed the neighbouring mapper outputs again.

Sign-off of the B stepping
--------------------------

The B configurations are ``signoff/ratematch_LEVEL_b.toml``. They include the same locked limits, keep
the A synthesized netlist as ``files.synth``, read the B constraints in both modes and compare the B
layout with the A layout under ``[frozen]`` (ports, pins, pin order, outline, clock tree and placement).
From the runs with ``--only``::

    ratematch_lane_b  PASS  slack, electrical, clocks, equiv, rtl, frozen
        setup/func/SS 0.052213 ns;  hold/func/FF 0.008552 ns
        slew/func/SS 0 pins over; worst rebuffer2066/A 0.08462 ns (at most 0.09)
        frozen: cells_added 20, cells_resized 21, cells_moved 0, nets_rerouted 95
    ratematch_top_b   PASS  slack, electrical, clocks, frozen, equiv, rtl
        setup/func/SS 0.005143 ns, m_axis_tready to u_output/m_axis_tready;  hold/func/FF 0.008763 ns
        slew/func/SS 0 pins over; worst m_axis_tuser[3] 0.08874 ns (at most 0.09)

Whole runs of the partitions, and the top's remaining checks with ``--only``::

    SIGNOFF FAIL ratematch_lane_b (not signed off): 28 passed; failed: mutants, record
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            error run: runs/signoff.csv has no row for ratematch_lane_b
    SIGNOFF FAIL ratematch_output_b (not signed off): 28 passed; failed: record
            setup_slack_ns=0.11803 hold_slack_ns=0.007447; slew worst remap2411/A1 0.07947 ns
    ratematch_top_b   PASS  structure, placement, grid, routing, macros, lvs, constrained, exceptions, sdc
                      FAIL  levels (the partitions' B runs say FAIL), ir
            fail drop/VDD: 5.7704 % (at most 2), 40.4 mV at u_lane1 (140.832, 164.196)

In the lane run, ``ir`` (0.37%), ``drc``, ``lvs``, ``gatesim`` and ``frozen`` pass. The project's
equivalence program proves each B netlist equal to the RTL (``make eco-equivalence``). The own checks on
the B hierarchy, with the B constraints (``make eco-checks``):

============================================  ====================  ====================
Own check                                     A layouts             B layouts
============================================  ====================  ====================
Flat setup WNS, slow, ``func``                +7.9 ps               +4.1 ps
Flat hold WNS, fast (10 ps uncertainty)       +8.7 ps               +8.8 ps
Flat clock insertion / skew, slow                                   543.1 / 58.2 ps
Clock slew at every tree pin                                        63.7 ps (limit 80)
============================================  ====================  ====================

What failed on the way
----------------------

The first lane ECO resized ``rebuffer10372`` and ``rebuffer5013`` to wider cells that had no room where
they stood, and legalization moved them by up to 0.5 um. The sign-off's ``frozen`` check failed its
placement item on the two. A resized cell that legalization moves is now put back with its old master,
held, and its net buffered instead, so placement holds at every level.

The first top run failed ``electrical`` on the ``test_mode`` chain (``load_slew9125/Y`` 104.9 ps,
``load_slew11158/A`` 107.1 ps). Case analysis holds ``test_mode`` constant in every mode, so the flow's
timer and repair gave those nets no slew, while the sign-off judges them. The ECO and its measurement now
lift the case analysis on the inputs before they read slews.

A positive ``-hold_margin`` made the hold repair pad 418 ends of the output partition that already met
hold, with 160 buffers for 1 ps. The margin is given as extra clock uncertainty instead, so only ends
that miss it are repaired.

The top's A database was rebuilt by the chain restitch while its first ECO ran, and that ECO's layout no
longer matched the new A placement (18,564 cells). ``make top-eco`` ran again from the new database
with no change to the scripts.

Open points
-----------

The top's static drop fails with the partitions' power counted. The B configuration names the
partitions' B runs, so each lane counts with the 83.93 mW of its run and the output partition with its
3.16 mW (342.5 mW in all). The drop is then 5.77% on VDD at ``u_lane1`` and 6.04% on VSS at ``u_lane3``
against the top's 2% share. The last whole A run of the top counted the lanes at 0 W and the output
partition at 3.16 mW (6.74 mW in all), which gave its 0.29%. The ECO adds five buffers to the top and
does not change its grid, so this miss belongs to the top's power grid in both steppings.

The lane's mutant draw caught 25 of 30 against 85%, as the A lane's draw misses. Both partitions fail
``record`` until their B figures are written to ``runs/signoff.csv`` by a run with ``--record``. The
top's ``levels`` check waits on both. The top's ``drc``, ``bench``, ``mutants``, ``gatesim`` and
``crossings`` were not run for B.

The locked limits set ``max_slew_ns`` to 120 ps, and a configuration cannot override an included value,
so the 90 ps stands in the B constraints alone, where the sign-off's ``electrical`` check reads it. The
tighter ``[[timing.clock]]`` entries come after the locked ones, and whether they bind is not shown;
the sign-off's ``sdc`` check read 10 ps of hold uncertainty from the B constraints. The top's slew
margin is 1.3 ps at the sign-off and its setup margin 5.1 ps (4.1 ps flat), both on the mapper port.
