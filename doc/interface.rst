=========
Interface
=========

``ratematch_top`` has four interfaces: the ingest stream from the channel
encoder, the mapper stream to the modulation mapper, the APB configuration
port on its own clock, and the clock, reset and test pins. Inside it, four
``ratematch_lane`` partitions and one ``ratematch_output`` partition are joined
by registered buses with credits. This document gives everything that you see
at these ports and registers. The algorithms, the descriptor fields, the credit
depths, the reset lengths and the timing budgets are in the specification.

Top ports
=========

Every top port is registered in the level that drives or receives it, with no
logic between that register and the pin. There are two exceptions.
``m_axis_tready`` drives the port stage's load enable directly, and
``s_axis_tvalid`` and ``s_axis_tlast`` also reach the next value of the
``s_axis_tready`` register, which falls right after a beat with
``s_axis_tlast`` while ``CONTROL`` bit 0 is 0.

.. list-table:: Ports of ``ratematch_top``
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, synchronous
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - APB reset, active low, synchronous
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - Descriptor or data beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - Beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Beat accepted at this edge if ``s_axis_tvalid`` is high. Driven from a
       register.
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last data beat of a block. Ignored on descriptor beats.
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - 1 on a descriptor beat
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - Scrambled bits of one word, from bit 0 up
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - Word valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - Mapper takes the word at this edge if ``m_axis_tvalid`` is high
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - Last word of a block
   * - ``m_axis_tkeep``
     - out
     - 8
     - ``clk``
     - Bytes touched by valid bits
   * - ``m_axis_tuser``
     - out
     - 16
     - ``clk``
     - Valid-bit count, lane, tag and first-word flag (see `Mapper words`_)
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - Select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - Access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 1 write, 0 read
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid in the cycle with ``apb_pready`` high, 0 otherwise
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Access completes in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Error, valid in the cycle with ``apb_pready`` high, 0 otherwise
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - Interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - both
     - High throughout scan test, low in functional operation
   * - ``scan_in``
     - in
     - 21
     - both
     - Scan chain inputs (see `Scan chains`_)
   * - ``scan_out``
     - out
     - 21
     - both
     - Scan chain outputs, tied low until the chains are stitched

Everything in this document assumes ``scan_en`` = 0 and ``test_mode`` = 0
outside scan test.

Ingest stream
=============

The ingest port follows the AMBA 4 AXI4-Stream Protocol Specification,
section 2.2 (handshake process). A beat transfers at a rising edge of ``clk``
at which ``s_axis_tvalid`` and ``s_axis_tready`` are both high. The encoder
must hold ``s_axis_tvalid`` and the beat until then. ``s_axis_tready`` comes
from a register and never depends on ``s_axis_tvalid`` in the same cycle.

Each block is a descriptor and then its data beats. The descriptor's beats
and fields, the data bit order, the expected beat counts, the range checks and
the handling of short and long blocks are given in the specification, section
Descriptor.

``s_axis_tready`` stays high from the first to the last data beat of an
accepted NR block when no turbo block was accepted before it since the last
core reset and no short block ahead of it is still being completed. It is low
in these cases:

.. list-table:: When ``s_axis_tready`` is low
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Behaviour
   * - Core reset
     - See `Resets at the ports`_
   * - ``CONTROL`` bit 0 = 0
     - Low between blocks, from the cycle after the beat with
       ``s_axis_tlast``, also when that beat comes early. A block whose first
       descriptor beat was taken completes first, with its data at the usual
       rate, and a block whose first beat was not waits until the bit is set
       again.
   * - No lane has a free write set, or two steered blocks are still waiting
       for their headers to be sent
     - Low from the cycle after the second descriptor beat of an accepted
       block until the block can be steered (see `Where requests meet`_)
   * - Turbo block
     - Low on the cycles in which the lane's gearbox cannot take a word,
       because turbo data moves at the turbo ingest rate of the
       specification (section Throughput)
   * - NR block behind a turbo block
     - Low on a bounded number of cycles early in the block's data, as
       given below
   * - Blocks behind a short NR block
     - The top completes the short block with zero beats, one a cycle, and
       the data of the blocks behind it wait for them. Low on at most as many
       cycles as the short block lacks beats.

