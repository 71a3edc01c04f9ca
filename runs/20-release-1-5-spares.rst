=============================
Release 1.5: spare cell groups
=============================

Release 1.5 adds groups of spare cells to every level for later metal-only changes, and the top's eight
metal-revision bits (specification, section Spare cells). The spares are placed after global placement
on a grid of tiles, fixed once legalized, and held by dont_touch, all but the flip-flops. This record
gives the first full build with them and what they cost against release 1.4. The release's own figures are in its sign-off record (run record Release 1.5: sign-off of three
steppings).

Build
-----

The build started from a copy of release 1.4's build folder, so that the stamps reused what had not
changed. ``make top-gds THREADS=8`` and then ``make eco THREADS=8`` built the lane, the output partition
and the top to GDS and the B stepping of every level, on commit ``790849e`` (the spares, the revision
bits of the top's RTL, and the lane's clock tree and the output partition's hold setting below). The
revision bits change the top's RTL, and their module lies among the common sources, so every level was
synthesized again. The figures are
the flow's own reports unless marked as sign-off's, which come from ``signoff run ... --only
slack,electrical,placement,routing`` on each level's A layout.

Spare groups
------------

``make own-spares`` on the final A layouts and ``make own-spares-b`` on the B layouts passed at every
level. Each spare and revision cell stands where detailed placement fixed it, in the A and the B
layouts, and none was resized or removed::

    check_spares: ratematch_lane 49 whole groups of 49, 784 spare cells, 1.27% of 61678 placed cells
    check_spares: ratematch_lane worst reach 17.3 um from _65112_ at (157.30, 20.66) um, over 60894 cells
    check_spares: ratematch_output 10 whole groups of 10, 160 spare cells, 1.38% of 11616 placed cells
    check_spares: ratematch_output worst reach 13.6 um from _12254_ at (20.06, 16.07) um, over 11456 cells
    check_spares: ratematch_top 24 whole groups of 24, 384 spare cells, 1.82% of 21051 placed cells
    check_spares: ratematch_top worst reach 21.3 um from hold8894 at (2.46, 129.73) um, over 20667 cells
    check_spares: ratematch_top 8 metal-revision bits, each pair side by side
    check_spares: ratematch_top 0 spare and revision cells moved, resized or removed against build/flow/ratematch_top/final.def

The B layouts hold the ECO's added buffers as well (lane 61,732 placed cells, output 11,631, top
21,051), and their shares and reaches are the same to the given digits. ``make own-spares-bad``
takes every group of an even tile column out of the lane's final DEF, and the check fails on it, as it
must::

    check_spares: FAIL ratematch_lane spare share 0.65% is outside 1% to 2%
    check_spares: FAIL ratematch_lane cell rebuffer12577 at (1.00, 100.31) um lies 32.1 um from the nearest whole group, over 25 um

The floorplan checks (``make lane-check``, ``output-check`` and ``top-check``) pass with the spare
flip-flops left off the chains, and so does the top's check on its final DEF, after the chains were
stitched again along its tree (2,194, 2,194 and 77 flip-flops). ``make scan-shift SCAN_STAGE=final``
passed 33 of 33 (``the chains hold 46620 flip-flops of 46620``), and the lane's globally placed netlist,
spares included, is equivalent to its RTL (``make -f flow/stages.mk LEVEL=ratematch_lane equivalence``,
as CI runs it).

A spare flip-flop marked dont_touch did not stop the tree builder here. On a copy of the output
partition's placed database with its ten spare flip-flops marked, ``flow/cts.tcl`` built the tree
without an error, since a flip-flop whose clock pin is tied is no sink of the tree. The flow still leaves
the flip-flops free, and their place is held by their FIRM status.

Legalization first parted 2 of the 8 revision pairs (``u_regs.g_revision[3]`` and ``[4]``, one site apart
and one row apart). Detailed placement now puts the open cell back beside its partner and legalizes the
cells that stood there.

Lane clock tree
---------------

The first build with spares, on commit ``084c254``, broke the lane's clock slew limit once routed::

    clkbuf_2_2__f_clk/A                    80.00   96.37  -16.37 (VIOLATED)
    clkbuf_2_0__f_clk/A                    80.00   90.01  -10.01 (VIOLATED)

