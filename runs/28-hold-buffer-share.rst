=============================================
Hold-buffer share with the ready's branches
=============================================

The cell mix check gives each level's hold-buffer share of cell area against the specification's 8%. In
release 1.7 it took a buffer for a hold buffer only by the name that the hold repair gives it (``hold123``).
The output partition's repair also gives each branch of ``m_axis_tready`` that still misses hold in the padded
view a delay buffer of its own, a ``BUFx2_ASAP7_75t_L`` named ``branch_hold123`` (run record Release 1.7:
closing every level at 909 ps, attempt 4), and the B ECO may give such a buffer the regular threshold under
the same name. None of these was counted, so release 1.7's 2.53% for the output partition at A and B left them
out. The other levels have no branch buffers.

Mend
----

The names of every step that adds hold buffers now stand once in ``scripts/layout_files.py``:
``hold123`` from the repair, in the flow and in the B ECO, and ``branch_hold123`` from the branch delay
step, in the flow and in the B ECO. The cell mix check, ``hold_buffers.py``, ``hold_groups.py``,
``cell_origins.py`` and the data slew trace use them. A ``BUF`` or ``HB`` cell whose name matches neither
these nor the names of synthesis, the clock trees, the port buffers, the repeaters and the spare groups
now fails the cell mix check and ``hold_buffers.py``, so that a buffer of a new step cannot pad hold
uncounted. No such buffer is in any of the layouts below.

Layouts measured
----------------

The figures come from a clean rebuild of release 1.7 (A, B and C) at commit ``4518cb1``'s design, in a
build folder of its own, not the release run's. It gave the release run's cell counts and cell areas at
every level (lane 63,867 cells and 9,228.0 um2 at A, output partition 11,873 and 2,128.4 um2, top 21,430 and
3,382.6 um2). The logs of the output partition read::

    repair: 16 delay buffers on the branches of m_axis_tready        (8_repair)
    repair: 16 delay buffers on the branches of m_axis_tready        (9_route_global)
    repair: 1 delay buffers on the branches of m_axis_tready given BUFx2_ASAP7_75t_R   (B ECO, first round)

Three of the 16 buffers from the repair stage (``branch_hold3690``, ``3692`` and ``3694``) are no longer in
the layout after global routing, so 29 remain at A. The B ECO adds none and gives ``branch_hold4026``
the regular threshold, of the same area. ``hold_buffers.py`` on the A and B final netlists puts every one
of the 29 on a path from ``m_axis_tready`` to exactly one register, in the func port class.

.. list-table:: Hold buffers before and after the mend, on the rebuild of release 1.7
   :header-rows: 1
   :widths: 20 10 14 20 10 20 8

   * - Level
     - Stepping
     - Cell area
     - Before (repair's names only)
     - Branch buffers
     - After (every hold buffer)
     - SLVT
   * - ``ratematch_lane``
     - A
     - 9,228.0 um2
     - 3,846, 305.3 um2, 3.31%
     - 0
     - 3,846, 305.3 um2, 3.31%
     - 0%
   * - ``ratematch_lane``
     - B
     - 9,228.7 um2
     - 3,846, 305.3 um2, 3.31%
     - 0
     - 3,846, 305.3 um2, 3.31%
     - 0%
   * - ``ratematch_output``
     - A
     - 2,128.4 um2
     - 672, 53.9 um2, 2.53%
     - 29
     - 701, 56.0 um2, 2.63%
     - 0%
   * - ``ratematch_output``
     - B
     - 2,129.4 um2
     - 672, 53.9 um2, 2.53%
     - 29
     - 701, 56.0 um2, 2.63%
     - 0%
   * - ``ratematch_top``
     - A
     - 3,382.6 um2
     - 1,731, 142.1 um2, 4.20%
     - 0
     - 1,731, 142.1 um2, 4.20%
     - 0%
   * - ``ratematch_top``
     - B
     - 3,382.7 um2
     - 1,731, 142.1 um2, 4.20%
     - 0
     - 1,731, 142.1 um2, 4.20%
     - 0%
   * - ``ratematch_top``
     - C
     - 3,382.7 um2
     - 1,731, 142.1 um2, 4.20%
     - 0
     - 1,731, 142.1 um2, 4.20%
     - 0%

Every level meets the target at every stepping. The 29 branch buffers are 2.1 um2 and add 0.1 points to
the output partition's share. No B ECO adds a hold buffer under the 10 ps of hold uncertainty. The lane's
two and the output partition's 11 new cells are slew buffers (``load_slew``), and the top's ECO resizes
one port buffer.

The A and B figures are ``make -f scripts/checks.mk cell-mix`` and ``make -f eco/checks.mk cell-mix``
with ``FLOW_RESULTS`` set to the rebuild's folders. There is no make target for the C top's cell mix,
and its figure is the same check on a folder that links the B partitions and the C top. The before
figures are the unmended script of commit ``8996832`` on the same layouts.

Bad inputs
----------

``make -f scripts/checks.mk cell-mix-bad`` now doctors three copies of the output partition's final DEF.
The second adds 2,000 ``BUFx2_ASAP7_75t_L`` named ``branch_hold900000`` onwards (146 um2) and nothing
else. The unmended script passes it::

    cell_mix: ratematch_output 672 hold buffers of 53.9 um2
    cell_mix: ratematch_output hold-buffer share of cell area 2.37% < 8% -> PASS
    cell_mix: 2 passed, 0 failed

and the mended one fails it, as it fails the third copy, in which one repeater is renamed ``delay_pad0``::

    cell_mix: ratematch_output 2701 hold buffers of 201.8 um2, 2029 of them on port branches
    cell_mix: ratematch_output hold-buffer share of cell area 8.87% < 8% -> FAIL
    cell_mix: ratematch_output buffers that no known step names: 1 (delay_pad0) -> FAIL

The first copy, with every regular cell made SLVT and every buffer a large one named for hold, still
fails both of its verdicts, and the target ends with status 0. ``hold_buffers.py`` fails a copy of the
output partition's final netlist with one repeater renamed the same way
(``FAIL 1 buffers that no known step names: delay_pad0``).

Not run
-------

No sign-off run and no other own check was run on the rebuild, and none of the release's other figures
was measured again. The names are matched as the flow gives them. A hold step that reused a name of
another kind, such as ``rebuffer123``, would be counted as that kind.