NR blocks behind a turbo block
------------------------------

The top sends blocks to the lanes one at a time, in the order of their
descriptors. A block's header waits for an ingest credit from its lane, and
its data waits in the skid buffer behind the data of the blocks ahead of it. A
lane holds back credits while its gearbox still has turbo beats to take. An NR
block's data can therefore be held by a turbo block in three ways:

* The turbo block is the previous block of the NR block's own lane. The NR
  block's header enters that lane only after the last turbo beat has left the
  lane's gearbox.
* The turbo block is just ahead of the NR block and goes to another lane. The
  NR block's header waits until the last turbo beats have left the skid
  buffer, which they do at the turbo ingest rate.
* One or more NR blocks lie between the turbo block and the NR block, and the
  first of them is held in one of the two ways above. The NR block's data
  waits behind theirs in the skid buffer.

Only the first way needs the NR block to go to the lane that took the turbo
block. R below is that of the last turbo block
accepted before the NR block, or of the previous block of its own lane if
that is a turbo block whose row gives the larger bound.

.. list-table:: ``s_axis_tready`` low inside the data of an NR block behind a turbo block
   :header-rows: 1
   :widths: 30 30 40

   * - Turbo block of R rows
     - Low cycles, at most
     - Last low cycle, at most this many cycles after the first data beat
   * - R >= 9 (K >= 256)
     - 15
     - 22
   * - R < 9
     - 15 + 8 R
     - 22 + 8 R

Both bounds hold while ``CONTROL`` bit 0 is set and the turbo block has its
expected length. A short turbo block is completed with zero beats at the turbo
ingest rate, and the NR blocks behind it also wait for them.

The bound for R >= 9 follows from the design, first for an NR block that
directly follows the turbo block into the same lane. The skid buffer takes at
most 3 beats of turbo data, and the lane holds back one ingest credit for each
of the first 6 turbo beats that it passes to the gearbox, so fewer than 12
beats of a block fit in both before the lane holds back 6 of its 8 credits. A
block of 9 rows or more has at least 13 beats, so at most 5 of them (3 in the
skid buffer and 2 in the lane) are still queued when the encoder's last turbo
beat is accepted. That beat is accepted 4 cycles after the gearbox pop that
made room for it, at the earliest, and the first NR data beat 4 cycles later,
because the skid buffer's turbo limit still applies in the next cycle and the
descriptor takes two beats. The gearbox takes one group of the tile's rows in
each stream a cycle (12 bits), so the fifth queued beat leaves it at most 27
cycles after that pop. The header's pop then ends the credit hold, the lane
returns a credit in every cycle, and the NR data move into the lane one beat a
cycle from 2 cycles after the last turbo pop. ``s_axis_tready`` rises again 4
cycles after that pop, and until then the skid buffer holds 8 NR beats.

.. list-table:: Terms of the bound for R >= 9
   :header-rows: 1
   :widths: 38 12 50

   * - Term
     - Value
     - Source
   * - Q, turbo beats queued at the last turbo beat
     - 5
     - Skid buffer limit in turbo data (3, ``SHALLOW`` of ``rm_top_skid``),
       plus the lane's 8 ingest entries less its 6 held credits
       (``rm_lane_ingest``)
   * - G, cycles from the pop before the last turbo beat to the last turbo pop
     - 27
     - (76 + (Q - 1) x 64 - 12) / 12, rounded up. 76 bits are in the
       gearbox after a pop, and the next pop needs 12 bits or fewer left
       (``rm_lane_gearbox``, which takes one tile group a cycle).
   * - A, cycles from that pop to the first NR data beat
     - 8
     - 4 to the last turbo beat, then 4 to the first NR data beat
   * - B, cycles from the last turbo pop to ``s_axis_tready`` high
     - 4
     - 2 for the credit to reach the top's send (``rm_top_steer``), 2 for
       the skid buffer's count and its registered ready to follow the send
   * - S, NR beats that the skid buffer holds
     - 8
     - Depth of the skid buffer

