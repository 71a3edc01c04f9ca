==============================
Release 1.1: layout and sign-off
==============================

The RTL of release 1.1 (``runs/10-release-1-1-rate.rst``) was laid out again at every level on the
outline, pins, floorplan and power grid of release 1.0, and the B-stepping ECO was run again on the new
A layouts. This record gives the faults that the rebuilds met, their fixes, and the one ``make signoff``
of the release.

Frozen outline and pins
-----------------------

The floorplan sized each die from its synthesized area, and the pin placer moved the lane's pins even
for a one-gate change of its RTL (``block_credit`` by 4.4 um). ``OUTLINE`` now gives each level's die,
and ``flow/pins`` holds each level's signal pins from release 1.0's routed layouts, written by
``scripts/freeze_pins.py``. A floorplan of the unchanged output partition gave the same die, core,
macros and pin places as release 1.0, and its routed report came out identical.

The lane's selector grew by about 4,300 synthesized cells, so its planned starting utilization is 55.9%
of the core against the requirements' 52% (46.6% to 51.8% of the row area). The die-area goal leaves
no room to grow the outline. The flow's floorplan check prints the figure with a written waiver, the
project's own outline check fails on it, and ``signoff/pending`` lists it.

Faults of the rebuilt top
-------------------------

=====================================================  ==================================================
Fault, as seen                                         Fix
=====================================================  ==================================================
Sign-off's electrical check failed on ``scan_out[8]``  A port buffer placed more than 50 um from its port
and ``[9]`` (0.32 ns against 0.12 ns): the placer      goes back beside it, unless a partition lies there
left their port buffers by lane 2, 327 um from the     (``PORT_BUFFER_PULL``)
ports, across the lanes
Flat timing missed hold on ``s_axis_tuser`` by 3 ps    The flow's hold repairs pad ``s_axis_*`` and
(A, slow) and on ``m_axis_tready`` by 5 ps (B): flat   ``m_axis_tready`` by 50 ps, by lowering their
timing references the ports to the mean arrival over   minimum input delay during the repair alone
every register, 40 to 50 ps earlier than the top's     (``INPUT_HOLD_PAD``)
own session
The B ECO strung ten repeaters on                      The ECO holds the nets that partition pins drive
``u_output/m_axis_tuser[7]`` (B flat setup -68 ps),    (216 at the top); the flow holds ``m_axis_*`` to
and left ``m_axis_tdata[16]`` at 95 ps: no row lies    80 ps against B's 90 (``PORT_SLEW_LIMIT``)
beside u_output's mapper pins
The lane's B failed sign-off's frozen placement on 28  Legalization first puts every unchanged cell back
cells, one site from their A places: the repair had    at its A place, and compares resized cells with A
shifted them to make room for its buffers              (23 and 2 put back in the lane, 0 moved)
=====================================================  ==================================================

The first ``make signoff`` of the release (commit ``5c25164``) was stopped once the lane's B run failed
its frozen placement; its lane and output partitions of the A stepping had passed every check but the
lane's mutant draw. Its lane B run printed::

    FAIL  frozen       5 of 6 items passed, 204 s
        fail placement: 28 changes: _39465_ (was 65.07 11.07 R180, is 65.016 11.07 R180), ...

Release run
-----------

One ``make signoff RECORD=--record`` ran from a clean clone of commit ``46bf67b`` with an empty build
folder (112 minutes on 15 cores). It rebuilt every level to GDS and the B stepping, ran the sign-off
command on the six configurations and the own checks of both steppings, and wrote ``runs/signoff.csv``.
The hand-off views were then rebuilt from the same build folder (``make handoff``, 27 files a stepping).

=====================  ========  =========================================================================
Configuration          Verdict   Open or failed items
=====================  ========  =========================================================================
ratematch_lane         OPEN      mutants (22 of 30 caught; control 75%)
ratematch_output       PASS
ratematch_top          OPEN    ``ir`` (a ``tool:`` row), ``levels`` (waits on the lane)
ratematch_lane_b       OPEN      mutants, the A draw
ratematch_output_b     PASS
ratematch_top_b        FAIL    electrical (one data pin at 90.77 ps against 90), ``ir``, ``levels``
=====================  ========  =========================================================================

