======================================
Closing the layout on derived outlines
======================================

``make new-outline`` on commit ``4cf7257`` gave the lane a die of 165.888 x 104.22 um and the top one of
450.576 x 225.18 um, with pins placed from the plan and frozen. That layout left four faults against
release 1.1: flat setup failed, the top's routed layout held eight cut-spacing markers, the lane's setup
fell by 11 ps, and the flat skew rose by 13 ps. This record gives the cause and fix of each. The
outlines and frozen pins were kept as they are. Every run below used ``THREADS=4`` and ``signoff -j 4``.

Top grid over the partitions
----------------------------

The router's check after fill reported eight V6 markers on VSS inside ``u_lane1``::

    violation type: Cut Spacing
        srcs: net:VSS
        bbox = (79.5270, 186.8270) - (79.5340, 186.8590) on Layer V6

The top's core grid treated a partition only by the shapes of its abstract, so its M5 and M6 straps ran
on into the partitions wherever their M6 was free. In the north lanes, which are mirrored, 43 M6 straps
(4,164 um) crossed the region whose M6 the lane leaves to the top's signals. The strap at y 186.96 um
ended at x 79.769 um, where the lane's own wires begin. That end lay under the M7 VSS strap at x 79.76 um,
and the core grid and the partition grid each put an M6 to M7 cut array on the overlap (281 nm wide from
one, 46 and 47 nm wide from the other), so the cuts stood closer than the rule allows. The routed top of the old outline had no
such marker.

``flow/grid_top.tcl`` now blocks M5 and M6 over each partition while the grid is built, and the power
stage removes the blockages once ``pdngen`` has run, so the router can still use that M6. No top strap
enters a partition, and no two cut arrays overlap in the grid. The partitions are joined by the M7
straps to their M6 pins as before. The grid's warning about a missing M6 to M7 via at
(264.176, 106.2) um, at a strap end on ``u_lane2``'s edge, went away too.

Weak cells on the mapper ports
------------------------------

Flat setup missed by 23.2 ps on ``m_axis_tdata[57]``. Its path out of ``u_output`` ran through two
``HB1xp67`` cells, which the flow's cell list does not allow::

    load_slew7766/Y (BUFx16f_ASAP7_75t_R)     29.6  811.8
    hold12412/Y (HB1xp67_ASAP7_75t_L)         36.7  848.6
    load_slew12671/Y (HB1xp67_ASAP7_75t_L)    36.9  886.0
    load_slew12673/Y (BUFx5_ASAP7_75t_R)      48.7  934.9

At global route, ``hold12412`` was a ``BUFx2_ASAP7_75t_R``. The routed repair in
``flow/route_detail.tcl`` ran without ``set_dont_use``, so it sized that buffer down to ``HB1xp67``
and put in another as a slew buffer. The top's routed netlist held 50 such cells (48 ``HB1xp67``,
one ``HB2xp67``, one ``XOR2xp5``), and the global-route netlist none. The routed repair now keeps
the same cell list as every other stage, and the routed netlists of all three levels hold none of them.

Lane setup
----------

The lane's worst path runs from ``run_fetch`` in one fetch unit of the selector into ``ldpc_type`` of
another, through 23 cells. Its launch register is behind ``clockgate$_154``, 257.8 ps late, and its
capture register has a clock 223.9 ps early, at the slow corner with derates. The larger die lengthened
the tree (insertion 246 to 281 ps, from 225 to 256), while the tree builder's own skew of 18.4 ps
stayed within its limit of 25 ps. The log of the global route stage showed where the slack went::

       0 |  ...  |  +0.0% |   13.518 |  ...  (after the slew repair)
      1s |  ...  |  +0.5% |    4.802 |  ...
   final |  ...  |  +0.6% |   11.036 |  ...
   [INFO RSZ-0051] Resized 3879 instances: 2117 up, 0 up match, 259 down, 1503 VT

With a setup margin of 0, the repair sizes every cell for slack and area together, and it took the
lane's worst path from +13.5 ps to +11.0 ps at global route, which routing then raised to +22.2 ps. The
lane now keeps 20 ps in hand at repair (``SETUP_MARGIN = 20`` in ``flow/ratematch_lane.mk``). The
repair behind the tree then left +45.5 ps on placement estimates (+39.3 ps before), and the global route
stage ended at +17.9 ps after its hold repair (+11.1 ps before). The LVT share of the lane's cells rose
from 18.0% to 20.5%, and its cell area by 19.3 um2 (0.2%). The other levels keep a margin of 0.