``s_axis_tready`` is therefore low on at most G + B - A - S = 15 cycles of the
NR data, and the last of them comes at most G + B - 1 - A = 22 cycles after the
first data beat.

The other two ways give no more. An NR block just behind a turbo block of
another lane waits only until the last turbo beat has been sent out of the
skid buffer, which happens before that beat's gearbox pop, so
``s_axis_tready`` rises at most B cycles after the last turbo pop and A is
unchanged. Behind NR blocks that are held, count the low cycles over the data
of all NR blocks from the first one on. Until the hold ends, the skid buffer
takes S beats of their data. After it, the steering moves one beat a cycle to
the lanes, except in the one cycle in which it sends each further block's
header. Each further block also brings two descriptor beats, which take two
cycles of the stream without a data beat, so every block boundary frees more
of the skid buffer than it costs. The low cycles over the whole run of NR
blocks are then at most G + B - A - S, and a later block's first data beat
comes later, so its window bound holds as well. At most two steered blocks
wait for their headers to be sent, and a third block waits before its first
data beat (see the table above), so this counts only low cycles inside data.

The packing of short turbo blocks (specification, section Packed short turbo
blocks) happens in the writer, after the tile has drained. It neither stalls
the gearbox or the tile nor changes the tile's bank use, so G is the same for
packed blocks at R = 9 and 10 as for longer ones.

If the turbo path changes, redo G first. It assumes that the tile takes a group
in every cycle, which holds while filling one tile bank takes as long as
draining the other. A tile that drains more slowly near the end of a block,
for example one that compacts its columns or spans both banks, adds its stall
cycles to G. Q changes with the number of held credits and with the skid
buffer's turbo limit, and the 9-row threshold with Q.

Below 9 rows up to the whole turbo block can still be queued when you send its
last beat, because the block is too short for the lane to have held back all
6 credits. The bound then adds the 8 R cycles in which the gearbox takes a whole
block (96 R bits at 12 bits a cycle). This part is not derived cycle by cycle.
The largest figure measured there is 39 low cycles, the last of them 46
cycles into the data, behind a turbo block of R = 8 in the NR block's own
lane.

These figures come from 219 runs of the testbench: its standard runs and its
stall run on seeds 1 to 30 with the cases ``qm_mix``, ``latency``,
``lte_sweep``, ``short``, ``turbo_short_rate``, ``malformed`` and
``nr_sweep``. The stall run of ``malformed`` on seed 9 stopped at a
scoreboard error before its end and is not counted. The runs checked 10,563
NR blocks, 9,083 of them behind a turbo block. Behind a turbo block of
another lane the worst was 30 low cycles (R = 8). Behind queued NR blocks it
was 5, and every such case followed a turbo block of 9 rows or more. The
packed blocks at R = 9 left at most 14 low cycles, within the 15 of longer
blocks.

At other times ``s_axis_tready`` can be low for a few cycles, for example while
a descriptor is checked. Beats of a dropped block and stray beats are taken and
discarded.

Mapper stream
=============

The mapper port follows the same handshake. The port stage holds
``m_axis_tvalid`` and the whole word until the mapper takes it, and the mapper
may change ``m_axis_tready`` in any cycle. Every word transfers exactly once.

Mapper words
------------

A lane emits beats of b bits, with b = 6 when Qm = 6 and b = 8 otherwise. The
packer closes words at these points:

* A block's first word closes after two beats (16 bits, or 12 when b = 6).
* Every later word closes after eight beats (64 bits, or 48 when b = 6).
* The last word closes at the block's last bit.

A block of one or two beats has a single word. A block of E bits has one word
when E <= 2b and otherwise 1 + ceil((E - 2b) / (8b)) words.

