==========================================
Release 1.7: closing every level at 909 ps
==========================================

The measurement of release 1.6's RTL at 909 ps (run record Release 1.7: release 1.6 measured at 909 ps)
found one failing group, the enable of a clock gate that synthesis inferred in the lane, and called for no
RTL change. This record gives the runs that closed the A stepping at 909 ps. The lane closed at the first
attempt. The mapper's ready, ``m_axis_tready``, then took four more, because the lane's new clock tree
moved the top's reference for its ports. Every run is A, built with ``make top-gds THREADS=8``, and judged
with the sign-off command's ``--only slack,clocks,electrical`` at 909 ps and with the flat timing check.

Attempt 1: low-threshold gates in the lane
------------------------------------------

The lane's inferred clock gates became ``ICGx1_ASAP7_75t_L`` (commit ``3fe84af``). The lane then met
909 ps at sign-off::

    PASS  slack        36 of 36 items passed, 208 s
    figures: period_ns=0.909 setup_slack_ns=0.006367 hold_slack_ns=0.013574

Its worst paths are now spread over four groups within 3 ps of each other: the fetch's ``ldpc_type`` into
the caches' ``queue_count`` (+6.4 ps), ``u_interleaver.drain_bank`` into ``u_writer`` (+7.6 ps), the gate
enables (+8.6 ps) and the column entries' scan inputs (+13.6 ps).

The new netlist also gave the lane a larger clock tree: 1,156 clock cells against the measurement's 776,
and insertion from 246.6 to 298.7 ps against 227.6 to 270.8 ps. The top's balance followed it, and at the
fast corner the flat reference for the top's ports moved 66.6 ps ahead of the output partition's port
stage. The mapper's ready, which the top times against that reference, failed hold::

    fail hold/func/FF: -0.002945 ns (at least 0), m_axis_tready to u_output/m_axis_tready
    flat_timing: flat fast func hold path -14.1 ps from m_axis_tready to u_output/u_port.m_axis_tvalid$_DFFE_PP_/D
    flat_timing: flat fast func hold path -12.9 ps from m_axis_tready to u_output/u_arbiter.last_lane[0]$_DFFE_PP_/D

The top had 14.0 ps of setup left on the ready, so its own repair could not delay the ready's net by the
50 ps that its pad asked for, and its routed round was undone. The ready's branches differ: the packers'
``word_valid`` had 26.6 ps of flat setup, while the port stage and the arbiter had over 100 ps.

Attempt 2: a hold pad on the ready inside the output partition
--------------------------------------------------------------

The output partition's repair padded the ready's hold by 30 ps. The repair put its cells on the ready's
shared fanout, so the packers' branch lost its setup with the others: their setup at the partition fell
from +73.8 to +27.6 ps, and the top's setup on the ready from +14.0 to -15.2 ps (the flow's figure). A
second trial with a 50 ps pad and the hold repair told to keep 62 ps of setup read +4.9 ps at the
partition: the repair's setup margin does not bind its hold repair. Both were taken back.

Attempt 3: the ready timed as the top sees it
---------------------------------------------

The output partition's repair now sees the ready 45 ps early for hold and 60 ps late for setup, the two
offsets that attempt 1 measured, so that its hold cells may not spend the setup that the top needs. The
top stopped padding the ready. The top's sign-off slack passed every item, with hold at +0.1 ps, but the
repair took back the cells of 19 endpoints for setup, and flat hold still missed::

    flat_timing: flat fast func hold path -8.0 ps from m_axis_tready to u_output/u_arbiter.last_lane[1]$_DFFE_PP_/D
    flat_timing: flat fast func hold path -4.5 ps from m_axis_tready to u_output/u_arbiter.last_lane[0]$_DFFE_PP_/D

Attempt 4: a delay buffer for each branch
-----------------------------------------

After the hold repair, each branch of the ready that still misses hold in the padded view gets a BUFx2 of
its own in front of its register, while its setup keeps 30 ps. The flow added 17 at repair and 31 at
global route, and flat hold reached +1.2 ps (a packer's ``word_valid``). The top's sign-off then failed a
path of its own::

    fail setup/func/SS: -0.003764 ns (at least 0), u_queue.gold_pending[2]$_DFFE_PP_/QN to
         u_queue.lane_start_pos[6]$_DFF_P_/D; 28 of 10327 endpoints miss, by 0.06817 ns in all

The fix to the revision tie cells' placement (commit ``6a6e38f``), which two builds of this series had
stopped on, had moved the top's cells, and this 28-cell path read -57.5 ps at global route and +1.6 ps
once routed in the flow, 5.4 ps better than sign-off.

Attempt 5: measured offsets and 20 ps in hand at the top
--------------------------------------------------------

Attempt 4's own sign-off of the output partition read the top's setup loss on the ready as 46 ps, not
60, so the repair's late value became 46 ps. The branch buffer became the low-threshold BUFx2, whose
delay is 24 ps at the slow corner against 30 ps, with 24 ps of setup to keep. The top's repair keeps
20 ps of setup in hand (commits ``4b968e6`` and ``b86031b``). The flow added 16 branch buffers at repair and
16 at global route, and every check of the A stepping passed at 909 ps::

    PASS  slack        36 of 36 items passed, 100 s                  (top, sign-off)
    PASS: flat slow func setup WNS 0.8 ps >= 0 ps
    PASS: flat fast func hold WNS 8.7 ps >= 0 ps
    flat_timing: flat fast func hold path 9.2 ps from m_axis_tready to u_output/g_lane[2].u_packer.word_valid$_DFF_P_/D

.. list-table:: The A stepping at 909 ps, attempt by attempt
   :header-rows: 1
   :widths: 22 16 16 16 16 14

   * - Run
     - Lane setup (sign-off)
     - Top setup (sign-off)
     - Top hold (sign-off)
     - Flat setup / hold
     - Top overflow
   * - Measurement
     - -4.6 ps
     - +20.3 ps (lane view -9.7 ps)
     - +14.8 ps
     - -9.6 / +1.2 ps
     - 1,511
   * - 1
     - +6.4 ps
     - +13.2 ps
     - -2.9 ps
     - +0.8 / -14.1 ps
     - 301
   * - 2
     - same
     - -15.2 ps (flow)
     - +14.0 ps (flow)
     - not run
     - not read
   * - 3
     - same
     - +21.6 ps
     - +0.1 ps
     - +0.8 / -8.0 ps
     - 1,411
   * - 4
     - same
     - -3.8 ps
     - +14.4 ps
     - +0.8 / +1.2 ps
     - 885
   * - 5
     - same
     - pass
     - pass
     - +0.8 / +8.7 ps
     - 1,328

The lane's layout is the same from attempt 1 on. Overflow is the router's reserve used at global route,
as in the table of runs; detailed routing ended with no violation in every run that reached it.

.. figure:: pictures/ratematch_top_closed_909.png
   :width: 100%

   The top of attempt 5, with the placement density of its own cells.

What was not run
----------------

Attempt 2 stopped at the top's flow figures, and the B and C steppings were built only on attempt 5's A
layouts (run record Release 1.7: sign-off at two grades).
