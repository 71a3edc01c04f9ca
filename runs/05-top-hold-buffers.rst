Top hold buffers and where the top's cells come from
====================================================

The top's chains are stitched by place after the first global placement, before the clock tree
exists. Most hops then join registers under different clock gates, and the hold repair padded them,
so that hold buffers took 10.78% of the top's cell area against the specification's limit of under 8%.

Restitch fault
--------------

The restitch after the tree (``flow/restitch.tcl``, sourced by the top's clock-tree stage) was taken
out once because equivalence failed at the tree stage. Its fault was in finding each chain's tail. It
walked back from ``scan_out`` through every cell that had an ``A`` pin until it reached a scan
register, and moved the input of the last cell on that walk to the new last register. On all three top
chains the walk went past a buffer whose output also fed functional logic. Port buffering and timing
repair had put those buffers on the old last register's ``QN`` net, for example ``rebuffer460``, which
drove ``output248`` (``scan_out[20]``), ``_15359_`` and ``_15445_`` from
``u_apb.request_wdata[0]``. Moving the buffer's input moved these loads to another register.

A load-by-load comparison of the detailed-placement and tree netlists (every pin but ``SI`` and
``CLK``, traced back through buffers to its driver) found exactly five moved loads::

    _11811_ B2, B3  u_queue.g_entry[2].stored_entry[46] -> u_handshake.response_rdata[15]
    _15359_ A       u_apb.request_wdata[0]              -> u_apb.request_address[3]
    _15445_ B3      u_apb.request_wdata[0]              -> u_apb.request_address[3]
    _16398_ C2      u_queue.g_entry[5].stored_entry[77] -> u_queue.g_entry[1].stored_field[33]

The walk now passes only through buffers (plain or hold) that drive nothing else. It stops at the
first net with another load, and only the pin that leads on to ``scan_out`` moves to the new last
register. After the fix the same
comparison finds no moved load, and equivalence holds at every stage from the tree on.

The reorder itself is unchanged. Each clock domain is ordered from its first scan input, the nearest
clock gate first, then the nearest leaf within it, then the nearest register. The order is cut into
the domain's chains at the same lengths as the place stitch, and a synchronizer's first stage is kept
off every chain end. The restitch keeps the scan-in buffers and drops the 40 buffers that fed scan
inputs alone.

Results
-------

``make top-gds THREADS=4``, then the checks below on the final layout. The before column is main's
layout, rebuilt to the same DEF (identical checksum).

=============================================  ===========================  ===========================
Top level                                      Before                       After
=============================================  ===========================  ===========================
Placed cells                                   22,444                       19,697
Cell area                                      3,418.4 um2                  3,161.9 um2
Hold buffers, repair stage / global route      2,313 / +2,061               335 / +562
Hold buffers, share of cell area (own check)   4,374, 10.78% (FAIL)         897, 2.37% (PASS)
Setup slack func, SS / TT / FF (sign-off)      +36.5 / +172.6 / +245.9 ps   +8.4 / +157.9 / +236.5 ps
Hold slack func, SS / TT / FF (sign-off)       +38.2 / +21.4 / +12.5 ps     +35.8 / +21.3 / +13.8 ps
Setup slack shift, SS / TT / FF (sign-off)     +395.9 / +589.7 / +695.5 ps  +377.9 / +579.2 / +689.1 ps
Flat setup slow func / hold fast (own check)   +32.3 / +13.7 ps             +7.9 / +13.7 ps
Flat clock insertion / skew, slow (own check)  543.0 / 55.8 ps              543.1 / 58.2 ps
Routed wire length                             253,981 um                   260,790 um
Router markers after fill, antennas            0, 0                         0, 0
=============================================  ===========================  ===========================

Shift-mode hold equals the func figure at each corner. The worst hold path in both modes is a scan hop
(SS, FF) or an APB input (TT), because sign-off times the scan inputs in func mode too.
The worst setup path is the same at every corner in both layouts, ``m_axis_tready`` through its port
buffer ``input18`` into ``u_output``. The repair sized that buffer as ``BUFx6f_L`` before and as
``BUFx4_R`` after, which costs 31 ps at SS. The path is the mapper-port detour described below.

Sign-off and the project's own checks on the final layout::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    scan_shift: pass ratematch_top chain 18: 2172 flip-flops, 256 bits out true after 2172 cycles (clk)
    scan_shift: pass ratematch_top chain 19: 2172 flip-flops, 256 bits out true after 2172 cycles (clk)
    scan_shift: pass ratematch_top chain 20: 77 flip-flops, 2351 bits out inverted after 77 cycles (pclk)
    scan_shift: pass ratematch_top: no chain of 3 ends on a synchronizer's first stage
    scan_shift: 33 passed, 0 failed in 8.6 s
    cell_mix: ratematch_top hold-buffer share of cell area 2.37% < 8% -> PASS

Equivalence of each stage's netlist with the RTL (the ``equivalence`` target's command with the
stage's netlist): not equivalent at the tree stage with the old walk, and equivalent at detailed
placement, tree, repair, global route, detailed route and final with the fixed one.

Hold buffers by mode and path
-----------------------------

``scripts/hold_buffers.py`` follows each hold buffer forward through logic to the register pins,
partition pins and ports it reaches, and back to where its paths start. Its mode follows the scan
enable that selects those paths. It is shift when every end is a scan input (``SI``, or a ``scan_in``
or ``scan_out`` pin), func when none is, both when some are, and test control when every path starts
at ``scan_en`` or ``test_mode``. Sign-off times scan inputs in func mode as well. A shift buffer whose
paths neither start nor end at a top port is a scan hop. Any other buffer is a port path when its
paths start or end at a top port, a crossing when its registers are on different clocks, a partition-
pin path when it starts or ends at a partition, and functional otherwise. Share is of the top's cell
area::

    python3 scripts/hold_buffers.py --netlist build/flow/ratematch_top/final.v \
      --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
      build/flow/ratematch_lane/views/ratematch_lane.lef \
      build/flow/ratematch_output/views/ratematch_output.lef

=============  ==============  =================  =================
Mode           Path class      Before             After
=============  ==============  =================  =================
func           functional      505, 1.16%         456, 1.16%
func           port            379, 0.98%         370, 1.02%
func           partition pin   14, 0.03%          12, 0.03%
func           crossing        0                  0
shift          scan hop        3,355, 8.31%       51, 0.14%
shift          port            7, 0.02%           6, 0.02%
both           functional      113, 0.27%         2, 0.01%
test control   port            1, 0.00%           0
All                            4,374, 10.78%      897, 2.37%
=============  ==============  =================  =================

The restitch removes almost all of the scan-hop buffers. Most of the func port buffers (306 after)
pad ``s_axis_tdata`` into ``u_skid.port_data``, whose input budget has a minimum delay of 0 from the
top's mean clock arrival. No crossing takes a hold buffer, because hold between ``clk`` and ``pclk``
is not checked.

Where the top's cells come from
-------------------------------

``scripts/cell_origins.py`` names each cell of the final netlist by the flow step that added it and
by the first stage netlist that holds it. It then follows each repeater and port buffer along its
buffer chain to the ports, partition pins or units at the chain's ends. Synthesis gives 10,519 cells.
The after layout, by the stage netlist that first holds each cell (``5_place_global`` includes the
floorplan, scan swap and power stages, and ``final`` includes both routing stages):

==============  =========  ==============  =====  ======  =====  ======  ===============
Kind            Synthesis  Global place    Tree   Repair  Route  Total   Before (total)
==============  =========  ==============  =====  ======  =====  ======  ===============
Synthesized     10,360                                           10,360  10,403
Tie             1          12                                    13      13
Logic rebuilt              108                    64      5      177     142
Port buffers               216                                   216     220
Repeaters                  4,498                  498     2,459  7,455   6,713
Clock tree                                 553                   553     553
Clock trunk                                26                    26      26
Hold buffers                                      335     562    897     4,374
==============  =========  ==============  =====  ======  =====  ======  ===============

Taps and fill are not counted. Repeaters and port buffers by the nets they stand in (after, with
before in brackets):

=============================================  ==============
Net group                                      Cells
=============================================  ==============
Top logic to the lanes' ``block_*`` pins       1,925 (1,415)
Top logic among its own units                  2,989 (2,951)
Top logic to the lanes' ``ingest_*`` pins      691 (558)
``scan_en`` to the top's registers             494 (480)
Lanes' ``emit_*`` to ``u_output``              456 (431)
``u_output`` to the mapper ports               232 (205)
Scan ports through the lanes                   352 (340)
Scan ports through ``u_output``                78 (75)
Top logic to ``u_output``'s ``block_*`` pins   131 (169)
=============================================  ==============

The routing stage's slew repair added 2,272 buffers after (2,119 before), nearly all on the 2,293
nets (1,926 before) that run into or over a partition, where it keeps the slew lower. About half of
the routing-stage repeaters stand on nets into the lanes' ``block_*`` and ``ingest_*`` pins, whose
views set slew limits down to 108 ps. The repeater counts move between runs by some hundreds with the
repair's path. After the change, the repair behind the tree opened with one violating endpoint
(``m_axis_tready``, -1.9 ps), and main's did not.

These groups have a cause in the floorplan or the flow:

* Mapper port. ``u_output``'s east edge lies 2.16 um from the die edge, with no rows between, because
  the specification places its ``m_axis_`` pins 1 um from the die's mapper pins, for a short wire from
  its port stage to the pins. The flow still puts a port buffer on every top port. The buffers of the
  91 mapper ports therefore stand north (y 150 to 154 um) and south (y 64 to 66 um) of ``u_output``,
  while the ports lie between y 78 and 138 um. Each mapper net goes round a corner of the partition
  and back. This costs 232 repeaters and port buffers and 30 hold buffers (64 before), and it carries
  the top's worst setup path (``m_axis_tready``). Leaving the buffers off these ports removes the
  detour but fails the sign-off command's electrical check, as the next section shows.
* Shared descriptor and ingest buses. Every lane has its ``block_*`` and ``ingest_*`` pins at the same
  offsets (R0 and MX), so each shared bit spans the 160 um between the two lane columns. The placer
  puts the ingest registers in the west strip (x about 48 um), 214 um from lanes 2 and 3 (9.0
  repeaters a chain). It puts ``u_queue.lane_start_pos`` near ``u_output`` (median x 361 um), 232 um
  from lanes 0 and 1 (8.2 repeaters a chain against 2.7 for lanes 2 and 3). The descriptor queue's
  2,280 registers spread along the whole channel (x 38 to 389 um). This comes from the placement of
  shared registers, not from a pin side or layer, and no small fix was found.
* Scan ports. The chains through the partitions start and end on the south edge, as the specification
  places the scan pins, while the lanes' scan pins sit mid-channel. Their 32 nets carry 352 repeaters
  in shift-only paths.
* Layers. After repair, only 44 nets are longer than 80 um, and most of their length is on M6 and M7.
  No long bus was found kept off the upper layers.

Mapper ports without port buffers
---------------------------------

The global-placement script was changed to find every port wired to a single partition pin, beyond
the partition edge that holds the pin, with no placement row between port and pin. It matched the 91
mapper ports and nothing at the lane or output level. Their nets were set dont_touch before
``buffer_ports``, so they got no port buffer and no later repair put a cell on them. A first version
without the edge test also took ``scan_in[0]``, whose straight line to ``u_lane0``'s pin in the channel
crosses the lane and meets no row, so the edge test is needed.

``make top-gds THREADS=4`` rebuilt the top, and ``signoff run --only electrical,slack,clocks,structure``
on it gave::

    PASS  structure    7 of 7 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 91 ports meet logic with no buffer or pad between: m_axis_tdata[0],
            m_axis_tdata[10], m_axis_tdata[11], m_axis_tdata[12], m_axis_tdata[13] and 86 more
    FAIL  slack        32 of 36 items passed
            fail hold/func/FF: -0.013657 ns (at least 0), m_axis_tready to u_output/m_axis_tready
    PASS  clocks       16 of 16 items passed

A partition pin does not count as a port buffer in the electrical check, so every mapper port needs a
buffer at the top. The hold miss comes from the same change, because ``m_axis_tready`` now reaches
``u_output`` with no cell between, and dont_touch keeps the hold repair off the net. The change was
taken out again, and the layout rebuilt from the unchanged scripts has the same final netlist as
before.

==============================================  ===========================  ===========================
Top level                                       Port buffers on all ports    Mapper ports unbuffered
==============================================  ===========================  ===========================
Placed cells                                    19,697                       20,016
Repeaters and port buffers, mapper group        232                          0
Hold buffers on mapper paths / all              30 / 897, 2.37%              0 / 1,430, 3.68%
Setup slack func, SS / TT / FF (sign-off)       +8.4 / +157.9 / +236.5 ps    +33.2 / +213.5 / +278.6 ps
Hold slack func, SS / TT / FF (sign-off)        +35.8 / +21.3 / +13.8 ps     +17.5 / -2.1 / -13.7 ps
Electrical check (sign-off)                     13 of 13                     12 of 13 (FAIL)
==============================================  ===========================  ===========================

The left column is the layout of the Results section. Without the mapper buffers the worst setup
path moved to ``u_param.rank[3]`` into ``u_param.result_field[106]``. The other groups moved with the
repair's path, as noted above, and the hold buffers on functional paths rose from 456 to 1,013.
Equivalence, the routing check, the project's own checks and the scan shift were not run on this
layout, because it was not kept.

Not checked
-----------

The lane and output partitions were not rebuilt. No whole sign-off run was made. The chain lengths
that the scan-shift check expects come from the place stitch's log line. The restitch cuts the same
lengths, so a restitch that cut other lengths would show up as a failing shift, not as a wrong
expectation.

Row strip east of the output partition
--------------------------------------

A second trial kept the port buffers and gave them rows beside their pins. The partitions moved 4.32 um
west together (ten steps of the placement grid, the narrowest strip that holds rows beside the
macro halo), the die outline and every channel stayed as they were, and the top's west strip lost the
same width. All 91 mapper port buffers then stood within 0.56 um of their pins' height, and sign-off's
structure, placement, electrical, slack, routing, clocks, equiv, rtl and crossings checks passed on
that layout. The project's own flat timing failed::

    FAIL: flat fast func hold WNS -3.7 ps      (m_axis_tready into u_output/u_port.m_axis_tvalid)

=================================================  ===========================  ===========================
Top level                                          Restitched (run 17)          East strip of 4.32 um
=================================================  ===========================  ===========================
Placed cells                                       19,697                       21,500
Repeaters and port buffers, mapper group           232                          91
Hold buffers on mapper paths / all                 30 / 897, 2.37%              349 / 2,002, 5.05%
Setup func SS / TT / FF (sign-off)                 +8.4 / +157.9 / +236.5 ps    +6.2 / +161.7 / +240.1 ps
Flat setup slow / hold fast (own check)            +7.9 / +13.7 ps              +2.8 / -3.7 ps (FAIL)
Flat clock insertion / skew, slow (own check)      543.1 / 58.2 ps              594.8 / 80.7 ps
=================================================  ===========================  ===========================

The mapper outputs have a minimum budget of 0 from the mean clock arrival, so the short path needed
about four hold buffers a port in place of the detour's repeaters. The shift also changed the top's
global placement and clock tree, which raised the flat insertion to within 0.2 ps of the limit. The
trial was reverted, and the detour stays as the cause of the mapper group's cells and of the top's
worst setup path. The trial also showed that the outline check compared partition edges in floating
point, so that two abutting lanes read as overlapping; it now rounds them to the database grid.
