=================
Integration notes
=================

``ratematch_top`` is delivered as a hardened block, together with the views of
its two partition types. The SoC carries two instances. Each is complete in
itself, with its own clocks, resets, streams, APB window, interrupt and scan
chains, and the two share nothing. The block is delivered in three steppings,
A and B, which differ only in the cells of a timing ECO, and C, whose top adds a
register bit and the metal revision by a metal-only change (see `Steppings`_).
The C stepping ships, and it is sold in two speed grades from the same layout,
1.0 GHz and 1.1 GHz (see `Speed grades`_).

Clocks
======

Provide two clocks to each instance. The periods in each mode are in the
specification, section Design.

* ``clk`` comes from the end of the SoC's clock spine at the block's
  southwest corner. Its pin is on M5 on the south edge, 4.0 um from the west
  edge. The block's insertion delay and skew stay within the specification's
  limits (section Timing targets), so that the encoder and the mapper can be
  balanced against it.
* ``pclk`` comes from the configuration fabric and may have any phase against
  ``clk``. Its pin is on M5 on the south edge, 8.1 um from the west edge.
  Every crossing between the two clocks is inside the block.

In scan shift both clocks run at the shift period. The ``pclk`` chain shifts
on ``pclk`` and every other chain on ``clk``.

Speed grades
------------

The layouts are built for a ``clk`` period of 909 ps. The shipping stepping,
the C top with the B partitions, is signed off at both grades, and the A and
B steppings at 1.0 GHz. Each part is sold at one grade, and you build and time the SoC
at that grade's period. Only the functional ``clk`` period changes with the
grade. ``pclk`` is timed at 100 MHz at both and may run slower, down to the
frequency that the ``rst_n`` minimum covers (specification, section Minimum
lengths). The scan shift period is 10 ns at both.
The hand-off files name the grade as ``1g0`` or ``1g1``.

.. list-table:: Speed grades
   :header-rows: 1
   :widths: 18 18 16 48

   * - Grade
     - ``clk`` period
     - Name in files
     - Constraints of the top in ``func``
   * - 1.0 GHz
     - 1000 ps
     - ``1g0``
     - ``ratematch_top_func_1g0.sdc``
   * - 1.1 GHz
     - 909 ps
     - ``1g1``
     - ``ratematch_top_func_1g1.sdc``

Software cannot tell the grade from ``ID`` (interface, section Configuration
registers). Both grades are the same silicon, so a C-stepping part reads
0x524D0101 at either grade, and no other register holds the grade. Record the
grade of each part in the SoC itself, for example in a fuse or a register of
your own, and give it to the driver and the test program from there.

The table gives the A stepping's clock arrival from the clock pin, on the
extracted layout. The range and the skew cover every register and macro clock
pin of all levels, timed flat by the project's own clock-tree check. The mean
is over the top's own registers, as the sign-off command measures it, and the
port budgets of the top count from that mean. The registers behind the top
ports lie within 14.0 ps of it. The figures come from the release run's
sign-off of the top and from the check in the same run (run record Release
1.4: outlines, layout and sign-off). The B stepping leaves the clock tree
unchanged.

.. list-table:: Clock arrival, A stepping
   :header-rows: 1
   :widths: 16 16 30 18 20

   * - Clock
     - Corner
     - Arrival, earliest to latest
     - Skew
     - Mean at the top's registers
   * - ``clk``
     - slow
     - 490.0 to 550.1 ps
     - 60.2 ps
     - 492.3 ps
   * - ``clk``
     - fast
     - 291.6 to 343.9 ps
     - 52.4 ps
     - 294.9 ps
   * - ``pclk``
     - slow
     - 69.2 to 70.1 ps
     - 0.9 ps
     - 64.0 ps
   * - ``pclk``
     - fast
     - 39.3 to 40.2 ps
     - 1.0 ps
     - 36.8 ps

The timing models also give each clock's latency inside the level, as its
clock tree path, so a timer that reads ``ratematch_top`` by its Liberty sees it
too.

