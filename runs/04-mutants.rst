Mutant draws at the top
=======================

The top's mutant check (``signoff run signoff/ratematch_top.toml --only mutants``) first caught 25 of 30
mutants in the draw over all modules, against 26 needed. Lanes 2 and 3 took turbo blocks only when lanes
0 and 1 were full, so mutants in their tile, planner, stream and turbo run logic survived.

The sweep and stall runs now hold ``m_axis_tready`` low at the start until eight blocks are queued,
which places blocks 0 to 7 in lanes 0, 0, 1, 1, 2, 2, 3, 3. The sweep cases gained blocks aimed at the
survivors (an NR buffer of at most one word, v0-only turbo buffers, a last interlaced column one position
wide), and every run now checks that NR blocks and turbo blocks of 11 rows or more emit one beat a cycle.

==========  ==================  ==================
Draw        All modules         Control logic
==========  ==================  ==================
Before      25 of 30 (83.3%)    14 of 20 (70%)
Seed 1      28 of 30 (93.3%)    16 of 20 (80%)
Seed 2      26 of 30 (86.7%)    15 of 20 (75%)
==========  ==================  ==================

Survivors of the first draw that no test catches:

- ``rm_lane_sel_stream.sv`` line 109, ``has_tail`` wrong in lane 3's first cache. It delays the first beat
  of a turbo block that starts in the interlaced region behind fully NULL v0 columns (R of 3 or less with
  large filler) by about 5 cycles, with identical data, within the latency bound.
- ``rm_top_param.sv`` line 352, the modulo step count forced to include 4. The divider then takes up to
  four extra steps that give the same remainder; the parameter unit's worst case rises from 73 to 77
  cycles against its 128-cycle bound, and no output changes.
- Control survivors 91 and 97 are equivalent by reasoning (a column's word index never reaches 127; the
  parameter register holds ``k0_col`` until it is used), but the proof did not finish. 103 and 110 move an
  SRAM address only while its enable is low.

The second draw leaves survivors 2, 18, 25 and 26 (all) and 98, 101, 106, 107 and 108 (control), mostly
in lanes 2 and 3. At least 18 (NR at Qm 8 in lane 3 reading words above bit 8192) and 101 (NR
``same_a``/``same_b`` changing between blocks in lane 2) look catchable and have no test yet. The lane's
own draw, which mutates the lane module alone, still catches 21 of 30 and stands in the pending list.