.. list-table:: Word format
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Meaning
   * - ``m_axis_tdata[63:0]``
     - The word's valid bits from bit 0 up, in output order f, scrambled.
       Unused high bits are 0.
   * - ``m_axis_tkeep[7:0]``
     - Byte j is set when bit 8j is valid, so the set bytes run from bit 0 up
       and cover every valid bit
   * - ``m_axis_tlast``
     - 1 on the last word of a block
   * - ``m_axis_tuser[6:0]``
     - Number of valid bits in this word, 1 to 64
   * - ``m_axis_tuser[8:7]``
     - Lane, 0 to 3
   * - ``m_axis_tuser[14:9]``
     - The block's tag from its descriptor
   * - ``m_axis_tuser[15]``
     - 1 on the first word of a block

A single-word block has both ``m_axis_tlast`` and ``m_axis_tuser[15]`` set.

.. list-table:: Examples
   :header-rows: 1
   :widths: 12 10 10 34 34

   * - E
     - Qm
     - b
     - Valid bits of each word
     - ``m_axis_tkeep`` of each word
   * - 16
     - 8
     - 8
     - 16
     - 0x03
   * - 40
     - 4
     - 8
     - 16, 24
     - 0x03, 0x07
   * - 66
     - 6
     - 6
     - 12, 48, 6
     - 0x03, 0x3F, 0x01
   * - 72
     - 6
     - 6
     - 12, 48, 12
     - 0x03, 0x3F, 0x03
   * - 132
     - 2
     - 8
     - 16, 64, 52
     - 0x03, 0xFF, 0x7F

Word order
----------

Words of one block arrive in order and never interleave with another block of
the same lane. Words of different lanes interleave in round-robin order of
complete words (see `Where requests meet`_). Blocks of one lane arrive in the
order of their descriptors. Blocks of different lanes can arrive in any order,
so you match each block by its tag and lane.

Configuration registers
=======================

The APB port follows the AMBA APB Protocol Specification, chapter 3
(transfers), with wait states and error responses. ``apb_paddr`` is a byte
address. Every register is 32 bits wide and lives in the ``clk`` domain, so
each access crosses the clock-domain handshake described in the specification,
section APB registers and clock-domain handshake.

The APB side starts an access in its access phase, in the first cycle in which
it is idle and sees ``apb_psel`` and ``apb_penable`` both high.
``apb_pready`` is low until the access completes. Counting the setup phase as
the first cycle, an access while the core runs completes in 4 to 8 ``pclk``
cycles (7 in simulation), whether it ends normally or with
``apb_pslverr`` = 1 for an unmapped address. An access that meets the core in
reset ends with ``apb_pslverr`` = 1 after 3 or 4 cycles. The first access
after ``presetn`` can take up to 2 cycles more (see `Resets at the ports`_).

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 24 22 14 30

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x524D0101
     - Identification and metal revision
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000001
     - Ingest enable
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000000
     - Lanes and ingest busy, descriptor queue full
   * - 0x00C
     - ``DROP_COUNT``
     - RO, any write clears
     - 0x00000000
     - Dropped descriptors
   * - 0x010
     - ``LENGTH_ERROR_COUNT``
     - RO, any write clears
     - 0x00000000
     - Blocks with a wrong data beat count
   * - 0x014
     - ``BLOCK_COUNT``
     - RO, any write clears
     - 0x00000000
     - Blocks emitted
   * - 0x018
     - ``IRQ_STATUS``
     - W1C
     - 0x00000000
     - Interrupt causes
   * - 0x01C
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
     - Interrupt enables
   * - 0x020
     - ``LAST_DROP``
     - RO, any write clears
     - 0x00000000
     - Failed checks of the last dropped descriptor

Unlisted bits read as 0, and writes to them have no effect. The map is that of
the C stepping. The A and B steppings read ``ID`` as 0x524D0100 and ``STATUS``
bit 5 as 0, and are the same in every other bit (specification, section
Steppings and metal revision).

