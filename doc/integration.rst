=================
Integration notes
=================

``ratematch_top`` is delivered as a hardened block, together with the views of
its two partition types. The SoC carries two instances. Each is complete in
itself, with its own clocks, resets, streams, APB window, interrupt and scan
chains, and the two share nothing.

Clocks
======

Provide two clocks to each instance. The periods in each mode are in the
specification, section Design.

* ``clk`` comes from the end of the SoC's clock spine at the block's
  southwest corner. The block's insertion delay and skew stay within the
  specification's limits (section Timing targets), so that the encoder and the
  mapper can be balanced against it.
* ``pclk`` comes from the configuration fabric and may have any phase against
  ``clk``. Every crossing between the two is inside the block.

In scan shift both clocks run at the shift period. The ``pclk`` chain shifts
on ``pclk`` and every other chain on ``clk``.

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

Ingest pins are on the west edge beside the central channel, mapper pins on
the east edge, and APB, ``pclk`` and scan pins on the south edge near the clock
corner. Every port except ``m_axis_tready`` is registered inside the block with
no logic to the pin. The top and partition budgets are in the specification,
section Timing budgets, and the port behaviour is in the interface.

The mapper port needs care. ``m_axis_tready`` drives the port stage's load
enable inside ``u_output`` with no register on the way, because a registered
ready would take a word twice or lose one. The mapper must therefore present
``m_axis_tready`` within the mapper input delay of the specification, measured
from the mean clock arrival. Do not insert a pipeline register in
``m_axis_tready`` or in the mapper stream unless it is a complete skid buffer
that keeps the ready and valid handshake.

Test
====

Each instance has one scan chain for each bit of ``scan_in`` and
``scan_out``, assigned as the interface gives (section Scan chains), so the
SoC's test controller sees twice that many from the two instances. ``scan_en``
selects shift and also opens every clock gate. Hold ``test_mode`` high
throughout scan test and low in functional operation.

Power
=====

The top carries its supply on M8 and M9 and joins the partitions' M6 supply
pins. Connect the SoC grid to the block's M9 straps. The block's static IR
drop limit (specification, section Clocking, power and routing) counts from
those straps, so the SoC's own drop to them comes on top of it.

Placement
=========

Place each instance so that its ``clk`` pin meets an end of the SoC's clock
spine, with the encoder on its west side and the mapper on its east side. A
mirrored placement moves the clock corner and the pin sides with it, and then
the spine end and the adjacent blocks must move with them.

Hand-off
========

Each level (``ratematch_lane``, ``ratematch_output``, ``ratematch_top``) is
handed off for both steppings. The Makefile builds every view from a clean
checkout.

.. list-table:: Views for each level and stepping
   :header-rows: 1
   :widths: 24 76

   * - View
     - Use
   * - GDS
     - Layout, with fill, for the SoC's merge
   * - LEF
     - Abstract for placement and routing
   * - Liberty
     - Timing model at the slow and fast corners, one file for each corner
       and mode
   * - Netlist
     - Gate-level Verilog after routing, with scan stitched
   * - SPEF
     - Extracted parasitics of the routed layout
   * - SDC
     - Constraints for ``func`` and ``shift``, with the port budgets
   * - ECO script
     - The B-stepping timing ECO on each level's routed database

The partitions' port budgets go with their views, and the macros use the
ASAP7 kit's own views of ``fakeregfile_128x64``. The README states which
levels have passed sign-off.