Resets
======

``rst_n`` and ``presetn`` are active low and must be synchronous to ``clk`` and
``pclk`` respectively, because the block's reset trees register them without a
synchronizer. Hold each for at least its minimum length (specification,
section Resets), with both clocks running. Either reset may be applied alone,
and when both are applied the order of release is free.

After ``rst_n`` alone, the APB port answers with ``apb_pslverr`` = 1 until it
sees the core out of reset. Driver software should wait for that window
(interface, section Resets at the ports) or retry an access that fails. After
either reset, send a descriptor first on ``s_axis``. The block discards data
beats that arrive while it expects a descriptor.

Ports and budgets
=================

Ingest pins are on the west edge beside the central channel, on M4. Mapper
pins are on the east edge, on M4. APB and ``pclk`` are on the south edge near
the clock corner, on M5, and the resets, scan and test pins on the west edge
below the ingest pins, on M4 (see `Outline and pins`_). Every port is
registered inside the block with no logic to the pin, except ``m_axis_tready``
and the ingest's ``s_axis_tvalid`` and ``s_axis_tlast``, which also feed the
next value of ``s_axis_tready``. Their budgets below cover that logic. The
port behaviour is in the interface.

The top port budgets below are the delay outside the block, counted from the
mean clock arrival at the top's registers (see `Clocks`_), with every minimum
at 0. The encoder, mapper and APB budgets are the same at both grades, because
the neighbours' wires and clock-to-output delays do not shrink with the
period. The budgets of half the core period follow the grade. Outside
``shift`` the core chains' scan ports get ten core cycles (specification,
section Timing exceptions). In ``shift`` every top port budget is half the
10 ns period at both grades.

.. list-table:: Top port budgets (``func``)
   :header-rows: 1
   :widths: 50 14 18 18

   * - Ports
     - Clock
     - 1.0 GHz
     - 1.1 GHz
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser``, ``s_axis_tready``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``m_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tkeep``, ``m_axis_tuser``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``apb_*``, ``irq``
     - ``pclk``
     - 4.5 ns
     - 4.5 ns
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[19:0]``,
       ``scan_out[19:0]``
     - ``clk``
     - 500 ps
     - 454.5 ps
   * - ``presetn``, ``scan_in[20]``, ``scan_out[20]``
     - ``pclk``
     - 5 ns
     - 5 ns

The mapper port needs care. ``m_axis_tready`` drives the port stage's load
enable inside ``u_output`` with no register on the way, because a registered
ready would take a word twice or lose one. The mapper must therefore present
``m_axis_tready`` within the mapper input delay of the specification, measured
from the mean clock arrival. Do not insert a pipeline register in
``m_axis_tready`` or in the mapper stream unless it is a complete skid buffer
that keeps the ready and valid handshake.

Partition budgets
-----------------

The top leaves each partition port the budget below, so that a path from
one partition to another across the top fits one ``clk`` period at either
grade (the specification derives the split in section Partition budgets).
Every level's constraints read the split of each grade from
``constraints/grade.tcl``. Of the period, 30 ps is setup uncertainty. The
sending partition has a share from its clock to its output pin, and the
receiving partition a share from its input pin to its register. The top keeps
the remaining 180 ps at both grades for the wire, the repeaters and the skew
between the two port registers. A partition's output delay is therefore the
period less 30 ps less the sending share, and its input delay the period less
30 ps less the receiving share.

.. list-table:: Split of a path between partitions
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - 1.0 GHz
     - 1.1 GHz
   * - Period
     - 1000 ps
     - 909 ps
   * - Setup uncertainty
     - 30 ps
     - 30 ps
   * - Sending partition's share
     - 370 ps
     - 327 ps
   * - Top
     - 180 ps
     - 180 ps
   * - Receiving partition's share
     - 420 ps
     - 372 ps
   * - Partition output delay
     - 600 ps
     - 552 ps
   * - Partition input delay
     - 550 ps
     - 507 ps