The spares move some cells by a site or two in legalization, and the tree builder then built another
tree (837 buffers and 7 levels, against 902 and 8). Its root landed at (92.1, 36.2) um, just above the
macros, and its net ran 144 um on M4 to the second level, against 75 um on M4 and 64 um on M6 in release
1.4. Above the lane's logic M6 is left to the top, so the tree's horizontal wires there run on M4, while
the tree builder prices clock wires on M5 (66.6 ps at the tree stage). The lane's tree now gets a buffer
at least every 50 um (``CTS_BUFFER_DISTANCE``). The rebuilt lane's worst clock slew is 47.4 ps, its
insertion 259.8 to 293.5 ps (245.0 to 285.3 ps in release 1.4) and its skew 33.7 ps. The tree has
1,120 clock cells.

Output partition's ready
------------------------

The same first build also put a hold buffer on the output partition's ``m_axis_tready`` net, in front of
its port buffer (``hold3188``, 28.6 ps at the slow corner), on every setup path from the ready. The
partition's own slack on the ready into ``g_lane[3].u_packer.word_valid`` fell from +110.1 to +95.8 ps in
the flow, and the ready's setup arc in the partition's timing view grew from 149.9 to 163.0 ps. On the
build of commit ``d4c37eb``, ``make own-flat-timing`` failed on it across the hierarchy::

    flat_timing: flat slow func setup path -8.6 ps from m_axis_tready to u_output/g_lane[3].u_packer.word_valid$_DFF_P_/D
    FAIL: flat slow func setup WNS -8.6 ps >= 0 ps

Release 1.4 read +23.6 ps there. The top already pads the ready's hold at its own port (two buffers,
58 ps), and in the partition's own session the ready's worst hold path, into ``u_port.m_axis_tvalid``,
kept +28.4 ps with that buffer's 11.6 ps at the fast corner. The output partition's hold repair now
leaves the ready's own net alone (``HOLD_FREE_PORTS``), so the ready drives its port buffer directly as
in release 1.4, and the partition's slack on it is +118.6 ps in the flow. ``make own-flat-timing`` then
passed 24 of 24, with the worst flat setup path at +23.0 ps (``u_param.u_divider.partial[6]`` into
``u_param.result_field[111]``) and the worst flat hold at +12.5 ps (release 1.4: +23.6 and +12.8 ps).

The flat check and the clock-tree check had also counted the spare flip-flops as registers without a
clock (230 across the hierarchy). Both now leave out the flip-flops named as spares, and the flat check
counts the remaining registers without a clock apart from the constraint warnings.

What the spares cost
--------------------

