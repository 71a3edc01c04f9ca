First synthesis and the tile height
===================================

The first synthesis of every level at full size, with scan-ready flip-flops, clock gates on enables of
16 bits or more, registers kept as written and the slow-corner Liberty of the regular and low threshold
flavours. The partitions were synthesized alone and the top with both partitions as black boxes.

Cells by level
--------------

========================  ==========  ===========  ===========  ======================================
Level                     Planned     Cells        Registers    Run
========================  ==========  ===========  ===========  ======================================
``ratematch_lane``        24,000      34,918       9,297        ``make lane-synth``, tile height 8
``ratematch_output``      18,000      8,978        3,343        ``make output-synth``
``ratematch_top`` (own)   11,000      10,524       4,421        ``make top-synth``
========================  ==========  ===========  ===========  ======================================

The lane was then synthesized at each allowed tile height, from the same sources (the commit that added
the lane selector), with ``RTL_PARAMETERS=TILE_ROWS=N``:

==========  ===========  ===========  ============
Tile rows   Cells        Registers    Area (um2)
==========  ===========  ===========  ============
4           33,906       8,518        7,494
8           34,918       9,297        7,767
16          37,558       10,856       8,356
==========  ===========  ===========  ============

Decision
--------

The tile height was set to 4, the value nearest the planned 24,000 cells. The plan expected the tile to
move the lane's size most. It does not: the selector holds about 6,200 of the lane's flip-flops, 3,072 of
them in the pointer caches (eight caches of two banks by three 64-bit words), and the tile only about
1,500 at eight rows. The lane is about 41% over its planned size at any allowed height, so the lane
outline and the die grow (see the placement record). Four tile rows halve the turbo ingest rate to 12
bits a cycle, which the specification's turbo ingest bound now reflects.

The output partition is about half its planned size, because the jump-ahead engine reduces x^n modulo
each polynomial and evaluates the result on the start state instead of applying one constant matrix per
exponent bit (about 1,170 cells against about 5,400 XOR2).

Synthesis estimated that 1.0 ns is met at every level with 1 to 9 ps to spare, before placement.
