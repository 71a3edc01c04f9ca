=========================================
Release 1.4: outlines, layout and sign-off
=========================================

Release 1.4 keeps the RTL, the benches and the limits of release 1.3 and fits every outline to what the
level holds (``runs/18-release-1-4-outlines.rst``). The top is 442.8 x 218.16 um, 96,601 um\ :sup:`2`
against 108,386, which is 10.9% less, at an aspect of 2.03. This record gives the one ``make signoff`` of
the release, its verdicts and the figures of both releases side by side.

Release run
-----------

One ``make signoff RECORD=--record`` ran from a clean clone of commit ``eb81444`` with an empty build
folder, from 18:35 to 20:29 (113 minutes on 15 cores; a second build of the same commit with the ECO
and its checks shared the machine for the first 30 minutes). It rebuilt every level to GDS and the B
stepping, ran the sign-off command on the six configurations and the own checks of both steppings, and
wrote ``runs/signoff.csv``. ``make signoff`` ended with status 0. The hand-off views of both steppings
were then rebuilt from the same build folder (``make handoff``).

=====================  ========  =========================================================================
Configuration          Verdict   Open items
=====================  ========  =========================================================================
ratematch_lane         PASS
ratematch_output       PASS
ratematch_top          OPEN      ``ir`` (a ``tool:`` row)
ratematch_lane_b       PASS
ratematch_output_b     PASS
ratematch_top_b        OPEN      ``ir`` (a ``tool:`` row)
=====================  ========  =========================================================================

::

    SIGNOFF PASS ratematch_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ratematch_output: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ratematch_lane_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ratematch_output_b: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ratematch_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN ratematch_top_b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The top's ``ir`` check still puts each lane's whole current on one column of nodes at the lane's centre::

    fail drop/VDD: 4.6504 % (at most 2), 32.6 mV at u_lane1 (122.904, 165.168)
    fail drop/VSS: 4.848 % (at most 2), 33.9 mV at u_lane3 (308.232, 165.552)

The project's own check, which spreads each partition's power over its M6 straps, passes::

    PASS ir distributed VDD: worst drop 7.2 mV, 1.03% of 0.7 V (net power 364.0 mW); worst pin ir_u_lane1_1 at (53.811, 213.768) um, 7.2 mV; limit 2.0%
    PASS ir distributed VSS: worst drop 9.6 mV, 1.38% of 0.7 V (net power 364.0 mW); worst pin ir_u_lane3_10 at (377.325, 214.152) um, 9.6 mV; limit 2.0%

Every own check passed in both steppings: flat timing 20 of 20, clock trees 96 of 96, cell mix 6 of 6,
outline 6 of 6, the ECO comparison, the drop checks, both scan shift runs (33 of 33 each), the reset check
(22 of 22) and the three rate runs.

Release 1.3 beside release 1.4
------------------------------

