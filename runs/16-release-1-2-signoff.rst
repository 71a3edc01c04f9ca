================================
Release 1.2: layout and sign-off
================================

Release 1.2 packs short turbo blocks (``runs/15-short-turbo-packing.rst``), derives the lane's outline
again from its synthesized area and grows the top around it (``runs/14-new-outline-closure.rst``), and
extracts the B ECO's layouts as sign-off does (``runs/12-b-eco-slew.rst``). This record gives the one
``make signoff`` of the release and its verdicts.

Release run
-----------

One ``make signoff RECORD=--record`` ran from a clean clone of commit ``e1dbce4`` with an empty build
folder (104 minutes on 15 cores; two CI runs and the pictures shared the machine for part of it). It
rebuilt every level to GDS and the B stepping, ran the sign-off command on the six configurations and the
own checks of both steppings, and wrote ``runs/signoff.csv``. The hand-off views were then rebuilt from
the same build folder (``make handoff``).

=====================  ========  =========================================================================
Configuration          Verdict   Open items
=====================  ========  =========================================================================
ratematch_lane         OPEN      mutants (25 of 30 caught; control 16 of 20)
ratematch_output       PASS
ratematch_top          OPEN      ``ir`` (a ``tool:`` row), ``levels`` (waits on the lane)
ratematch_lane_b       OPEN      mutants, the A draw
ratematch_output_b     PASS
ratematch_top_b        OPEN      ``ir`` (a ``tool:`` row), ``levels``
=====================  ========  =========================================================================

Every other check passed at every level, DRC and LVS included. The B top's electrical check, which
failed in release 1.1, passes: its worst data pin reads 84.4 ps against 90 ps in sign-off's own
extraction, which the ECO now uses.

The lane's draw caught 25 of 30 (control 16 of 20). Its five survivors are release 1.1's 1, 5, 17 and
29 drawn again (now 2, 7, 20 and 31, each proved unobservable under the legal ranges or under stated
rules, ``tests/formal``) and a new one, 4, which toggles bit 3 of the emit bus's bit count only in
cycles without a beat. The bench may not reach inside the design, and the output partition never
stores the bus without a beat, so no bench run can see it. The lane's RTL asserts that the bus holds
between beats, but the draw simulates the design without its assertions. Each survivor still counts
against the bar, so the lane and, through its ``levels`` check, the top stay open.

The ``tool:`` drop rows were tried again with sign-off 1.6d: with each partition's current at its
centre the top read 5.75% VDD (at ``u_lane3``) and 5.17% VSS (at ``u_lane2``), the same fault of the
command. The project's own drop check, which spreads each partition's current over its straps, is in
the own checks below.

