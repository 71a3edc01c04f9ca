==================================
Packed short turbo blocks
==================================

Release 1.1 left turbo blocks below 11 rows (K up to 312) slower than one beat a cycle and over the
15-cycle latency. Their cause is the selector's column path: its planner crosses at most one column a
cycle and its walk steps one column a cycle, empty columns included, while a column of two to ten rows
holds a few non-null bits. This record covers the widened run that judges the fix, the choice between the
two changes that the rate study modelled, the change as built, its review and its figures. The layout of
the changed RTL is in ``runs/14-new-outline-closure.rst`` and its sign-off in the release record.

The run that judges it
----------------------

``make rate-short-turbo`` was widened before the RTL (commit ``96e6a00``): 652 blocks, every K from 40 to
312 at every rv, each in the four corners of no filler or the largest, full buffer or the smallest, with
Qm 2, 4 and 6 rotated over the rv and two blocks a K drawn between the corners. Every block is held to the
packer's 3-cycle wait and to 15 + c cycles from its first read to its first word, with no exemption, and
the run also checks the time from a block's last data beat to its first read. On release 1.1's RTL it
failed as the specification expected::

    block_rate: 652 blocks checked, 479 more than 3 cycles over their beats less two, worst 528
    block_rate: 652 blocks timed from the first read, 87 over their limit, worst 104 cycles

Choice
------

===========================================  ==============================  ==============================
Change, as the rate study modelled it         Beats a cycle in the model      Cost and timing
===========================================  ==============================  ==============================
Window of 64 positions at a pitch of R        1.00 / 0.88                     tile writes that straddle
                                                                              words, and a null count over
                                                                              64 positions in the
                                                                              recurrence
Packing of short blocks                       1.00 / 1.00                     new writer and reader; the
                                                                              recurrence is untouched
===========================================  ==============================  ==============================

Packing was built. It is the only one of the two that reaches one beat a cycle in every modelled block,
and it puts nothing on the selector's position recurrence, which the window would have lengthened by a
null count over 64 positions. The packed reader's own recurrence is one add and two conditional
subtractions of L'.

As built
--------

The change departs from the study's sketch in two places, both found while building it. The lane runs at
``TILE_ROWS`` = 4, so a column of five rows or more reaches the writer in two or three tile pieces, never
whole. The writer therefore places each piece from running counts of the nulls before it, and stores v(0)
on macros 0 and 1 and the interlaced part on macros 2 and 3, word j of a part on macro j mod 2. Every
macro takes at most one write a cycle, so there is no write queue and packing adds no cycle to the drain.
The writer also never learns k0, so the reader computes k0' when it takes the block, from k0 and the nulls
of the earlier columns. The top's header word carries N_D + F and Ncb, which the writer needs while the
tile drains (commit ``3ea6ef0``; the specification's sections Packed short turbo blocks and Packed blocks).

Review
------

A reviewer who had no part in the change worked the cases of the release through it: short blocks behind
long turbo and NR blocks in both sets, every order of modes, resets in six phases of a packed block, K = 40
at every filler, Qm and rv with Ncb from 64 to 192, every K from 40 to 312, and the recurrence's timing. No
data error was found in about 9,000 blocks. The six findings, RV5-1 to RV5-6, are in
``doc/design_review.rst`` with their fixes and covering runs. RV3-4 and RV4-3 name dead terms of the
planner's recurrence. The change does not touch the planner, so they stay as they were.

Figures
-------

========================================  ==========================  ==========================
``make rate-short-turbo``, 652 blocks     Release 1.1 (``96e6a00``)   Packed (``3ea6ef0``)
========================================  ==========================  ==========================
Blocks more than 3 cycles over            479                         0
Lowest beats a cycle                      0.02                        1.00
Blocks over 15 + c from the first read    87                          0
Worst first read to first word            104 cycles                  8 (packed), 9 (R = 11)
Last data beat to first read, LTE         not checked                 99 cycles (bound 112)
========================================  ==========================  ==========================

============================================  ==================  ==================
Lane synthesis, slow corner                   Release 1.1         Packed
============================================  ==================  ==================
Cells                                         38,361              43,342
Registers                                     9,081               9,703
Slack at the layout estimate                  +7.2 ps             +2.8 ps
============================================  ==================  ==================

The worst synthesized paths are the release 1.1 ones (the bank's row count into the column walk, and the
planner's queue), not the packed reader's. The top grows from 10,524 to 10,682 cells for the wider header.
``make rate-short-prefix`` and ``make rate-prefix-mid`` pass unchanged, and NR and long turbo blocks
keep their cycle-by-cycle timing in the latency, sweep, workload and stall runs.

Open
----

Packing costs about 5,000 cells, against the study's estimate of 3,000. A change between a packed block
and a block of the column path leaves a few idle cycles on the lane, because the two readers take turns to
keep the beats in block order; a run of packed blocks, or of other blocks, has none.
