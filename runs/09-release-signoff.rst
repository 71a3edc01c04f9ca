Release sign-off of both steppings
==================================

``make signoff THREADS=8 RECORD=--record`` ran once as one command in a clean clone of commit ``29819d6``
with an empty build folder, in 72 minutes. It rebuilt every level to GDS, ran the B-stepping ECO on each
routed level, ran the sign-off command on the six configurations (the four partition runs side by side,
then both tops) and then the project's own checks of each stepping. The figures it recorded are in
``runs/signoff.csv``.

Verdicts
--------

======================  ===============  ====================================================================
Configuration           Verdict          Open items
======================  ===============  ====================================================================
ratematch_lane          SIGNOFF OPEN     mutants: 25 of 30 caught (85% needed), 27 checks passed
ratematch_output        SIGNOFF PASS     27 checks passed
ratematch_top           SIGNOFF OPEN     ir (a fault of the command, see below), levels (waits on the lane)
ratematch_lane_b        SIGNOFF OPEN     mutants, as the A lane, 28 checks passed
ratematch_output_b      SIGNOFF PASS     28 checks passed
ratematch_top_b         SIGNOFF OPEN     ir and levels, as the A top
======================  ===============  ====================================================================

Every other check passed at every level, DRC, LVS, routing, equivalence with the RTL, gate simulation,
structure, crossings, timing in both modes at three corners, electrical and, in the B runs, frozen. The
lines that stayed open::

    OPEN  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    OPEN  ir       fail drop/VDD: 5.7704 % (at most 2), 40.4 mV at u_lane1 (140.832, 164.196)
                   fail drop/VSS: 6.0431 % (at most 2), 42.3 mV at u_lane3 (300.672, 164.58)
    OPEN  levels   fail ratematch_lane: build/signoff/ratematch_lane/report.json says OPEN

The top's ``ir`` check places each hardened partition's whole current on one column of nodes at the
partition's centre, which is where its worst node lies. The project's own check spreads each
partition's sign-off power over load tiles on its M6 straps (``make own-ir``, ``make own-ir-b``) and
reads 1.36% (VDD) and 1.83% (VSS) against the top's 2% share at both steppings. With the current lumped
at the centres, the same script reads 6.84% and 8.13%.

Figures
-------

Slack is the sign-off command's, in ``func``, with the stepping's uncertainty. Hold uncertainty is 5 ps
in A and 10 ps in B. Slew is the worst data pin at the slow corner against 120 ps (A) and 90 ps (B).

=======================  ================  ================  ================  ================  ================  ================
Figure                   Lane A            Lane B            Output A          Output B          Top A             Top B
=======================  ================  ================  ================  ================  ================  ================
Setup SS / TT / FF       +52.0 / +240.5    +52.2 / +241.2    +118.0 / +214.1   +118.0 / +214.1   +8.4 / +157.9     +5.1 / +153.5
                         / +276.8 ps       / +277.1 ps       / +260.8 ps       / +260.8 ps       / +236.5 ps       / +234.1 ps
Hold SS / TT / FF        +39.6 / +24.3     +34.6 / +19.2     +34.9 / +23.8     +29.9 / +18.8     +35.8 / +21.3     +30.8 / +16.3
                         / +13.6 ps        / +8.6 ps         / +12.4 ps        / +7.4 ps         / +13.8 ps        / +8.8 ps
Worst data slew          107.3 ps          84.6 ps           79.5 ps           79.5 ps           107.1 ps          88.7 ps
Clock insertion / skew   212 / 28 ps       212 / 28 ps       143 / 18 ps       143 / 18 ps       492 / 37 ps       492 / 37 ps
Placed cells             44,946            44,966            11,385            11,385            19,697            19,702
Cells added / resized                      20 / 21                             0 / 0                               5 / 13
Static drop (command)    0.37%             0.37%             0.20%             0.20%             6.04% (open)      6.04% (open)
Power, workload          83.9 mW           83.9 mW           3.16 mW           3.16 mW           342.5 mW          342.5 mW
=======================  ================  ================  ================  ================  ================  ================

The top's power includes the partitions' runs. Insertion and skew are those of the level's own registers.

Own checks
----------

=============================================  ==========================  ==========================
Own check                                      A                           B
=============================================  ==========================  ==========================
Flat setup, slow, ``func``                     +7.9 ps                     +4.1 ps
Flat hold, fast                                +13.7 ps                    +8.8 ps
Flat core clock insertion / skew, slow         543.1 / 58.2 ps             543.1 / 58.2 ps
Clock slew at every tree pin                   63.7 ps (limit 80)          63.7 ps
Hold buffers, lane / output / top              3.18% / 2.46% / 2.37%       3.18% / 2.46% / 2.37%
SLVT share                                     0% at every level           0% at every level
Static drop at the top, partitions spread      1.36% / 1.83%               1.36% / 1.83%
Channel widths and starting utilization        pass                        (outline frozen)
Scan shift through 21 chains                   33 passed                   33 passed, after the run
Four-state reset check                         22 passed
Lint                                           fail, then pass (below)
Rate of NR short-prefix blocks                 fail, listed                fail, listed
=============================================  ==========================  ==========================

The ECO compare (``make eco-compare``) passed at every level: no register, clock cell or macro moved,
and added plus moved instances are 0.04% (lane), 0% (output) and 0.03% (top) of the level.

Two own checks failed in the run. The lint stopped on three warnings in the testbench's read log, which
the latency run keeps inside the register-file model: its package name differs from the file's, and it
reads instance-path digits as characters. Commit ``23f7a64`` waives both for that file with a reason,
and ``make lint`` and ``make lint-bad`` then pass and fail as they must. The RTL and the model's behaviour
are unchanged. ``make rate-short-prefix`` fails as expected on 83 of its 168 NR blocks (worst 168 cycles
over 100 beats), the listed miss of the specification's Throughput section.

The run made no scan shift simulation of the B netlists. ``make scan-shift-b``, added to ``make signoff``
after it, shifted all 21 chains of the same B netlists (built again from the same commit's scripts)
with 33 passed and 0 failed. The own checks' ``-bad`` variants run with ``make own-checks-bad`` and
``make eco-checks-bad``, outside ``make signoff``.

.. image:: pictures/ratematch_top_overview.png
   :width: 100%