Flat skew
---------

After the two fixes above, the flat skew was 79.2 ps. The routed clock arrivals of each group's
registers (slow corner, flat) showed one lane left early:

=========  ===========  ===========  ===========
Group      Earliest     Median       Latest
=========  ===========  ===========  ===========
own        538.1 ps     553.7 ps     571.2 ps
u_lane0    515.9 ps     529.2 ps     550.8 ps
u_lane1    492.1 ps     505.4 ps     527.0 ps
u_lane2    521.9 ps     535.2 ps     556.9 ps
u_lane3    521.7 ps     535.1 ps     556.7 ps
u_output   513.5 ps     522.1 ps     534.8 ps
=========  ===========  ===========  ===========

The top's clock stage balances its taps with delay buffers of about 34 ps each, and a tap got a buffer
only when it lagged the latest tap by three quarters of one. ``u_lane0`` and ``u_lane1`` both lagged by
26 ps, and only ``u_lane0`` got one. ``flow/cts_top.tcl`` now rounds each tap's lag to the nearest
whole buffer and keeps the first round's latest arrival as its aim, so that a tap that one buffer takes
past the aim does not raise the others. The final balance::

    trunk: round 0, registers clocked at u_output 486 u_lane3 520 u_lane2 520 u_lane1 479 u_lane0 444 own 504 ps, 4 delay buffers added
    trunk: round 1, registers clocked at u_output 517 u_lane3 519 u_lane2 519 u_lane1 502 u_lane0 503 own 504 ps, 2 delay buffers added
    trunk: round 2, registers clocked at u_output 517 u_lane3 519 u_lane2 519 u_lane1 526 u_lane0 527 own 504 ps, 0 delay buffers added

The rebuilt top's own tree also came out earlier than before (504 ps against 551 ps at the clock
stage), so the aim and the flat insertion fell as well.

Results
-------

``make top-gds THREADS=4`` rebuilt every level, then ``signoff run -j 4 ... --only
slack,electrical,clocks`` on the lane and the top (``build/so_lane_quick``, ``build/so_top_quick``) and
``make own-flat-timing own-clock-tree own-cell-mix own-outline``. The before column is the layout of
``make new-outline``, and its sign-off figures are those measured on it before this work.

======================================  ====================  ====================  ====================
Figure                                  Release 1.1           New outline, before   After
======================================  ====================  ====================  ====================
Lane setup / hold, sign-off             +39.0 / +12.5 ps      +28.2 / +12.3 ps      +44.3 / +11.7 ps
Top setup / hold, sign-off              +26.1 / +15.4 ps      +19.7 / +14.5 ps      +21.0 / +15.2 ps
Flat setup / hold (own check)           +26.6 / +9.3 ps       -23.2 / +12.3 ps      +9.8 / +12.8 ps
Flat insertion, skew (own check)        552.7 ps, 59.2 ps     491.8-564.2, 72.4 ps  476.9-530.4, 53.4 ps
Hold-buffer share, lane / output / top  3.25 / 2.46 / 3.06%   not measured          3.05 / 2.46 / 3.29%
Router markers after fill, top          0                     8                     0
Disallowed cells, top routed netlist    not measured          50                    0
Clock slew, lane / top (own check)      67.0 / 59.6 ps        67.7 / 54.6 ps        68.3 / 54.5 ps
Data slew, lane / top (sign-off)        110.4 / 106.3 ps      not measured          113.4 / 98.6 ps
Lane setup, flow after routing          not measured          +22.2 ps              +38.0 ps
Lane cell area, flow                    not measured          7,898.3 um2           7,917.6 um2
======================================  ====================  ====================  ====================

Every slew is within its limit (80 ps on clock pins, 120 ps on data pins). The output partition's
figures did not change (clock slew 52.8 ps, hold-buffer share 2.46%).

These figures are worse than release 1.1:

* Flat setup is +9.8 ps against +26.6 ps. The worst path runs from ``m_axis_tready`` into
  ``u_output``'s packers through two hold buffers (``hold12748``, ``hold8465``, 63 ps at the slow
  corner), which the repair put in for the 50 ps hold pad on that input. Flat hold on the same paths is
  +29.2 ps at the fast corner, so one buffer less would still meet it. The pad itself still matches the
  offset that it stands for, since the top's own mean clock arrival (466.6 ps) lies 41 ps before the flat
  one (507.6 ps). No change was tried.
