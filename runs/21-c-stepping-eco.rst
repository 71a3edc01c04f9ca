C-stepping metal-only change of the top
=======================================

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
old D net moves onto B1 and B2. Each gate is the nearest free spare of its kind to the middle of its
sources. A gate's output that reaches beyond 15 um gets a chain of free BUFx2 spares at most 30 um apart,
which keeps the slew under 90 ps at the slow corner. The script then evaluates the patched netlist over
all 2,097,152 cases of the address, the eight flags and the old D value, and stops unless the new D net
equals D | (all flags & address == 0x008). The ID bit-0 net moves from
``u_regs.g_revision[0].u_bit.u_low`` to ``u_high`` beside it, and the low cell takes the high cell's open
net.

``eco/c/route.tcl`` opens the patched DEF in a scratch session, turns every net outside the change into a
special net with its shapes as special wires, and routes only the changed nets (the nets that gain pins,
the spare groups' tie nets that lose pins, the split D net and the new nets) on M2 to M4.
``eco/c/splice.py`` copies their wiring into the patched DEF. ``eco/c/final.tcl`` checks the router's rules
on the whole layout, writes the database and netlist, extracts the layout as sign-off does and times the
new paths with the B constraints. ``eco/c/compare.py`` lists every net and layer whose shapes differ from
B, and fails on a cell, a supply wire or a net outside the change (``make top-eco-c-compare``, which its
``-bad`` target sees fail on a copy with one held wire moved by one track).

Prototype on release 1.4's B top
--------------------------------

The spare groups were not yet in a B build, so the scripts were run on a scratch copy of release 1.4's B
top to which 17 stand-in groups and a revision tie pair were added on fill sites, their tie nets routed
and the nets above them routed again. That copy is not a project layout. The run chose the spares below
and routed 36 nets with no violation of the router's rules (``make -f eco/c/stages.mk``, B_DIR set to the
copy).

=========================  ========================  =================  ==========================
Gate                       Spare                     Master             Place (um)
=========================  ========================  =================  ==========================
``full_01``                ``spare_0_NOR2x1_7``      NOR2x1 R           (90.666, 109.890)
``full_23``                ``spare_0_NOR2x1_8``      NOR2x1 R           (91.098, 109.890)
``full_45``                ``spare_1_NOR2x1_7``      NOR2x1 R           (76.140, 106.650)
``full_67``                ``spare_2_NOR2x1_7``      NOR2x1 R           (96.336, 105.300)
``full_03_n``              ``spare_0_NAND2x1_6``     NAND2x1 R          (90.234, 109.890)
``full_47_n``              ``spare_0_NAND2x1_5``     NAND2x1 R          (89.802, 109.890)
``full``                   ``spare_2_NOR2x1_8``      NOR2x1 R           (96.768, 105.300)
``rdata_5``                ``spare_7_AO22x1_12``     AO22x1 R           (26.568, 24.570)
repeaters                  8 ``spare_*_BUFx2_4``     BUFx2 R            seven from (95.1, 105.3)
                                                                        to (24.0, 45.6), one at
                                                                        (89.4, 109.9)
=========================  ========================  =================  ==========================

The queue lies in the channel at about (88, 108) um and the register file at about (22, 22) um, so the full
flag crosses some 150 um of the west strip through seven repeaters.

=============================================  ===================  ===================
Prototype, B constraints                       Top layer M6         Top layer M4
=============================================  ===================  ===================
New path setup, slow corner                    +200.7 ps            +215.5 ps
New path hold, fast corner (10 ps)             +65.2 ps             +64.5 ps
Worst slew on a changed net, slow corner       79.9 ps              79.3 ps
Router violations on the whole layout          0                    0
Whole top: setup slow / hold fast WNS          +19.3 / +8.6 ps      +19.3 / +8.6 ps
=============================================  ===================  ===================

The revision bit has no timing path, since its driver is a tie cell. The whole make run took 80 s: the
change 7 s, the reroute 4 s, the splice 6 s, the database, check and extraction 40 s and the GDS 25 s.

Masks
-----

In both routes the layers M1 to M6 and V1 to V5 changed, and M7 to M9 and V6 to V8 did not. The new nets
of the M4 route stay on M2 to M4, but five rerouted nets (an ``occupied`` flag, the STATUS decode, the old
D net, a tie net and the revision net) had B wiring on M5 or M6, which the reroute takes off. Keeping V4
to M6 needs those nets' old wires kept and only extended, which the scripts do not do.

What is not done
----------------

The real change waits for a B top with spare groups. ``signoff run signoff/ratematch_top_c.toml`` with
``frozen``, ``equiv``, ``rtl``, ``slack``, ``electrical``, ``routing``, ``drc`` and ``lvs`` has not run,
and neither has the C flat timing (``make eco-flat-timing-c``) nor the C hand-off views.

.. figure:: pictures/ratematch_top_c_prototype.png

   Rerouted nets of the prototype (generated by ``make -f eco/c/stages.mk picture`` from the
   prototype's final DEF).