The delay is the part of the period that lies outside the partition, counted
from the mean clock arrival at the partition's registers. Every minimum is 0,
every input is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded
with 5 fF. The hand-off constraints of each partition
(``ratematch_lane_func_1g0.sdc``, ``ratematch_lane_func_1g1.sdc`` and the
others) are these budgets, with the register that they count from named.

.. list-table:: Partition port budgets in ``func``, both steppings (delay outside, and the period left inside before the 30 ps of setup uncertainty)
   :header-rows: 1
   :widths: 18 40 10 16 16

   * - Partition
     - Ports
     - Kind
     - 1.0 GHz
     - 1.1 GHz
   * - ``ratematch_lane``
     - ``rst_n``, ``ingest_valid``, ``ingest_header``, ``ingest_last``,
       ``ingest_data``, ``block_*`` inputs, ``emit_credit``
     - input
     - 550 ps, 450 ps
     - 507 ps, 402 ps
   * - ``ratematch_lane``
     - ``ingest_credit``, ``block_credit``, ``block_done``, ``emit_valid``,
       ``emit_data``, ``emit_bits``, ``emit_first``, ``emit_last``,
       ``emit_tag``
     - output
     - 600 ps, 400 ps
     - 552 ps, 357 ps
   * - ``ratematch_output``
     - ``rst_n``, ``emit_*`` inputs, ``block_*`` inputs
     - input
     - 550 ps, 450 ps
     - 507 ps, 402 ps
   * - ``ratematch_output``
     - ``emit_credit``, ``block_credit``, ``block_ready``
     - output
     - 600 ps, 400 ps
     - 552 ps, 357 ps
   * - ``ratematch_output``
     - ``m_axis_tready``
     - input
     - 550 ps, 450 ps
     - 550 ps, 359 ps
   * - ``ratematch_output``
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tkeep``, ``m_axis_tuser``
     - output
     - 550 ps, 450 ps
     - 550 ps, 359 ps
   * - both
     - ``scan_en``, ``test_mode``, ``scan_in``
     - input
     - half the period
     - half the period
   * - both
     - ``scan_out``
     - output
     - half the period
     - half the period

The mapper ports of ``ratematch_output`` keep 550 ps outside at both grades,
the mapper's 500 ps and 50 ps for the top's wire to the east edge. At 1.1 GHz
``m_axis_tready`` therefore leaves 329 ps, after the setup uncertainty, for
its fanout to the port stage's load enable, against 420 ps at 1.0 GHz.

In ``shift`` the period is 10 ns, and the other budgets keep their 1.1 GHz
values (see `Hand-off`_).

Test
====

Each instance has one scan chain for each bit of ``scan_in`` and
``scan_out``, assigned as the interface gives (section Scan chains), so the
SoC's test controller sees twice that many from the two instances. ``scan_en``
selects shift and also opens every clock gate. Hold ``test_mode`` high
throughout scan test and low in functional operation.

Power
=====

The power of the shipping stepping (the B partitions under the C top) is
given for each grade on the sign-off workload at the typical corner (TT,
0.70 V, 25 C), against the specification's limits of 60 mW for a lane and
250 mW for the subsystem. The 1.0 GHz figures come from the B partitions'
and the C top's own sign-off runs, and the 1.1 GHz figures from the runs that
judge the same layouts with ``clk`` at 909 ps (``ratematch_lane_fast``,
``ratematch_output_fast`` and ``ratematch_top_fast``). The figures rest on the
macro's typical view alone, which charges every clock edge, so they are
estimates.

.. list-table:: Power of the shipping stepping at each grade, release 1.8's release run
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - 1.0 GHz
     - 1.1 GHz
     - Limit
   * - ``ratematch_lane``, B
     - 42.27 mW
     - 43.18 mW
     - 60 mW
   * - ``ratematch_output``, B
     - 3.18 mW
     - 3.53 mW
     - none of its own
   * - ``ratematch_top``, C, all levels
     - 176.05 mW
     - 180.45 mW
     - 250 mW