.. list-table:: Fields
   :header-rows: 1
   :widths: 24 10 66

   * - Register
     - Bits
     - Meaning
   * - ``ID``
     - 31:8
     - 0x524D01
   * - ``ID``
     - 7:0
     - Metal revision: 0x01 in the C stepping, 0x00 in the A and B steppings
   * - ``CONTROL``
     - 0
     - Ingest enable (see `Ingest stream`_)
   * - ``STATUS``
     - 3:0
     - Bit i is 1 while lane i holds a block, from steering to its last beat
   * - ``STATUS``
     - 4
     - 1 while the ingest is inside a block, from the first descriptor beat to
       the last data beat of every block, dropped ones included. The bit
       follows the port one ``clk`` cycle late.
   * - ``STATUS``
     - 5
     - 1 while every entry of the descriptor queue holds a descriptor, that is
       while each lane has two accepted blocks whose read parameters the top
       has not yet sent. Read-only. Always 0 in the A and B steppings.
   * - ``DROP_COUNT``
     - 15:0
     - Descriptors dropped by a range check, saturating at 0xFFFF
   * - ``LENGTH_ERROR_COUNT``
     - 15:0
     - Accepted blocks whose data beat count was wrong, saturating at 0xFFFF
   * - ``BLOCK_COUNT``
     - 31:0
     - Blocks whose last beat a lane emitted, wrapping
   * - ``IRQ_STATUS``
     - 0
     - Set when a descriptor is dropped
   * - ``IRQ_STATUS``
     - 1
     - Set when a length error is counted
   * - ``IRQ_ENABLE``
     - 1:0
     - Enable of the matching ``IRQ_STATUS`` bit
   * - ``LAST_DROP``
     - 6:0
     - Bit j is 1 when the last dropped descriptor failed range check j of the
       specification, section Range checks. Each drop replaces the value.

.. list-table:: Access types
   :header-rows: 1
   :widths: 24 76

   * - Access
     - Behaviour
   * - RO
     - Writes complete with ``apb_pslverr`` = 0 and have no effect
   * - RO, any write clears
     - A write of any data sets the whole register to 0
   * - RW
     - Reads return the last value written
   * - W1C
     - A write clears each bit written as 1 and leaves the others
   * - Unmapped
     - Any address not in the map, including one that is not a multiple of 4,
       completes with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0, and has no
       effect