.. list-table:: Release 1.1 against release 1.2 (sign-off's figures, A stepping unless marked)
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Lane setup / hold
     - +39.0 / +12.5 ps
     - +44.7 / +13.1 ps
   * - Lane B hold
     - +7.5 ps
     - +6.8 ps
   * - Output setup / hold (B hold)
     - +118.0 / +12.4 ps (+7.4 ps)
     - +118.0 / +12.4 ps (+8.0 ps)
   * - Top setup / hold (B)
     - +26.1 / +15.4 ps (+27.0 / +10.4 ps)
     - +33.9 / +15.3 ps (+35.9 / +10.3 ps)
   * - Flat setup / hold (A; B), own check
     - +26.6 / +9.3 ps; +26.6 / +4.3 ps
     - +9.2 / +13.1 ps; +17.2 / +6.7 ps
   * - Flat insertion, skew (A), own check
     - 493.5 to 552.7 ps, 59.2 ps
     - 490.2 to 539.0 ps, 48.8 ps
   * - Clock slew, lane / output / top, own check
     - 67.0 / 52.8 / 59.6 ps
     - 63.6 / 52.8 / 61.3 ps
   * - Worst data slew A, lane / output / top
     - 110.4 / 81.2 / 106.3 ps
     - 112.0 / 79.5 / 114.7 ps
   * - Worst data slew B, lane / output / top
     - 85.6 / 81.2 / 90.8 ps (ECO's extraction 84.4)
     - 86.9 / 79.5 / 84.4 ps
   * - Hold-buffer share, lane / output / top
     - 3.25 / 2.46 / 3.06%
     - 2.23 / 2.46 / 3.21%
   * - ECO added, resized or re-Vt'd, moved: lane / output / top
     - 87, 69, 0 / none / 1, 2, 0
     - 3, 2, 0 / 0, 86, 0 / 1, 2, 0
   * - Cells synthesized / placed, lane
     - 38,353 / 50,889
     - 43,334 / 57,808
   * - Cells placed, output / top
     - 11,385 / 19,941
     - 11,385 / 19,553
   * - Die, lane / top
     - 159.8 x 100.4 / 435.5 x 217.6 um
     - 172.4 x 108.0 / 465.7 x 232.7 um
   * - Lane starting utilization
     - 55.9%
     - 51.9%
   * - Static drop, sign-off, lane / output
     - 0.41 / 0.20%
     - 0.75 / 0.20%

Three figures are worse than release 1.1. Flat setup fell from +26.6 to +9.2 ps: it now binds on the
mapper outputs (``m_axis_tdata[42]``), whose paths run round ``u_output`` to the port buffers north and
south of it in the larger die. The top's worst A data slew (114.7 ps, on ``u_lane1/test_mode``) and
hold-buffer share (3.21%) rose with the longer wires of the larger top, and no further cause was traced.
The B stepping's hold at the lane fell by 0.7 ps to +6.8 ps. Each stays inside its limit. The lane's
static drop rose from 0.41% to 0.75% of its 1% share, with the larger die and 4,981 more synthesized
cells. The ECO's counts fell because the A layouts met more of the B targets: the output partition's
ECO only gave 86 port buffers the low threshold, in place, for the top's load on its mapper pins.

The own checks:

===========================================================  ============================================
Own check                                                    Result
===========================================================  ============================================
Flat timing, clock trees, cell mix (A)                       pass (flat +9.2 / +13.1 ps, insertion 539.0 ps)
Outline and starting utilization                             pass (lane 51.9%, output 57.8%, channels 11.664 um)
ECO comparison and B flat timing, clock trees, cell mix      pass (B flat +17.2 / +6.7 ps, at most 0.01% added)
Top drop, partitions spread (A and B)                        failed in the run, passed on rerun (below)
Scan shift (A and B)                                         pass (54 chains of both steppings' levels)
Reset X check                                                pass (22)
Lint                                                         pass
``make rate-short-prefix``, ``make rate-prefix-mid``         pass (0 of 190, 0 of 485 over)
``make rate-short-turbo``                                    pass (0 of 652 over, worst latency 9 cycles)
===========================================================  ============================================

``make signoff`` ended with status 1, on the own drop check alone. The check tiles each partition's straps
at 10.8 um and stopped because 15 tiles do not divide the new lane's 171,288 nm straps::

    FAIL ir: ratematch_lane: 15 tiles do not divide the strap length 171288 nm

Commit ``c43532f`` lets it take the most tiles that divide the length (13 here). Rerun on the same build
folder, ``make own-ir`` and ``make own-ir-b`` pass at 0.85% VDD and 0.81% VSS against the top's 2%
share, and ``make own-ir-bad`` still fails at ten times the partitions' power (8.50% and 7.99%). No other
part of the run was repeated.

Excerpts of the verdict lines::

    SIGNOFF OPEN ratematch_lane (not signed off): 26 passed; open: mutants
    SIGNOFF PASS ratematch_output: 27 passed
    SIGNOFF OPEN ratematch_top (not signed off): 27 passed; open: ir, levels
    SIGNOFF OPEN ratematch_lane_b (not signed off): 27 passed; open: mutants
    SIGNOFF PASS ratematch_output_b: 28 passed
    SIGNOFF OPEN ratematch_top_b (not signed off): 28 passed; open: ir, levels
        fail drop/VDD: 5.75 % (at most 2), 40.3 mV at u_lane3 (324.648, 176.4) [open: tool: ...]

The hand-off views of both steppings were rebuilt from the same build folder (``make handoff``, 27 files
a stepping, with their manifests). CI's test command ran twice on clean clones of ``e1dbce4`` with an
empty home folder, both passing: 1,626 s alongside the release run and 915 s with part of it.

.. image:: pictures/ratematch_top_small.png
