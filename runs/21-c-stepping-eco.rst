Release 1.5: the C stepping's metal-only change
===============================================

The C stepping reads the metal revision 0x01 in ``ID`` (0x524D0101) and a full descriptor queue in
``STATUS`` bit 5. It is made on the B top's routed layout by reconnecting spare cells and the revision's
tie cells, with no cell added, removed, moved or resized and the fill kept. ``make top-eco-c`` builds it
in ``build/eco/ratematch_top_c`` from ``build/eco/ratematch_top/final.def``. The partitions keep their B
views and layouts.

How the change is made
----------------------

``eco/c/change.py`` reads B's DEF and the slow Liberty. It takes the D net of
``u_handshake.response_rdata[5]``, the QN nets of the eight ``u_queue.occupied`` flags, and a net that is
1 for address 0x008 alone. That net is found by evaluating every net that depends on the twelve
``u_apb.request_address`` flip-flops alone over all 4,096 addresses. The new D value is built from free
spares:

=================  ================  ===================================================
Gate               Spare kind        Inputs
=================  ================  ===================================================
``full_01`` ...    NOR2x1 (4)        QN of ``occupied[2k]`` and ``occupied[2k+1]``
``full_03_n``      NAND2x1           ``full_01``, ``full_23``
``full_47_n``      NAND2x1           ``full_45``, ``full_67``
``full``           NOR2x1            ``full_03_n``, ``full_47_n``
``rdata_5``        AO22x1            A1 ``full``, A2 the STATUS decode, B1 and B2 the old D
=================  ================  ===================================================

The D pin of ``u_handshake.response_rdata[5]`` moves from the old D net onto the AO22's output, and the
old D net moves onto B1 and B2. The eight flags are paired on the four NOR2 of the first level over every pairing and every
order of the six free NOR2 nearest the flags, two NOR2 to a group, so that the flag that lies farthest
beyond its driver's reach (10 um for each unit of drive strength) lies least far. A flag is taken from its
flip-flop's QN net or from a buffer of the design on that net, whichever reaches its spare best. Each later
gate is the nearest free spare of its kind to the middle of its sources. A gate's output that reaches
beyond 15 um gets a chain of free BUFx4 spares at most 57 um apart, the first of which may stand on any side
of the gate, and the change stops when no buffer lies within reach. No spare flip-flop is used, since the
change takes combinational spares alone. The script then evaluates the patched netlist over
all 2,097,152 cases of the address, the eight flags and the old D value, and stops unless the new D net
equals D | (all flags & address == 0x008). The ID bit-0 net moves from
``u_regs.g_revision[0].u_bit.u_low`` to ``u_high`` beside it, and the low cell takes the high cell's open
net.