* Top setup is +21.0 ps against +26.1 ps, on the same ``m_axis_tready`` path into ``u_output``, timed by
  the partition's view.
* The lane's hold is +11.7 ps against +12.5 ps, its clock slew 68.3 ps against 67.0 ps (at the macro
  clock buffer ``clkbuf_macro_9``), its worst data slew 113.4 ps against 110.4 ps, and the top's
  hold-buffer share 3.29% against 3.06%. All come with the larger outlines and their new placement,
  and no single cause was traced.

New lane RTL
------------

Commit ``3ea6ef0`` packs short turbo blocks and grew the lane to 43,342 synthesized cells. With the fixes
above, ``make new-outline THREADS=4`` derived a lane of 172.368 x 108 um (51.9%) and a top of
465.696 x 232.74 um, placed and froze the pins, and ``make top-gds THREADS=4`` then routed every level
on the frozen pins. The router left no marker after fill at any level, and no routed netlist holds a
disallowed cell. The tap balance::

    trunk: round 1, registers clocked at u_output 519 u_lane3 535 u_lane2 535 u_lane1 517 u_lane0 518 own 534 ps, 2 delay buffers added
    trunk: round 2, registers clocked at u_output 519 u_lane3 535 u_lane2 535 u_lane1 541 u_lane0 542 own 534 ps, 0 delay buffers added

The two quick sign-off runs went side by side at ``-j 2`` each (``build/so_lane_quick_rtl2``,
``build/so_top_quick_rtl2``), and the own checks' sessions ran one at a time, to keep to four threads.

======================================  ====================  ============================
Figure                                  Release 1.1           Commit ``3ea6ef0``
======================================  ====================  ============================
Lane setup / hold, sign-off             +39.0 / +12.5 ps      +44.7 / +13.1 ps
Top setup / hold, sign-off              +26.1 / +15.4 ps      +33.9 / +15.3 ps
Flat setup / hold (own check)           +26.6 / +9.3 ps       +9.2 / +13.1 ps
Flat insertion, skew (own check)        552.7 ps, 59.2 ps     490.2-539.0, 48.8 ps
Hold-buffer share, lane / output / top  3.25 / 2.46 / 3.06%   2.23 / 2.46 / 3.21%
Clock slew, lane / top (own check)      67.0 / 59.6 ps        63.6 / 61.3 ps
Data slew, lane / top (sign-off)        110.4 / 106.3 ps      112.0 / 114.7 ps
Lane cells, cell area, LVT share        not measured          57,808, 8,742.5 um2, 33.7%
======================================  ====================  ============================

Flat setup now binds on the mapper outputs (``m_axis_tdata[42]`` +9.2 ps, ``m_axis_tuser[12]``
+9.8 ps), whose paths run round ``u_output`` to the port buffers north and south of it. The top's worst
data slew is on ``u_lane1/test_mode`` (114.7 ps against 120 ps). The top's hold-buffer share, the
top's clock slew and both data slews are worse than release 1.1, and no cause was traced for them. The
lane's slack and electrical items passed, and its clocks item had not ended when this record was
written.

Sign-off DRC
------------

``signoff run -j 4 signoff/ratematch_top.toml --only drc --out build/so_top_drc`` on the layout of
commit ``4cf7257``'s RTL ended
in an error after 2,058 s, so the check gave no verdict::

    ERROR drc          2 of 3 items passed, 2058 s
            error run: deck.drc left no readable report in $report: no element found: line 1, column 0

The deck's window 63 of 212 could not write its report because the disk was full (``errno=28`` in its
log). The GDS held every wire, via and pin of the database. The 211 readable window reports hold no item
of a V6 spacing rule. Their other classes (V2 to V7 auxiliary rules, ``LIG.S.4-5``, ``M4.S.5`` and
others) were not compared with a stock block's here, since the command did not reach that step.

Not run
-------

No whole sign-off run was made, and sign-off's DRC did not run on the layout of commit ``3ea6ef0``.
The output partition's sign-off, the top's drop (``make own-ir``, which
needs the partitions' whole sign-off reports), equivalence, the scan-shift check and the B stepping were
not run on these layouts.
