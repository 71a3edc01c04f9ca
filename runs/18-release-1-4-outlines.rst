===================================
Release 1.4: outlines fitted to use
===================================

Release 1.3's top was 465.696 x 232.74 um, because its width had been set to twice its height, and about
a fifth of it held nothing. Release 1.4 keeps the RTL and derives each outline from what the level holds
(specification, section Outlines after synthesis). This record gives the layout runs from the first plan
to the layouts of the release. Every run used ``THREADS=8``, the partitions with the pins placed from the
plan (``NEW_PINS=1``), and the figures are the flow's own unless marked as sign-off's.

First plan
----------

Commit ``9caad02`` sized the top's west strip from all 2,283 um\ :sup:`2` of the top's synthesized cells
at 50%, spread over its height (23.3 um), made the output partition 21.168 x 160.38 um (aspect 0.125,
58.0%) with a 6.5 um strip for the mapper port's buffers east of it, and gave the lanes an aspect of 1.85
(185.328 x 100.98 um, 51.6%), so that the top came to 438.048 x 218.7 um (95,801 um\ :sup:`2`, 2.00).

Both partitions closed on their new outlines (lane +21.5 / +14.5 ps, output +63.7 / +14.0 ps). The top
failed at global route::

    setup_wns_ps -167.8
    route_overflow 484
       slack cells  start                                end
      -167.8    34  u_descriptor.s1_e_pair_sum[0]$_DFF_P_/QN  u_queue.write_slot[2]$_DFFE_PP_/D

The strip's rows within 50 um of the channel, where the ingest, descriptor and queue logic gathers, were
60 to 68% full at the placer's padding, while its north and south ends stood nearly empty. Placement
moved the rest east: 1,322 flops of the queue and the parameter unit went into the channel before
``u_output``, from y 20 to 200 um, 300 um from the queue's other half. The tree of the top's own
registers then spanned both clusters, and the tap balance raised every partition to it::

    trunk: round 3, registers clocked at u_output 589 u_lane3 593 u_lane2 569 u_lane1 589 u_lane0 589 own 586 ps

A reviewer who wrote none of the plan found the same from the plan and this build (``doc/design_review.rst``,
RV7-1 to RV7-7).

Strip from placed cells, east keep-outs
---------------------------------------

The strip is now sized from the 1,408 um\ :sup:`2` that release 1.3 placed in its west strip, within the
100 um band about the channel, at 54% (the placement density of 0.62 less the one-site padding): 28.1 um.
Placement blockages keep cells out of the east column except beside ``u_output``'s west pins and the
mapper pins, and the height now follows the lanes as the partition grid places them, which removes one
row pair. The top is 442.8 x 218.16 um (96,601 um\ :sup:`2`, 2.03).

The first run stopped in detailed placement (``DPL-0033``): 1,862 taps and end caps stood under the new
blockages, because the tap step cuts rows only around blocks. The floorplan now cuts the rows under each
keep-out. The next run placed the queue in one piece, no flop east of x = 350 um, and the own tree came to
367 to 386 ps with every tap at 530 to 544 ps. Setup at global route was still -242.9 ps:

    [INFO RSZ-9930] The repair is taken back (WNS 19.765, TNS 0.0, area +0.1%): it cost hold slack.

The repair had met setup and was undone, because ``m_axis_tready`` into ``u_output`` missed hold by
9.2 ps and could not be padded without breaking its setup. In the tall output partition the ready reaches
the four packers' word-valid registers, now spread along 160 um, through eight cells, and the pin's
setup arc had risen from 150 to 193 ps. The output partition now keeps 60 ps of setup in hand
(``SETUP_MARGIN`` in ``flow/ratematch_output.mk``), and its arc is 134 to 147 ps. The top's later stages
had not run again on the output's new timing view, since their stamps did not list the partitions' views.
They now do.

With these, global route ended at +3.5 ps of setup and +12.9 ps of hold, with 1,361 tracks of overflow,
all within the quarter of each layer that the router keeps in hand and none on an edge beyond its tracks.
Release 1.3's top had 349 at the same point and routed clean.

Lane setup
----------

The routed top passed the sign-off command's slack, electrical, clock, routing and drop checks
(``--only``, top setup +26.6 ps, hold +12.3 ps), and flat timing met with +21.5 ps. That worst flat path
lay inside every lane, from macro 4's read data into the selector's emit register::

    268.0  507.8 v u_buffer.g_macro[4].u_sram.u_macro/rdata_out[30] (fakeregfile_128x64)
    198.4  706.2 v _69309_/Y (AO32x1_ASAP7_75t_L)
    ...
    219.5 1219.5   clock network delay (propagated)

The macro is clocked 48 ps after the capturing register, and its read data crosses the wider lane to
nine loads (62 fF). The lane now keeps 40 ps of setup in hand in place of 20, which gives +32.2 ps at a
cost of 98 um\ :sup:`2` of cells (LVT share 32.6% to 39.1%) and of 5.3 ps of the lane's hold (+9.2 ps).

=========================================  ================  ================  ================
Figure (flow, routed unless noted)         First plan        Strip, keep-outs, Lane margin
                                                             output margin     40 ps
=========================================  ================  ================  ================
Top die (um)                               438.048 x 218.7   442.8 x 218.16    442.8 x 218.16
Top setup / hold                           -167.8 / +15.4    +14.6 / +13.9     +14.0 / +13.8
                                           (global route)
Global route overflow, top (tracks)        484               1,361             1,370
Own registers at the clock stage           519 to 541 ps     367 to 386 ps     430 to 447 ps
Taps after balance                         589 to 593 ps     530 to 544 ps     520 to 526 ps
Lane setup / hold                          +21.5 / +14.5     +21.5 / +14.5     +32.2 / +9.2
Output setup / hold                        +63.7 / +14.0     +102.5 / +14.0    +102.5 / +14.0
=========================================  ================  ================  ================

The layouts of the last column, with pins frozen from them at commit ``eb81444``, are those of the
release run (``runs/19-release-1-4-signoff.rst``), and its clock-stage figures are read from that run's
build, whose reports match this layout's line for line.
