First routed layouts and whole sign-off runs
============================================

Every level was taken from synthesis to GDS with the clock-tree, repair, routing, fill and view stages
(``make top-gds``, which builds the partitions first), and the sign-off command then ran whole on each
level, partitions first.

Runs that decided something
---------------------------

Top channel. With the partitions blocking M1 to M6 and M7 running north-south only, the 12 um central
channel was about 45% over capacity at global route (19,045 tracks of overflow) and the top missed setup
by 304 ps. The lane now leaves M6 free above its macro row, 6 um clear of the macros, and the top's
wires cross the lanes there. The plan had the partitions route on M1 to M6 with nothing above them but
supply; the lanes still use M6 in their macro zone.

Routing markers. Vias onto the macros' M4 pins broke end-of-line spacing to the macros' M4 supply bars
(966 markers in the lane). A thin blockage on the layer above each pin edge makes the router reach the
pins on their own layer (15 markers). Single top and side pins were drawn 0.024 um wide along the wrong
axis on the side edges (3 markers at each of ``u_output``'s clock pin and the top's tap), and back-to-back
lane macros stood 10 nm apart after snapping (9 spacing markers after fill). Both are fixed in the
floorplan scripts; every level then routed with no marker after fill.

Lane static drop. The first whole lane run measured 1.21% on VDD and 1.16% on VSS against the lane's 1%
share, worst inside the first macro, whose thin M4 supply bars met the core's M5 straps only every
5.4 um. M5 straps at a fifth of that pitch over the macros brought the drop within the share (sign-off
``power`` and ``ir`` on the rebuilt lane: both pass).

Top hold buffers. The top's hold buffers took 11.6% of its own cell area against the 8% target. The
chains had been cut by place before the clock tree existed, so most scan hops crossed clock gates; 1,909
of 2,849 such hops had less than the 15 ps hold margin before repair, against none of 954 hops within one
leaf. The chains are now restitched after the trunk is balanced, gate by gate and leaf by leaf:

==========================================  ================  ===============
Top level                                   Before            After
==========================================  ================  ===============
Hold buffers after the tree                 2,318             303
Hold buffers at global route                2,447             1,439
Hold share of cell area                     11.59%            4.49%
Setup WNS, slow (top alone / flat)          8.7 / 8.7 ps      7.3 / 12.9 ps
Hold WNS, fast (top alone / flat)           13.0 / 7.1 ps     15.3 / 10.5 ps
Flat clock insertion / skew, slow           532.5 / 74.2 ps   530.3 / 71.7 ps
Routed wire length                          247.6 mm          257.8 mm
==========================================  ================  ===============

The restitch did not survive sign-off. The top's whole run then failed ``equiv`` and ``rtl`` on six
registers (``u_apb.request_wdata[0]``, ``u_regs.control``, ``u_regs.irq_enable[0]``, ``u_param.zc[0]``,
``u_queue.scramble_offset[15]`` and one more), and the gate simulation of the final netlist failed ten
runs (IRQ_ENABLE read 1 after a write of 0; the first word of several blocks wrong). Equivalence of each
stage's netlist with the RTL located the fault: equivalent after detailed placement, not equivalent
after the tree stage, where the restitch runs. The restitch was taken out, so the top's hold-buffer share
is back at about 11.6% and stands as a listed miss until the restitch's fault is found.

The hold buffers added at global route come from that step's clock estimate, which reads 40 to 60% more
capacitance on clock nets than extraction (insertion 593 ps at global route against 530 ps extracted)
and pads hold against skew that the routed tree does not have. This is not yet fixed.

GDS of the top. The same whole run failed ``lvs``: the north lanes (orientation FS) were not at their
places in the GDS. The merge had read the DEF before the partitions' layouts, so a flipped partition was
placed as if it had no height. The merge now places each partition from its DEF location, orientation
and LEF size.

Gate simulation. Sign-off's gate simulation starts from random and all-ones states. RTL assertions in the
levels that run as RTL beside a partition's netlist fired in the first cycles, before the reset trees
had captured ``rst_n``. The assertions now wait until their level has seen sixteen cycles of reset in a
row; the output level's gate simulation then passed all 24 runs.

Sign-off verdicts
-----------------

Last whole runs, after the fixes above (output at the commit that listed the open mutant draws, lane and
top at the commits that armed the assertions and placed the flipped partitions)::

    SIGNOFF PASS ratematch_output: 27 passed
    SIGNOFF FAIL ratematch_lane (not signed off): 26 passed; failed: mutants
            fail all: 70 % (at least 85), 21 of 30 caught
    SIGNOFF FAIL ratematch_top (not signed off): 25 passed; failed: mutants, structure, crossings; open: levels
            PASS  slack        36 of 36 items passed
            PASS  ir           2 of 2 items passed
            PASS  lvs          7 of 7 items passed
            PASS  drc          3 of 3 items passed
            PASS  gatesim      24 of 24 items passed

The top's mutant item failed only because the pending list still held its row after the improved tests
had made the draw pass; structure and crossings failed on the configuration (a bus range in an allow
entry, and one crossing entry that an earlier entry had already taken) and pass since it was corrected
(``--only structure,crossings``: 7 of 7 and 6 of 6). ``levels`` stays open until the lane passes.

Earlier runs:

Output partition, whole run at the commit that restitched the top's chains::

    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  gatesim      0 of 24 items passed
    SIGNOFF FAIL ratematch_output (not signed off): 25 passed; failed: gatesim

The gate simulation alone, after the assertion fix::

    PASS  gatesim      24 of 24 items passed, 141 s

Lane partition, first whole run, before the macro straps and the assertion fix::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  ir           drop/VDD: 1.2111 % (at most 1)
    FAIL  mutants      all: 70 % (at least 85), 21 of 30 caught
    SIGNOFF FAIL ratematch_lane (not signed off): 23 passed; failed: mutants, gatesim, structure, ir, record

The structure failure was the unread ``test_mode`` input, now allowed with its reason at every level.

.. image:: pictures/ratematch_top_routed.png
   :width: 600

Not run in this record: IR analysis of the top with real bump positions (the command feeds each net over
its block pins), and any check of the B-stepping targets.