The shipping levels' typical timing views carry each grade's figure in a file
of its own, and every other typical view carries its stepping's 1.0 GHz figure
(see `Hand-off`_).

Each lane's eight register-file macros are clocked only in the cycles that
read or write them (specification, section Register-file clock gates). In
release 1.6, at 1.0 GHz, a lane drew 42.51 mW and the subsystem 177.79 mW.
Of each lane's figure, 32 mW are the 4 mW that the specification counts for
each macro. Release 1.5 drew 84.75 mW and 345.85 mW.

.. list-table:: Power of each stepping on the sign-off workload, release 1.6 at 1.0 GHz
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - A
     - B
     - C
   * - ``ratematch_lane``
     - 42.51 mW
     - 42.51 mW
     - as B
   * - ``ratematch_output``
     - 3.23 mW
     - 3.23 mW
     - as B
   * - ``ratematch_top``, all levels
     - 177.79 mW
     - 177.79 mW
     - 177.79 mW

``ID`` does not tell release 1.6 from release 1.5: the function, the
registers and the ports are unchanged, so both read 0x524D0100 at A and B and
0x524D0101 at C. Tell them apart by the layout's hand-off files. Nor does
``ID`` tell the speed grade (see `Speed grades`_).

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are 20
``VDD`` and 21 ``VSS`` straps on M9, 1.6 um wide, which run north to south
over the whole core at a pitch of 21.6 um. Connect the SoC grid to them.
Below them the top carries M8 straps of the same size, M7 straps at 10.8 um
and M5 and M6 straps at 5.4 um over its own rows. The M7 straps meet each
partition's supply pins, which are east to west M6 straps of 0.288 um at
5.4 um pitch.

The static IR drop limit of 3% per rail (specification, section Clocking,
power and routing) is shared between the levels, because a partition's grid
hangs from the top's and their drops add. It counts from the M9 straps, so the
SoC's own drop to them comes on top of it. Each register-file macro counts
4 mW.

.. list-table:: IR drop share of each level
   :header-rows: 1
   :widths: 30 25 20 25

   * - Level
     - Share of the 3%
     - At 0.63 V
     - Release 1.6 run
   * - ``ratematch_lane``
     - 1%
     - 6.3 mV
     - 0.56%
   * - ``ratematch_output``
     - 1%
     - 6.3 mV
     - 0.19%
   * - ``ratematch_top``
     - 2%
     - 12.6 mV
     - 0.79% (VDD), 0.83% (VSS), own check

The sign-off command feeds each level over its own supply pins. At the top it
places each partition's whole current at the partition's centre and reads
2.33% (VDD) and 2.42% (VSS), which the project lists as a fault of the
command. The project's own
check (``make own-ir``) spreads each partition's power over its M6 straps and
gives the figures above, with each lane at the 42.51 mW of its own workload
run. The top has not been analysed with the SoC's bump positions.

Routing layers
==============

.. list-table:: Layers of each level
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Signals
     - Signal pins
     - Supply
   * - ``ratematch_lane``
     - M1 to M6
     - M5, on the edge that faces the channel
     - straps on M5 and M6, pins on M6
   * - ``ratematch_output``
     - M1 to M6
     - M4, on the west and east edges
     - straps on M5 and M6, pins on M6
   * - ``ratematch_top``
     - M1 to M7
     - M4 and M5, as in `Ports and budgets`_
     - straps on M5 to M9, pins on M9

The top routes across the lanes on M6 above their macro rows, where the lanes
leave the layer free. The lane's abstract therefore shows the lane's own M6
shapes instead of blocking the whole layer. Every other abstract blocks each
layer that its level uses over the whole outline, and the top's blocks M1 to
M9, so route the SoC's signals around the block.

Outline and pins
================

The block is 442.8 x 218.16 um (96,601 um\ :sup:`2`) since release 1.4, and
its lower left corner is its origin. Release 1.3's outline of 465.696 x
232.74 um is rebuilt from commit ``9c3d098``. The partitions stand as the
table gives, with their origins in the block's coordinates.