``irq`` is high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` is set in
both. It follows the core's value through two ``pclk`` flops.

``STATUS`` bits 5:0 are sampled in the ``clk`` cycle in which the core side
performs the read, some ``pclk`` cycles before ``apb_pready`` rises, so a read
shows the lanes, the ingest and the descriptor queue as they were then.

The counters and ``IRQ_STATUS`` change at the rising edge of ``clk`` that the
table gives, counted from the edge of the port event. A read shows them as
`Where requests meet`_ gives for a read during an update.

.. list-table:: When the counters change
   :header-rows: 1
   :widths: 26 30 44

   * - Register
     - Port event
     - Change
   * - ``DROP_COUNT``, ``LAST_DROP``, ``IRQ_STATUS`` bit 0
     - The second descriptor beat of a dropped descriptor
     - 3 cycles after it, or later while the top holds two earlier blocks
       whose data it has not started to pass on or discard
   * - ``LENGTH_ERROR_COUNT``, ``IRQ_STATUS`` bit 1
     - The beat with ``s_axis_tlast`` of a short block, or the last expected
       beat of a long block
     - 1 + n + w cycles after it. n is the number of data beats ahead of it
       in the skid buffer (at most 7), and w the number of cycles until then
       in which the top passes no data beat to a lane (while it sends a
       header or a zero beat, or a lane has no ingest credit).
   * - ``BLOCK_COUNT``
     - The transfer of the block's last word on ``m_axis``
     - At least 2 cycles before it, and exactly 2 when the word waits neither
       for the arbiter nor for ``m_axis_tready``

While the lanes take one beat a cycle, as in a stream of NR data, w is 0 and
the length error is counted 1 to 8 cycles after the beat. Inside the data of a
turbo block whose lane holds back its credits, n is at most 2 and the top
passes a beat on only as the gearbox takes a word, so the length error is
counted at most 14 cycles after the beat.

Partition ports
===============

Every partition output is driven from a register, and every partition input is
registered inside the partition before use, except ``m_axis_tready`` as stated
above. Credit and handshake outputs are one-cycle pulses, low during reset. The
credit counts after reset and their depths are in the specification, section
Credits between levels.

``ratematch_lane``
------------------

The lane has one parameter, ``TILE_ROWS``, which takes 4, 8 or 16 and is 4 in
this design (specification, section Sub-block interleaver tile). The top does
not override it.

.. list-table:: Ports of ``ratematch_lane``
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, from the top's reset tree
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - Four scan chains
   * - ``ingest_valid``
     - in
     - 1
     - An ingest word is present
   * - ``ingest_header``
     - in
     - 1
     - The word is a header word
   * - ``ingest_last``
     - in
     - 1
     - The word is the block's last data word
   * - ``ingest_data``
     - in
     - 64
     - Header or data word
   * - ``ingest_credit``
     - out
     - 1
     - One pulse for each ingest entry freed
   * - ``block_valid``
     - in
     - 1
     - Read parameters of the next block in write order are present
   * - ``block_mode``
     - in
     - 2
     - Mode, coded as in the descriptor
   * - ``block_qm``
     - in
     - 4
     - Qm
   * - ``block_e``
     - in
     - 18
     - E
   * - ``block_ncb``
     - in
     - 15
     - Ncb
   * - ``block_tag``
     - in
     - 6
     - Tag
   * - ``block_rows``
     - in
     - 8
     - LTE: R
   * - ``block_pitch_log2``
     - in
     - 4
     - LTE: p, the log2 of the column pitch (R rounded up to a power of two),
       1 to 8
   * - ``block_null_v01``
     - in
     - 7
     - LTE: N_D + F. Positions of y below this are NULL in v(0) and v(1).
   * - ``block_dummy``
     - in
     - 5
     - LTE: N_D
   * - ``block_k0_col``
     - in
     - 7
     - LTE: k0 / R, 0 to 95. Unused in NR.
   * - ``block_start_pos``
     - in
     - 120
     - NR: start position in d of pointer i at bits 15i + 14 to 15i, i < Qm
   * - ``block_filler_start``
     - in
     - 15
     - NR: K - F - 2 Zc
   * - ``block_filler_end``
     - in
     - 15
     - NR: K - 2 Zc
   * - ``block_credit``
     - out
     - 1
     - Pulse when the lane takes a block's parameters to start it
   * - ``block_done``
     - out
     - 1
     - Pulse when the lane has emitted a block's last beat and freed its set
   * - ``emit_valid``
     - out
     - 1
     - A beat is present
   * - ``emit_data``
     - out
     - 8
     - Beat bits, bit 0 first in output order f, before scrambling
   * - ``emit_bits``
     - out
     - 4
     - Valid bits in the beat, 1 to 8
   * - ``emit_first``, ``emit_last``
     - out
     - 1 each
     - First and last beat of a block
   * - ``emit_tag``
     - out
     - 6
     - The block's tag
   * - ``emit_credit``
     - in
     - 1
     - One pulse for each beat freed in ``u_output``

``emit_bits`` and ``emit_tag`` change only in a cycle with ``emit_valid`` = 1,
and hold their values between beats and after reset, so that the emit bus does
not toggle across the top while the lane is idle. ``emit_data`` can change
while ``emit_valid`` is low, because a beat can be assembled over several
cycles.

``block_done`` comes at most 5 cycles after the block's last beat, and the
lane sends it in the next cycle. The top learns that a set is free only from
``block_done``, and its registered ``s_axis_tready`` must rise within 6 cycles
of that beat when no lane had a free set (section Where requests meet).

Each block reaches a lane as one header word and then its data words, the last
with ``ingest_last`` = 1. The top pads or truncates the data to exactly the
expected count. The lane writes its blocks into its two buffer sets alternately,
starting with set 0 after reset.

.. list-table:: Header word (``ingest_header`` = 1)
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 1:0
     - Mode
   * - 9:2
     - R (LTE)
   * - 13:10
     - p, the log2 of the column pitch (LTE)
   * - 18:14
     - N_D (LTE)
   * - 25:19
     - N_D + F (LTE)
   * - 40:26
     - Ncb
   * - 63:41
     - 0

Read parameters arrive in block order, at most one block ahead, and only after
``u_output`` has reported the block's Gold state ready. The lane starts reading
a block when all of its data is written, its parameters are present, and the
previous block's last beat is out or about to go out. A lane holds at most two
blocks, and the top never sends it a third.

``ratematch_output``
--------------------

The four emit buses arrive side by side, lane i at slice i.

.. list-table:: Ports of ``ratematch_output``
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - As for the lane
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - Two scan chains
   * - ``emit_valid``
     - in
     - 4
     - Bit i from lane i
   * - ``emit_data``
     - in
     - 32
     - Bits 8i + 7 to 8i from lane i
   * - ``emit_bits``
     - in
     - 16
     - Bits 4i + 3 to 4i from lane i
   * - ``emit_first``, ``emit_last``
     - in
     - 4 each
     - Bit i from lane i
   * - ``emit_tag``
     - in
     - 24
     - Bits 6i + 5 to 6i from lane i
   * - ``emit_credit``
     - out
     - 4
     - Pulse on bit i for each beat freed in lane i's input buffer
   * - ``block_valid``
     - in
     - 1
     - Scrambling parameters of a block are present
   * - ``block_lane``
     - in
     - 2
     - Lane of the block
   * - ``block_cinit``
     - in
     - 31
     - c_init
   * - ``block_offset``
     - in
     - 24
     - The block's running offset in its transport block
   * - ``block_beat6``
     - in
     - 1
     - 1 when the block's beats are 6 bits (Qm = 6)
   * - ``block_credit``
     - out
     - 4
     - Pulse on bit i when lane i's next-block slot is freed, at that lane's
       first beat of a block
   * - ``block_ready``
     - out
     - 4
     - Pulse on bit i when lane i's next-block Gold state is ready
   * - ``m_axis_*``
     - 
     - 
     - As at the top. The top connects them to its pins with wire only.

The top sends a lane's scrambling parameters when that lane's slot is free, in
block order for that lane.

Scan chains
-----------

Chains never mix clocks. The top connects its 21 scan ports as follows.

.. list-table:: Scan chains at the top
   :header-rows: 1
   :widths: 30 20 50

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Registers
   * - 4i + 3 to 4i
     - 4
     - ``u_lane0`` to ``u_lane3`` (i = 0 to 3), ``clk``
   * - 17:16
     - 2
     - ``u_output``, ``clk``
   * - 19:18
     - 2
     - Top, ``clk``
   * - 20
     - 1
     - Top, ``pclk``

Where requests meet
===================

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - APB read of a register that the core updates in the same cycle
     - The read returns the value of the ``clk`` cycle in which the core side
       performs it. Whether that is before or after the update is free. A
       32-bit value is always read whole from one cycle.
   * - APB write of 1 to an ``IRQ_STATUS`` bit in the cycle in which the core
       sets it
     - The bit stays set
   * - APB write to a counter in the cycle in which the core increments it
     - The counter becomes 1
   * - APB write to ``LAST_DROP`` in the cycle of a drop
     - ``LAST_DROP`` holds the new drop's failed checks
   * - APB access while the core is in reset
     - Completes with ``apb_pslverr`` = 1, ``apb_prdata`` = 0 and no effect
       (see `Resets at the ports`_ for the edges of the reset)
   * - Two lanes complete a word in the same cycle
     - The arbiter takes one word a cycle, searching from the lane after the
       last one served (lane 0 first after reset). The other word waits.
   * - A block arrives when no lane has a free write set
     - The two descriptor beats are taken and checked. From the next cycle
       ``s_axis_tready`` is low until a lane emits the last beat of one of its
       blocks, and it rises at most 6 cycles after that. The block is then
       steered as usual (specification, section Data flow). Because the freed
       block's last words can still be inside ``u_output``, the order of the
       rise and of that block's last word on ``m_axis`` is free. A dropped
       descriptor never waits.
   * - Two start reads of one block on one macro
     - Contention. The macro serves one read a cycle, and each waiting read
       adds one cycle to the block's latency, within the specification's
       limit (section Latency).
   * - Two blocks need the parameter unit or the jump-ahead engine
     - Each unit serves one block at a time, in descriptor order
   * - ``CONTROL`` bit 0 cleared in the ``clk`` cycle in which the core side
       performs the write, against the beat with ``s_axis_tlast``
     - The ready is low from the cycle after that beat when the core's bit
       read 0 in the beat's cycle. When the bit reads 0 only from the next
       cycle, the ready can stay high for one more cycle, and a first
       descriptor beat taken then starts a block that completes.
   * - A block with more data beats than its descriptor gives, and its words
       on ``m_axis``
     - The beats after the expected count, up to ``tlast``, are discarded, and
       the block is read as soon as its expected beats are written. Its words
       can therefore leave on ``m_axis`` before the surplus beats are
       accepted. The order is free.

Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset. A transfer
that completes before a port's logic enters reset belongs to the traffic that
the reset discards. The minimum reset lengths are in the specification,
section Resets. Cycle counts below start at edge 0, the first edge of the named
clock that samples the reset's change. A port that is low from at most N
cycles after the change is low after edge N, so it takes or offers nothing at
edge N + 1 or later.

.. list-table:: Ports during and after ``rst_n``
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - While ``rst_n`` is low
     - After ``rst_n`` rises
   * - ``s_axis_tready``
     - Low from at most 3 ``clk`` cycles after ``rst_n`` falls
     - Rises at most 8 ``clk`` cycles after ``rst_n`` rises, and never before
       every partition is out of reset. The first beat is then taken normally
       and must be a descriptor.
   * - ``m_axis_tvalid``
     - Low from at most 5 ``clk`` cycles after ``rst_n`` falls
     - Low until new traffic arrives. No word of the traffic before the reset
       appears.
   * - APB
     - The APB side sees the core in reset at most 4 ``pclk`` cycles after
       ``rst_n`` falls. From then on every access completes with
       ``apb_pslverr`` = 1. An access that is outstanding when ``rst_n`` falls
       completes either normally or with ``apb_pslverr`` = 1.
     - The APB side sees the reset end at most 4 ``pclk`` cycles after
       ``rst_n`` rises, and the first access after that completes normally.
       An access that starts earlier completes either normally or with
       ``apb_pslverr`` = 1 and no effect.
   * - ``irq``
     - Falls once the cleared ``IRQ_STATUS`` passes the two ``pclk`` flops
     - Follows the core

.. list-table:: Ports during and after ``presetn``
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - While ``presetn`` is low
     - After ``presetn`` rises
   * - APB
     - ``apb_pready`` is low from at most 3 ``pclk`` cycles after
       ``presetn`` falls. No access is taken. A write cut off by the reset may
       or may not take effect.
     - The APB side takes no access for 2 ``pclk`` cycles while its reset
       tree releases. An access that starts in the first cycle after
       ``presetn`` rises waits and then completes normally.
   * - ``irq``
     - Low from at most 3 ``pclk`` cycles after ``presetn`` falls
     - Reflects the core again within 4 ``pclk`` cycles
   * - ``s_axis``, ``m_axis``
     - Unaffected
     - Unaffected
