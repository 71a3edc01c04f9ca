===========================================
Release 1.7: release 1.6 measured at 909 ps
===========================================

Release 1.7 sells the subsystem in a second speed grade, 1.1 GHz, from the same layouts as the 1.0 GHz
grade. Before any change to the design, release 1.6's RTL was built at the faster grade's period and its
paths were sorted by path group. This record gives the measurement and the fix that each group calls for.

What ran
--------

Commit ``b0a3a03`` holds release 1.6's RTL and flow (commit ``34c9a98``) with the constraints made
grade-aware: every level reads the core period from the grade (909 ps unless a run names 1000 ps), and
the partition budgets follow from it (input delay 507 ps and output delay 552 ps at 909 ps, derived in
the specification, section Partition budgets). ``make top-gds THREADS=8`` built every level to GDS at
909 ps. The flow now lists every setup endpoint within 100 ps of failing at each stage, and
``make -f scripts/checks.mk path-groups`` sorts those lists by path group. Its output for this
measurement is ``runs/traces/path_groups_measurement.txt``. The flat timing check (``make
own-flat-timing``) ran on the three levels together, and the sign-off command ran ``--only
slack,clocks,electrical`` on each level's layout with the constraints at 909 ps.

The first top build stopped in detailed placement: two metal-revision tie pairs were set on the same
sites, because the step that puts each open tie cell beside its partner did not count the pairs that it
had just fixed. The fix counts them, and the top then built clean.

Path groups
-----------

The flow's slack at the slow corner, global route and routed, with the endpoints that fail and their TNS.
Groups with no endpoint within 100 ps of failing are left out (the macro clock-gate enables, and at the
top the ingest into the lanes).

.. list-table:: Release 1.6's RTL at 909 ps, by path group (the flow's slack)
   :header-rows: 1
   :widths: 34 18 18 30

   * - Group
     - Global route: worst, failing, TNS
     - Routed: worst, failing, TNS
     - Fix that it calls for
   * - Lane, clock-gate enables of synthesis's gates
     - -38.0 ps, 2, -66.3 ps
     - -9.6 ps, 2, -9.7 ps
     - Sizing: the gate's setup time
   * - Lane, macro read data into ``emit_data``
     - -23.6 ps, 6, -85.3 ps
     - +7.0 ps
     - None: met once routed
   * - Lane, selector register to register (position recurrence, caches, fetch)
     - -9.0 ps, 15, -52.3 ps
     - +3.8 ps
     - None
   * - Lane, ``u_interleaver.drain_bank`` into ``u_writer``
     - -10.1 ps, 27, -111.8 ps
     - +0.9 ps
     - None
   * - Lane, partition ports
     - +12.5 ps
     - +19.0 ps
     - None
   * - Output partition, ports (``m_axis_tready``)
     - +74.1 ps
     - +73.8 ps
     - None
   * - Top, partition ports (``m_axis_tready`` to ``u_output``)
     - +2.4 ps
     - +4.1 ps
     - None
   * - Top, own paths (``u_queue``, ``u_param``)
     - -5.5 ps, 8, -29.6 ps
     - +15.5 ps
     - None: met once routed
   * - Flat, inside a lane
     -
     - -9.6 ps, 8, -38.5 ps
     - The lane's gate enable above
   * - Flat, ingest from the top into a lane
     -
     - +65.0 ps
     - None
   * - Flat, lane to output partition
     -
     - +83.1 ps
     - None

The one failing group is the enable of a clock gate that synthesis inferred in the lane. Its worst path
at sign-off runs from a fetch's ``ldpc_type`` through 20 cells to ``clockgate$_155``::

    fail setup/func/SS: -0.004592 ns (at least 0), u_selector.g_read[1].g_fetch[6].u_fetch.ldpc_type$_DFFE_PP_/QN
         to clockgate$_155/ENA; 1 of 20813 endpoints miss, by 0.004592 ns in all
                    0.0133    0.0003    1.0835 ^ clockgate$_155/CLK (ICGx6p67DC_ASAP7_75t_R)
                             -0.1162    0.9458   library setup time

The gate is a regular-threshold cell, whose enable needs 116 ps of setup time at this slew. The
low-threshold gate needs about 80 ps and the super-low one about 65 ps (the kit's slow-corner tables).
The logic ahead of the gate is already all low-threshold. The fix is the gate's threshold (sizing), and
no RTL change is called for: every path of the RTL's own logic meets 909 ps once routed.

At the top the sign-off command failed only the lane view's minimum period, which comes from the same
lane path::

    fail min_period/func/SS: -0.009666 ns (at least 0), u_lane0/clk; 4 of 4 endpoints miss, by 0.03866 ns in all

Sign-off's figures
------------------

=================  ===============  ===============  ========================================
Level              Setup            Hold             Sign-off (``--only slack,clocks,electrical``)
=================  ===============  ===============  ========================================
ratematch_lane     -4.6 ps          +13.7 ps         slack fails on the gate enable
ratematch_output   +71.6 ps         +14.0 ps         all pass
ratematch_top      +20.3 ps         +14.8 ps         slack fails on the lane view's minimum period
=================  ===============  ===============  ========================================

The flat timing check read -9.6 ps of setup (the gate enable in each lane) and +1.2 ps of hold at the
fast corner, from ``rst_n`` to ``u_core_reset.captured``.

Global route overflow, beside release 1.6's release run: lane 758 (1,276), top 1,511 (1,003), output
partition 0 (0). Detailed routing ended with no violation at every level.

.. figure:: pictures/ratematch_top_measured_909.png
   :width: 100%

   The top at 909 ps before any change, with the placement density of its own cells.

What was not run
----------------

The measurement stopped at A: no B ECO, no C change and no full sign-off run was made on it.