.. list-table:: Partition instances
   :header-rows: 1
   :widths: 20 24 16 40

   * - Instance
     - Origin (um)
     - Orientation
     - Size (um)
   * - ``u_lane0``
     - (30.24, 2.16)
     - R0
     - 185.328 x 100.98
   * - ``u_lane2``
     - (215.568, 2.16)
     - R0
     - 185.328 x 100.98
   * - ``u_lane1``
     - (30.24, 114.912)
     - MX
     - 185.328 x 100.98
   * - ``u_lane3``
     - (215.568, 114.912)
     - MX
     - 185.328 x 100.98
   * - ``u_output``
     - (412.56, 28.944)
     - R0
     - 21.168 x 160.38

.. list-table:: Top pins (centre of each pin shape, um)
   :header-rows: 1
   :widths: 40 16 44

   * - Ports
     - Layer
     - Place
   * - ``clk``
     - M5
     - south edge, x = 4.044
   * - ``pclk``
     - M5
     - south edge, x = 8.076
   * - ``apb_*``, ``irq``, ``presetn``
     - M5
     - south edge, x = 10.044 to 28.188
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M4
     - west edge, y = 10.044 to 76.956
   * - ``s_axis_*``
     - M4
     - west edge, y = 95.58 to 118.14
   * - ``m_axis_*``
     - M4
     - east edge, y = 109.02 to 133.5

The place of every pin is in ``flow/pins/ratematch_top.tcl`` and in the
block's abstract. The partitions' pins face the central channel. A lane's
pins are on M5 along its north edge in its own coordinates (``ingest_`` at
x = 22.2 to 39.7 um, ``block_`` at 44.5 to 85.2 um, the test pins at 87.1
to 98.2 um, ``clk`` at 92.652 um and ``emit_`` at 144.6 to 146.7 um), which
the north row's mirroring turns to face south. The output partition's pins
are on M4, its lane and parameter pins on its west edge at y = 45.9 to
96.4 um with ``clk`` at 80.22 um, and its mapper pins on its east edge at
y = 80.1 to 104.6 um, about 9 um from the block's mapper pins.

Placement
=========

Place each instance so that its ``clk`` pin meets an end of the SoC's clock
spine, with the encoder on its west side and the mapper on its east side. A
mirrored placement moves the clock corner and the pin sides with it, and then
the spine end and the adjacent blocks must move with them.

Steppings
=========

The B stepping raises two targets, after fast-silicon correlation on a
neighbouring design. It is made by a timing ECO on each level's routed A
database, which may add buffers and resize cells or change their threshold
flavour. Everything else is frozen.

.. list-table:: What changes from A to B
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - A stepping
     - B stepping
   * - Hold uncertainty, slow and fast corners
     - 5 ps
     - 10 ps
   * - Maximum transition on data nets
     - 120 ps
     - 90 ps
   * - Cells
     - as routed
     - ECO cells added, resized or changed in flavour, at most 3% of each
       level's instances added or moved
   * - Floorplan, pins, macros, clock tree, flop and clock-cell placement
     - as routed
     - unchanged
   * - Port budgets, setup uncertainty and every other target
     - as specified
     - unchanged

.. list-table:: B stepping results
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Level
     - Setup slack
     - Hold slack
     - Worst data transition
     - Hold buffers, share of cell area
     - Instances added or moved
   * - ``ratematch_lane``
     - +45.9 ps
     - +7.6 ps
     - 84.7 ps
     - 2.45%
     - 16 added, 13 resized or re-Vt'd, 0 moved (0.03%)
   * - ``ratematch_output``
     - +123.4 ps
     - +6.2 ps
     - 76.2 ps
     - 2.00%
     - 15 added, 70 resized or re-Vt'd, 0 moved (0.13%)
   * - ``ratematch_top``
     - +23.3 ps
     - +10.3 ps
     - 63.1 ps, against the 72.0 ps limit of ``u_output/emit_data[10]``
     - 3.81%
     - 1 added, 1 resized, 0 moved (0.00%)