``eco/c/route.tcl`` opens the patched DEF in a scratch session, turns every net outside the change into a
special net with its shapes as special wires, and routes only the changed nets (the nets that gain pins,
the spare groups' tie nets that lose pins, the split D net and the new nets) on M1 to M4.
``eco/c/splice.py`` copies their wiring into the patched DEF. ``eco/c/final.tcl`` checks the router's rules
on the whole layout, writes the database and netlist, extracts the layout as sign-off does and times the
new paths with the B constraints. ``eco/c/compare.py`` lists every net and layer whose shapes differ from
B, and fails on a cell, a supply wire or a net outside the change (``make top-eco-c-compare``, which its
``-bad`` target sees fail on a copy with one held wire moved by one track).

Spare plan against the change
-----------------------------

The change was first tried on the first spare build, whose groups held one BUFx2 each at a 32 um pitch.
It stopped before routing::

    change: cannot make the change: no free BUFx2 lies between full_03_n at (82.242, 108.270) um and full, 33 um apart

That was a finding against the spare plan, and the plan was changed in the base and rebuilt. The top's
groups now hold two BUFx4 in place of the BUFx2 and the XNOR2, and every spare at the top keeps a free site
on each side through legalization. The partitions keep the first group, since the lane built with the
top's group came out of its B ECO at -412.5 ps on a chain of slew buffers into a macro's write data, and
with the first group at +52.8 ps. The review of the plan and the change (RV8-1 to RV8-4 in
``doc/design_review.rst``) found the next faults on the rebuilt top, and each was fixed before the release
run:

=====================================================  ==============================================
Seen                                                   Fix
=====================================================  ==============================================
3 router violations on M2 between two abutting NOR2    A free site beside every spare at the top;
spares, the same with M6 allowed                       the change's nets routed from M1, which left
                                                       none, where M2 up left 1
Two NAND2 outputs driving a whole 32 um pitch at 143   A buffer of the gate's own group may be taken
ps, since a repeater had to lie nearer the load        in any direction; the change stops when none
                                                       lies within reach
x1 flag flip-flops 17 to 21 um from their NOR2 at      Flags paired by drive and place over every
122 to 125 ps                                          pairing, and taken from a buffer of the design
                                                       where that reaches better
=====================================================  ==============================================

The change
----------

The figures in this section come from the release run (run record Release 1.5: sign-off of three
steppings), whose ``make signoff`` built the C top from the B top in the same way. Every chosen spare is
a regular-threshold cell of the top's groups:

===========================  ========================  =================  ======================
Gate                         Spare                     Master             Place (um)
===========================  ========================  =================  ======================
``full_01``                  ``spare_3_3_nor1``        NOR2x1             (114.426, 108.270)
``full_23``                  ``spare_3_3_nor0``        NOR2x1             (113.940, 108.540)
``full_45``                  ``spare_4_3_nor0``        NOR2x1             (146.070, 108.270)
``full_67``                  ``spare_4_3_nor1``        NOR2x1             (147.096, 108.810)
``full_03_n``                ``spare_3_3_nand1``       NAND2x1            (113.508, 108.540)
``full_47_n``                ``spare_4_3_nand1``       NAND2x1            (145.530, 108.270)
``full``                     ``spare_2_3_nor0``        NOR2x1             (81.918, 108.540)
``rdata_5``                  ``spare_0_0_mux``         AO22x1             (14.148, 18.360)
repeater of ``full_03_n``    ``spare_3_3_buf1``        BUFx4              (115.236, 108.540)
repeaters of ``full_47_n``   ``spare_4_3_buf0``,       BUFx4              (146.232, 108.000),
                             ``spare_3_3_buf0``                           (114.534, 107.730)
repeaters of ``full``        ``spare_2_3_buf0``,       BUFx4              (82.134, 108.000),
                             ``spare_1_3_buf0``,                          (50.328, 108.270),
                             ``spare_0_3_buf0``,                          (16.416, 113.400),
                             ``spare_0_2_buf0``,                          (15.336, 81.540),
                             ``spare_0_1_buf0``                           (15.228, 49.680)
revision bit 0               ``u_regs.g_revision[0]``  TIEHIx1 for        (21.546, 32.130),
                             ``.u_bit.u_high``         TIELOx1            beside (21.384, 32.130)
===========================  ========================  =================  ======================

The flags are paired as (0, 1), (2, 4), (3, 6) and (5, 7). Flags 5 and 7 come from the design's buffers
``rebuffer12116`` and ``rebuffer12118`` on their QN nets. The STATUS decode is net ``_10327_``, found among
the nets that depend on the address alone. The D pin of ``u_handshake.response_rdata[5]`` moves from
``_10951_`` to ``eco_c_rdata_5``, and ``_10951_`` moves onto the AO22's B1 and B2. The ID bit-0 net
``_10926_`` moves from the TIELO to the TIEHI beside it. The proof holds over all 2,097,152 cases::

    change: eco_c_rdata_5 is D | (all eight flags & address == 0x008) in all 2097152 cases of the address, the flags and D
    change: 43 pin edits, 34 nets to route, written to build/eco/ratematch_top_c/work/patched.def
    route: 21488 nets held, 34 to route, 0 of them had wires
    route: 0 router violations, 0 nets without wires
    final: ratematch_top_c written, 0 router violations, worst slew on the changed nets 61.5 ps

``make top-eco-c-compare`` lists 36 nets whose pins or wiring differ from B: the eight flag nets, the
decode, the old D net, the revision net and the revision's open net, sixteen new nets and the tie nets of
the eight groups used. No other net, no cell and no supply wire changed::

    compare: PASS, 36 nets and the layers M1 V1 M2 V2 M3 V3 M4 V4 M5 changed, all in the change

Masks
-----

A metal-only re-spin of the C stepping remakes nine masks: M1, V1, M2, V2, M3, V3, M4, V4 and M5. The
new nets stay on M1 to M4. V4 and M5 change because two rerouted nets, the flag net ``_03966_`` and the old
D net ``_10951_``, had B wiring on M5, which the reroute takes off. M6, V5 to V8 and M7 to M9 keep B's
shapes, and the base layers keep every cell, fill and tap.

Timing of the new paths
-----------------------

The new paths are timed with the B constraints (10 ps of hold uncertainty, 90 ps of data slew) on the
extracted C layout:

==============================================  =================
Figure                                          C layout
==============================================  =================
Flags to ``response_rdata[5]``, setup, slow     +241.9 ps
Same, hold, fast                                +70.9 ps
Same, hold, slow                                +162.7 ps
Worst slew on a changed net, slow               61.5 ps
==============================================  =================

The revision bit has no timing path, since its driver is a tie cell. The capture into
``response_rdata`` is a single ``clk`` cycle, and the APB side takes the held response only on its
synchronized acknowledge, so the new bit needs no exception.

Sign-off
--------

The release run judged the C top SIGNOFF OPEN, with ``ir`` alone open on its ``tool:`` row as at A and B::

    PASS  frozen       11 of 11 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  slack        36 of 36 items passed, 219 s
    OPEN  ir           0 of 2 items passed, 685 s
    SIGNOFF OPEN ratematch_top_c (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

``frozen`` found no change in the base layers, the ports, pins, pin order and outline, or on M7, V6, V7,
M8, V8 and M9. Its figures are 0 cells added, removed, resized or moved, and 35 nets rerouted (the 36 of
the comparison less the revision's open net, which gained a pin and no wire). ``equiv`` and ``rtl`` judge
the C netlist against the resynthesized C RTL and pass. The C top's setup is +18.0 ps at the slow corner
and its hold +9.7 ps at the fast corner with 10 ps of uncertainty, on the same paths as B's. The whole C
build
takes about two minutes: the change 7 s, the reroute 4 s, the splice 6 s, the database, check and
extraction 40 s and the GDS 25 s.

.. figure:: pictures/ratematch_top_c_change.png

   The C change's 36 nets on the top (generated by ``make -f eco/c/stages.mk picture`` from the release
   run's C layout): the flags in the channel, the full flag's repeaters along the channel and the west
   strip, and the AO22 beside the register file.

Release 1.6
-----------

Release 1.6 changes the lanes' clocking and every A and B layout, so the C stepping was made again by
``make top-eco-c`` on the new B top, with the same function, the same script and the same ``[frozen]``
table. The figures here come from release 1.6's release run (run record Release 1.6: sign-off of three
steppings). On the first try the change stopped at its final slew check. The flip-flops of the queue's
flags stand between two spare groups, 32 um apart, and the x1 QN output of ``occupied[2]``, which already
drives three loads, reached 98.3 ps when it also drove a NOR2 spare 11.4 um away, against B's 90 ps. No
spare lies nearer. The change now takes such a flag from an inverter of the design on its net, here
``remap11803`` (INVx2), and inverts it back with a free spare INVx1 beside the NOR2, both within reach.
The proof covers the new path like every other, since it follows the flags through every cell.

===========================  ========================  =================  ======================
Gate                         Spare                     Master             Place (um)
===========================  ========================  =================  ======================
``full_01``                  ``spare_2_3_nor0``        NOR2x1             (81.972, 108.810)
``full_23``                  ``spare_2_3_nor1``        NOR2x1             (83.052, 108.810)
``full_45``                  ``spare_3_3_nor1``        NOR2x1             (114.534, 108.810)
``full_67``                  ``spare_3_3_nor0``        NOR2x1             (114.102, 108.810)
``full_03_n``                ``spare_2_3_nand1``       NAND2x1            (81.540, 108.540)
``full_47_n``                ``spare_3_3_nand1``       NAND2x1            (113.238, 108.540)
``full``                     ``spare_1_3_nor1``        NOR2x1             (50.598, 108.270)
``rdata_5``                  ``spare_0_0_mux``         AO22x1             (14.148, 18.360)
repeater of ``full_03_n``    ``spare_2_3_buf1``        BUFx4              (82.782, 108.000)
repeaters of ``full_47_n``   ``spare_3_3_buf0``,       BUFx4              (114.210, 108.000),
                             ``spare_2_3_buf0``                           (82.242, 108.000)
repeaters of ``full``        ``spare_1_3_buf0``,       BUFx4              (50.112, 108.270),
                             ``spare_0_3_buf0``,                          (16.416, 113.130),
                             ``spare_0_2_buf0``,                          (15.228, 81.270),
                             ``spare_0_1_buf0``                           (15.228, 49.680)
inverter of flag 2           ``spare_2_3_inv1``        INVx1              (81.972, 108.000)
revision bit 0               ``u_regs.g_revision[0]``  TIEHIx1 for        (21.438, 37.260),
                             ``.u_bit.u_high``         TIELOx1            beside (21.276, 37.260)
===========================  ========================  =================  ======================

The change chose the buffers of the two NAND2 outputs in an order that came from a set of names, which
changes from run to run, and a build before the release run took the two buffers of group 2_3 the other
way round. The order is now fixed, the source farthest from its gate first, which gives the release
run's choice (commit after the release; ``eco/c/change.py`` run three times on the release's B layout
wrote the same change each time).

The flags are paired as (0, 1), (2, 7), (3, 4) and (5, 6). Flag 1 comes from the design's buffer on its
QN net (``net10055``), and flag 2 through ``remap11803`` and the spare inverter. Flag 5 lies at 1.13 of
its driver's reach, an x2 output with no inverter of the design that serves, and reaches 74.4 ps once
routed. No spare flip-flop is used::

    change: occupied_n[2] taken from net11640 through remap11803 and the spare spare_2_3_inv1 at (81.972, 108.000) um
    change: eco_c_rdata_5 is D | (all eight flags & address == 0x008) in all 2097152 cases of the address, the flags and D
    change: 45 pin edits, 35 nets to route, written to build/eco/ratematch_top_c/work/patched.def
    route: 21497 nets held, 35 to route, 0 of them had wires
    route: 0 router violations, 0 nets without wires
    final: ratematch_top_c written, 0 router violations, worst slew on the changed nets 78.7 ps
    compare: PASS, 35 nets and the layers M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 changed, all in the change

A metal-only re-spin of release 1.6's C stepping remakes eleven masks: M1, V1, M2, V2, M3, V3, M4, V4,
M5, V5 and M6. The new nets stay on M1 to M4, and V4 to M6 change where rerouted flag and decode nets had
B wiring on them, which the reroute takes off. V6 to V8, M7 to M9 and the base layers keep B's shapes,
which the ``frozen`` check holds.

==============================================  =================  =================
Figure, B constraints on the extracted layout   Release 1.5        Release 1.6
==============================================  =================  =================
Flags to ``response_rdata[5]``, setup, slow     +241.9 ps          +291.0 ps
Same, hold, fast                                +70.9 ps           +74.8 ps
Same, hold, slow                                +162.7 ps          +167.9 ps
Worst slew on a changed net, slow               61.5 ps            78.7 ps
Nets changed (rerouted)                         36 (35)            35 (34)
Spares used                                     16 and a tie pair  17 and a tie pair
==============================================  =================  =================

``make top-eco-c-compare`` lists the 35 nets whose pins or wiring differ from B, and the sign-off
command's ``frozen`` check finds no change in the base layers, the ports, pins, pin order and outline, or
on M7, V6, V7, M8, V8 and M9, with 0 cells added, removed, resized or moved and 34 nets rerouted (the
revision's open net gained a pin and no wire). The release run judged the C top SIGNOFF OPEN, with ``ir``
alone open on its ``tool:`` row as at A and B, and its setup +23.2 ps at the slow corner and hold
+10.4 ps at the fast corner with 10 ps of uncertainty::

    PASS  frozen       11 of 11 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  slack        36 of 36 items passed, 153 s
    OPEN  ir           0 of 2 items passed, 792 s
    SIGNOFF OPEN ratematch_top_c (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