The B top failed sign-off's electrical check on one data pin, ``rebuffer8712/A``, at 90.77 ps against
the B stepping's 90 ps, in both modes. The ECO had stopped once its own extraction put every data pin
under 87.5 ps (its worst was 84.4 ps, on another net), and sign-off's extraction reads this pin at least
3.3 ps higher. The item was entered in ``signoff/pending`` after the run. A wider ECO margin was not
tried in this release.

.. list-table:: Release 1.0 against release 1.1 (A stepping unless marked)
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Lane setup / hold, sign-off
     - +52.0 / +13.6 ps
     - +39.0 / +12.5 ps
   * - Lane B hold
     - +8.6 ps
     - +7.5 ps
   * - Top setup / hold, sign-off
     - +8.4 / +13.8 ps
     - +26.1 ps / +15.4 ps
   * - Flat setup / hold (A; B)
     - +7.9 / +13.7 ps; +4.1 / +8.8 ps
     - +26.6 / +9.3 ps; +26.6 / +4.3 ps
   * - Flat insertion, skew
     - 484.8 to 543.1 ps, 58.2 ps
     - 552.7 ps, 59.2 ps
   * - Hold-buffer share, lane / output / top
     - 3.18 / 2.46 / 2.37%
     - 3.25% / 2.46% / 3.06%
   * - Placed cells, lane / output / top
     - 44,946 / 11,385 / 19,697
     - 50,889 / 11,385 / 19,941
   * - ECO, lane / output / top
     - 20 added, 0 moved / none / 5 added, 0 moved
     - 87 added, 69 resized, 0 moved / none / 1 added, 2 resized, 0 moved

The lane's setup fell by 13 ps and its hold by 1 ps. Its worst path now runs from ``u_control``'s
block parameters into the selector's staged lengths (25 cells), whose RTL did not change: the lane
holds 4,300 more synthesized cells in the same outline (starting utilization 55.9% against 52.5%), so
its wires are longer. The top's setup rose to +26.1 ps, since the ``m_axis_tready`` path
no longer binds. Its hold-buffer share rose from 2.37% to 3.06%. The top built before the input
padding already gave 3.03%, so the rise comes with the new lane views and placement more than with the
padding.

The own checks:

===========================================================  ============================================
Own check                                                    Result
===========================================================  ============================================
Flat timing, clock trees, cell mix (A)                       pass (flat +26.6 / +9.3 ps, insertion 552.7 ps)
Outline and starting utilization                             fail: lane 55.9% against 52% (listed)
ECO comparison and B flat timing, clock trees, cell mix      pass (B flat +26.6 / +4.3 ps)
Top drop, partitions spread (A and B)                        pass (1.28% VDD, 1.81% VSS against 2%)
Scan shift (A and B)                                         pass (33 and 33)
Reset X check                                                pass (22)
Lint                                                         pass
``make rate-short-prefix``, ``make rate-prefix-mid``         pass (0 of 189, 0 of 484 over)
``make rate-short-turbo``                                    fail: 5 latency misses (listed)
===========================================================  ============================================

``make signoff`` therefore ended with status 1 on the two listed misses. Excerpts of the verdict lines::

    SIGNOFF OPEN ratematch_lane (not signed off): 27 passed; open: mutants
    SIGNOFF PASS ratematch_output: 27 passed
    SIGNOFF OPEN ratematch_top (not signed off): 27 passed; open: ir, levels
    SIGNOFF OPEN ratematch_lane_b (not signed off): 28 passed; open: mutants
    SIGNOFF PASS ratematch_output_b: 28 passed
    SIGNOFF FAIL ratematch_top_b (not signed off): 27 passed; failed: electrical; open: ir, levels
        fail slew/func/SS: 1 pins over; worst rebuffer8712/A 0.09077 ns (at most 0.09)

The top's draw of the same run caught 26 of 30 (control 15 of 20), and the ``tool:`` drop rows read
5.74% VDD and 6.01% VSS with every partition's current at its centre. Not run in this release: a
wider ECO slew margin at the B top, and any check of the hand-off views beyond their manifests.

.. image:: pictures/ratematch_top_small.png