The figures are the sign-off command's from the release run at commit ``34c9a98``
(run record Release 1.6: sign-off of three steppings), and the hold-buffer
share and the ECO's count are the own checks' of the same run: setup at the slow corner, hold at the fast corner with
10 ps of uncertainty, and the worst data pin at the slow corner against its limit. The ECO extracts its layouts as the
sign-off command does, so its own figures and the command's agree.

The ECO is one script for every level, ``eco/eco.tcl``, which
``eco/stages.mk`` runs on the level's routed database (``make lane-eco``,
``make output-eco``, ``make top-eco``, or ``make eco`` for all three). ``eco/report.tcl``
measures slew and hold under the B targets. Each level has its own B
constraints, ``eco/ratematch_lane_b.sdc``, ``eco/ratematch_output_b.sdc`` and
``eco/ratematch_top_b.sdc``, which read the level's A constraints and raise the
two targets. The partitions are taken through the ECO first, and the top's ECO
is timed against their B views.

C stepping
----------

The C stepping reads ``ID`` as 0x524D0101, whose low byte is the metal
revision, and sets ``STATUS`` bit 5 while all eight entries of the descriptor
queue hold a descriptor. It is a metal-only change of the B top: spare cells
and the revision's tie cells are reconnected, and no cell is added, removed,
moved or resized. The partitions are the B ones. A metal-only re-spin of the
C stepping of release 1.6 remakes eleven masks, M1, V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6. The base
layers, V6 to V8 and M7 to M9 keep the B shapes (see the run record Release 1.5: the C
stepping's metal-only change, section Release 1.6).

.. list-table:: ``ID`` of each stepping
   :header-rows: 1
   :widths: 30 30 40

   * - Stepping
     - ``ID``
     - ``STATUS`` bit 5
   * - A and B
     - 0x524D0100
     - 0
   * - C
     - 0x524D0101
     - 1 while the descriptor queue is full

To rebuild every stepping from a clean checkout, run:

.. code-block:: sh

   make top-gds                                    # A databases of every level
   make eco                                        # B databases, partitions first
   make top-eco-c                                  # C top from the B top
   make signoff-run                                # sign-off runs, whose power the typical views take
   make handoff                                    # views of every stepping

The flow sets ``RM_STEPPING_AB`` for the A and B builds. ``make top-eco-c``
synthesizes the C RTL without it for the C sign-off, and makes the C layout
from the routed B top. ``make handoff-c`` writes the C top's views alone.

Hand-off
========

``make handoff`` writes every view of the three steppings, and ``make
handoff-a``, ``make handoff-b`` or ``make handoff-c`` writes one. The views go to
``build/handoff/STEPPING/LEVEL/``, for each of ``ratematch_lane``,
``ratematch_output`` and ``ratematch_top`` (C has the top alone, since its
partitions are B's), with ``build/handoff/STEPPING/MANIFEST``
listing every file with its size and SHA-256 digest. The target builds a
stepping's databases where they are missing, at 909 ps, and takes existing
ones as they are, so run the commands above first after any change. The
typical models need the sign-off runs in ``build/signoff/``: each stepping's
own runs for the 1.0 GHz power, and for the 1.1 GHz power of the shipping
levels the runs ``ratematch_lane_fast``, ``ratematch_output_fast`` and
``ratematch_top_fast``. The target fails without a run that it needs, and
also when a run timed ``clk`` at another period than the view's grade.
Nothing in ``build/`` is committed.

.. list-table:: Views of each level and stepping
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout with fill, merged with the cells' layouts and, for the top, the
       partitions' layouts
   * - ``LEVEL.lef``
     - Abstract with outline, pins and blocked layers
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - Timing model at SS 0.63 V 100 C and FF 0.77 V 0 C, with no power
   * - ``LEVEL_typical_1g0.lib``, ``LEVEL_typical_1g1.lib``
     - Timing model at TT 0.70 V 25 C with the power of a sign-off run at one
       grade: its leakage as the cell's leakage and the rest as energy on
       each edge of ``clk``, so that a power tool reads the workload's figure
       at that grade's period. The ``1g1`` file exists for the shipping
       levels alone (``ratematch_lane`` and ``ratematch_output`` in B,
       ``ratematch_top`` in C).
   * - ``LEVEL.v``
     - Routed netlist with the scan chains stitched, without fill and tap cells
   * - ``LEVEL.spef``
     - Parasitics of the routed layout, for every corner
   * - ``LEVEL_func_1g0.sdc``, ``LEVEL_func_1g1.sdc``
     - Constraints of ``func`` at 1.0 GHz and at 1.1 GHz, with the port
       budgets
   * - ``LEVEL_shift.sdc``
     - Constraints of ``shift``, for both grades

The shipping stepping is the C top with the B partitions, so you take its
views from two folders. Use the ``func`` constraints of your grade and the
typical model with the power of that grade.

.. list-table:: Views of the shipping stepping
   :header-rows: 1
   :widths: 34 33 33

   * - Folder
     - 1.0 GHz
     - 1.1 GHz
   * - ``build/handoff/c/ratematch_top/``
     - ``ratematch_top_func_1g0.sdc``, ``ratematch_top_typical_1g0.lib``
     - ``ratematch_top_func_1g1.sdc``, ``ratematch_top_typical_1g1.lib``
   * - ``build/handoff/b/ratematch_lane/``
     - ``ratematch_lane_func_1g0.sdc``, ``ratematch_lane_typical_1g0.lib``
     - ``ratematch_lane_func_1g1.sdc``, ``ratematch_lane_typical_1g1.lib``
   * - ``build/handoff/b/ratematch_output/``
     - ``ratematch_output_func_1g0.sdc``, ``ratematch_output_typical_1g0.lib``
     - ``ratematch_output_func_1g1.sdc``, ``ratematch_output_typical_1g1.lib``

Every other file of these folders (``.gds``, ``.lef``, ``.v``, ``.spef``,
the slow and fast models and ``_shift.sdc``) serves both grades.

The ECO scripts are not copied there; they stay in ``eco/`` (see
`Steppings`_). The partitions' abstracts and models are those that the top was
built against. The top's are written the same way, each corner in a session of its
own, from the constraints without their driving cells and with the clock tree
propagated. Each model is written with ``scan_en`` free, so one model serves
both modes. A timing model holds no clock period, so one set serves both
grades. The top's are written at 909 ps, and on release 1.6's layouts they
are the same files as those written at 1000 ps.

ASAP7 has one set of extraction rules, so the one SPEF of each level serves
the slow, typical and fast corners. The sign-off command extracts its three
corners from the same rules. The A stepping's SPEF is the flow's own extraction, which on
release 1.2's A top read 48.7 pF of wire capacitance against 45.2 pF in the sign-off
command's extraction of the same layout, with net resistances within 2%. The B
stepping's SPEF is extracted as the sign-off command extracts it, and is the same
file apart from its date line.

Each constraint file is the level's SDC read with its mode and grade fixed,
on the extracted layout at the slow and fast corners, and written out flat.
Its first line gives the mode and the core period. Every port budget then
names the register whose clock arrival lies nearest the mean, so the file
needs neither the project's Tcl nor the sign-off command's own. The reasons
for the timing exceptions are in the specification, section Timing
exceptions.

The ``shift`` constraints are written once, at 909 ps. They differ from
those of the 1.0 GHz grade only where a value follows from the core period:
the partitions' port budgets (507 and 552 ps outside, against 550 and 600 ps)
and the top's bound of one core period on the paths between ``clk`` and
``pclk``, which is the tighter at 909 ps. Against the 10 ns shift period the
budgets leave each partition more than 9 ns inside at either grade, so the
one file serves both grades.

The macros use the ASAP7 kit's own views of ``fakeregfile_128x64``. The README
states which levels have passed sign-off.