Release 1.4's figures are from its release build (commit ``eb81444``), sign-off's from its ``make
signoff``. Power is from a session of this record's own on each final database, at the slow corner with
its extracted parasitics and an input activity of 0.1 (``report_power``), the same for both releases; it
is no sign-off figure. At the top it counts the top's own cells. Congestion is global routing's, at
detailed placement (the flow's estimate) and at the global routing stage, whose overflow counts the
tracks used from the quarter that it keeps in hand.

=======================================  =====================  =====================
Figure                                   Release 1.4            Release 1.5
=======================================  =====================  =====================
**Lane**
Spare cells, share                       none                   784 in 49 groups, 1.27%
Placed cells                             60,720                 61,678
Cell area, sign-off                      8,966 um2              9,122 um2
Core utilization, start / routed         51.6% / 61.4%          51.6% / 62.2%
Row utilization, routed                  58.9%                  59.9%
Wire length, sign-off                    450,626 um             472,461 um
Leakage / power at activity 0.1          1.384 / 92.77 mW       1.396 / 91.41 mW
Setup / hold, sign-off                   +37.3 / +5.3 ps        +54.5 / +12.6 ps
Worst data slew, sign-off                93.1 ps                104.1 ps (``hold28794/A``)
Routing usage / overflow, placed         26.07% / 0             26.07% / 0
Routing usage / overflow, global route   40.80% / 720           41.94% / 899
**Output partition**
Spare cells, share                       none                   160 in 10 groups, 1.38%
Placed cells                             11,684                 11,616
Cell area, sign-off                      2,122 um2              2,119 um2
Core utilization, start / routed         58.0% / 67.4%          58.0% / 67.3%
Wire length, sign-off                    63,614 um              64,295 um
Leakage / power at activity 0.1          32.8 uW / 12.94 mW     34.4 uW / 12.89 mW
Setup / hold, sign-off                   +111.0 / +13.3 ps      +123.3 / +11.2 ps
Worst data slew, sign-off                76.0 ps                76.2 ps
Routing usage / overflow, placed         18.85% / 0             19.01% / 0
Routing usage / overflow, global route   27.53% / 0             27.75% / 0
**Top**
Spare cells, share                       none                   384 in 24 groups, 1.82%
Placed cells of its own                  20,614                 21,051
Cell area of its own, sign-off           3,270 um2              3,302 um2
Row utilization, routed                  33.8%                  34.1%
Wire length of its own, sign-off         264,341 um             251,774 um
Leakage / power at activity 0.1          105.2 uW / 24.13 mW    120.3 uW / 21.81 mW
Setup / hold, sign-off                   +16.5 / +13.3 ps       +29.7 / +14.0 ps
Worst data slew, sign-off                114.1 ps               90.1 ps
Routing usage / overflow, placed         6.06% / 0              5.92% / 0
Routing usage / overflow, global route   10.30% / 1,370         9.75% / 1,856
=======================================  =====================  =====================

A group has 1.82 um\ :sup:`2` of cells, so the spares take 89 um\ :sup:`2` in the lane, 18 um\ :sup:`2`
in the output partition and 44 um\ :sup:`2` at the top. Their own leakage is small, since every spare is
a regular-threshold cell with its inputs held low: 0.85 uW in the lane and 0.42 uW at the top by the
same session. The lane's cell area grows 156 um\ :sup:`2` (1.7%). The first build, with the old tree
setting, had 9,031 um\ :sup:`2` at sign-off (+47.0 / +11.9 ps), so the buffered tree and the repair
behind it add 91 um\ :sup:`2`. The top's leakage rises 15 uW with its low-threshold share, 27.4% of its
cells against 22.3%, which its timing repair chose on the new placement and RTL. The top's worst setup
path is still the mapper's ``m_axis_tready`` into ``u_output``, now +29.7 ps at sign-off. Its global
route uses more of the tracks kept in hand (1,856 against 1,370), and routed with no violation.

B stepping
----------

The ECO ran on the A layouts above, with every spare held and fixed. It added 54 cells and resized 39 in
the lane (release 1.4: 7 and 8), added 15 and resized 70 in the output partition (22 and 69), and
resized 1 at the top (3 added and 3 resized). It touched 0.15%, 0.73% and under 0.01% of the instances,
and added or moved 0.09%, 0.13% and none, against 3% (``make eco-compare``). Sign-off's readings of the
B layouts, with the same ``--only`` list:

=======================================  =================  =================  =================
B stepping, sign-off                     Lane               Output             Top
=======================================  =================  =================  =================
Setup / hold (10 ps hold uncertainty)    +53.1 / +6.8 ps    +123.4 / +6.2 ps   +30.0 / +9.0 ps
Release 1.4                              +37.4 / +7.3 ps    +111.1 / +8.3 ps   +17.9 / +8.6 ps
Worst data slew (90 ps)                  85.4 ps            76.2 ps            82.7 ps
Cell area                                9,127 um2          2,120 um2          3,302 um2
=======================================  =================  =================  =================

The output partition's report lists the mapper outputs up to 110.8 ps of slew against 90, with the
11 fF of the top's wires that the flow puts on them, as release 1.4's did (108.8 ps).

Changes after this build
------------------------

The C change was first tried on this build's B top and found no free buffer in reach of its gates (run
record Release 1.5: the C stepping's metal-only change). The top's groups were then given two BUFx4 in
place of the BUFx2 and the XNOR2, and every spare at the top a free site on each side through
legalization. A lane built with the top's group came out of its B ECO at -412.5 ps, on a chain of slew
buffers into a macro's write data (with the free sites too, at -75.7 ps), so the partitions keep this
build's group and placement. The top's share is 1.82% and its reach 21.4 um with the new group, by the
same check on the release run's layouts.

Not checked
-----------

The full sign-off (``make signoff``) has not run on these layouts. Of the own checks, the spare,
floorplan, flat timing, clock tree, cell mix (hold buffers 3.43%, 2.00% and 3.51% of the cell area),
scan shift and ECO comparison checks ran on the final build; the clock-tree check passed 96 of 96. The B stepping's flat timing, clock trees
and scan shift, and the drop, were not run on these layouts.
Power is not sign-off's workload figure. The top's C stepping, which uses the spares, has not been built
on this B layout.