A stepping, from the release runs of commits ``9c3d098`` and ``eb81444``: the sign-off command's figures
(power at its typical corner with the bench's workload, slack with extraction and derates) and the own
checks of the same run. Row utilization is the flow's, cells over the rows outside macros and partitions.

=======================================  =======================  =======================
Figure                                   Release 1.3              Release 1.4
=======================================  =======================  =======================
**Lane**
Die (um), aspect                         172.368 x 108.0, 1.60    185.328 x 100.98, 1.84
Die area                                 18,616 um2               18,714 um2
Core utilization, start / routed         51.9% / 60.0%            51.6% / 61.4%
Row utilization, routed                  57.2%                    58.9%
Placed cells                             57,808                   60,720
Cell area                                8,658 um2                8,966 um2
Wire length                              441,375 um               450,626 um
Power                                    84.35 mW                 85.04 mW
Setup / hold                             +44.7 / +13.1 ps         +37.3 / +5.3 ps
Clock insertion / skew in the lane       not read                 241.0 / 31.8 ps
Worst data slew                          112.0 ps, ``_55015_/A``  93.1 ps, ``_69441_/C``
Hold buffers, share of cell area         2.23%                    3.11%
Static drop, sign-off                    0.75%                    0.58%
**Output partition**
Die (um), aspect                         41.04 x 81.54, 0.50      21.168 x 160.38, 0.13
Die area                                 3,346 um2                3,395 um2
Core utilization, start / routed         57.8% / 65.6%            58.0% / 67.4%
Placed cells                             11,385                   11,684
Cell area                                2,087 um2                2,122 um2
Wire length                              57,101 um                63,614 um
Power                                    3.16 mW                  3.32 mW
Setup / hold                             +118.0 / +12.4 ps        +111.0 / +13.3 ps
Worst data slew                          79.5 ps                  76.0 ps
Hold buffers, share of cell area         2.46%                    2.40%
Static drop, sign-off                    0.20%                    0.24%
**Top**
Die (um), aspect                         465.696 x 232.74, 2.00   442.8 x 218.16, 2.03
Die area                                 108,386 um2              96,601 um2
Row utilization, routed                  13.2%                    33.8%
Placed cells of its own                  19,553                   20,614
Cell area of its own                     3,203 um2                3,270 um2
Wire length of its own                   260,422 um               264,341 um
Power, whole subsystem                   344.38 mW                347.15 mW
Setup / hold                             +33.9 / +15.3 ps         +16.5 / +13.3 ps
Flat setup / hold (own check)            +9.2 / +13.1 ps          +23.6 / +12.8 ps
Flat insertion / skew (own check)        490.2 to 539.0 / 48.8    490.0 to 550.1 / 60.2
Worst data slew                          114.7 ps, u_lane1/       114.1 ps,
                                         test_mode                max_length11208/A
Hold buffers, share of cell area         3.21%                    3.82%
Static drop, sign-off (tool)             5.74% / 5.16%            4.65% / 4.85%
Static drop, own check                   0.85% / 0.81%            1.03% / 1.38%
=======================================  =======================  =======================

The B stepping is the scripted ECO on these A layouts. It added or moved 0.01% of the lane's instances,
0.19% of the output partition's and 0.01% of the top's (0.02%, 0.78% and 0.03% touched with the resized
and re-Vt'd cells), against 3%.

=======================================  =================  =================  =================
B stepping                               Lane               Output             Top
=======================================  =================  =================  =================
Setup / hold (10 ps hold uncertainty)    +37.4 / +7.3 ps    +111.1 / +8.3 ps   +17.9 / +8.6 ps
Worst data slew (90 ps)                  84.7 ps            76.0 ps            51.8 ps against
                                                                               55.0 ps at
                                                                               u_output/emit_data[15]
Flat setup / hold (own check)                                                  +25.0 / +8.3 ps
Flat insertion / skew                                                          553.1 / 60.0 ps
=======================================  =================  =================  =================

What got worse, and why
-----------------------

* **Lane setup and hold, cells, area, power, hold buffers.** The lane is 13 um wider, so the macro row's
  read buses run farther to the selector, and its worst path, macro 4's read into the selector's emit
  register, fell to +21.5 ps. The lane now keeps 40 ps of setup in hand in its repair
  (``runs/18-release-1-4-outlines.rst``), which raised its LVT share from 33.7% to 39.1% and added
  2,900 cells. Faster cells take hold slack, and the lane's worst hold is now +5.3 ps, on its scan input
  ``scan_in[3]`` into a cache register; hold repair added the buffers that raise their share from 2.23% to
  3.11%. The lane's power rises 0.8% with the added cells and wire.
* **Output partition wire, cells and power.** The tall outline spreads the four lanes' slices along
  160 um, so its wire grows 11%. Its setup stays over 100 ps.
* **Top setup.** The worst path is the mapper input ``m_axis_tready`` into ``u_output``, as in release
  1.3, now at +16.5 ps. Its reference, the top's mean clock arrival, lies at 527 ps, and ``u_output``'s
  clock pin at 316 ps. Two hold buffers (58 ps) that pad the input's hold stand in front of the port
  buffer. The ready's window is set by the specification's budget (500 ps in, 0 ps minimum) and by the
  unregistered ready inside ``u_output`` (interface, section Mapper stream). A flat query of the same
  layouts, which judges it against every register's own arrival, reads +23.6 ps setup and +17.0 ps hold
  on it.
* **Flat setup +23.6 ps, against release 1.1's +26.6 ps.** The release asked for +26.6 ps or a reason
  from the paths. The worst flat path is the same ready input, into ``u_output``'s packers through eight
  cells. Its setup and hold share about 40 ps, and the hold side needs its share for the B stepping's
  10 ps uncertainty (B flat hold +8.3 ps). Release 1.3's worst flat path, the mapper outputs' detour round
  ``u_output``, is gone: those outputs now run about 9 um to their buffers and pins.
* **Flat skew 60.2 ps and the latest arrival 550.1 ps.** The top's own tree spans the west strip and the
  central channel, which is 26 um longer. Both stay within 100 ps and 595 ps.
* **Top hold buffers 3.82% and cell area.** Hold repair added 1,440 buffers of 124.8 um2, against 1,146
  of 102.8 um2. No single cause was traced.
* **Own drop check 1.03% / 1.38%.** The narrower die has 20 VDD and 21 VSS straps on M9 against 22 each,
  for 364 mW, and the worst drop lies at the north lanes' far corners. It stays within the top's 2%.

Worst data slew of the top
--------------------------

The top's worst data slew, 114.1 ps at ``max_length11208/A``, is on net ``net9403``, driven by
``load_slew9548`` (``BUFx2_ASAP7_75t_R``) at (170.6, 104.8) um in the channel to one load 48 um east.
The router took 59 um for it, 42.5 um of it on M6 over ``u_lane0``'s logic and the rest in hops on M7,
because the channel's own horizontal tracks were taken. The repair had sized the driver for the net's
estimated length at global route. This is the same kind of net as release 1.3's worst (114.7 ps on
``u_lane1/test_mode``): a channel net that the router moves over a lane. The B stepping's ECO buffers the
nets over 90 ps, which brings the top's worst to 51.8 ps against a 55.0 ps pin limit. The A slew was not
repaired further at its cause, since it stays within the 120 ps limit.

Hand-off
--------

``make handoff`` rebuilt the views of both steppings from the release run's build folder, 27 files a
stepping, listed in ``build/handoff/a/MANIFEST`` and ``build/handoff/b/MANIFEST``.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of commit ``b324f37``, which holds this release's design and all but
its last notes, with an empty ``HOME``, in 871 s (``test: finished in 871 s with status 0``).

Not checked
-----------

The top was not analysed with the SoC's bump positions. The pictures in ``runs/pictures`` were drawn from
a second build of commit ``eb81444``, whose reports match the release run's line for line.
