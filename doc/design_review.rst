=============
Design review
=============

The architecture plan was reviewed before any design work by reviewers who had
no part in it and worked from the requirements and the plan alone. Each
finding below comes with a case that fails, and each is fixed in the
specification. Findings DR-1 to DR-9 are from the review of the first plan,
and R2-1 to R2-3 from the review of the revised plan. Rows C-1 to C-4 record
changes to the architecture that the first synthesis and simulations brought
after those reviews, and C-5 and C-6 misses that later simulation searches
found. The changes of the selector that close C-5 were reviewed in the same
way, by a reviewer who worked cases through them from the requirements, the
specification and the change alone. Findings RV3-1 to RV3-5 are from that
review, and RV4-1 to RV4-4 from a second review, of the fourth cache word and
the arbiter's order, by another reviewer. Findings RV5-1 to RV5-6 are from a
review of the packed mode of short turbo blocks by a third reviewer, who had no
part in it. Findings RV6-1 to RV6-10 are from a review of the lane partition's
own testbench (``tb/lane/``) by a fourth reviewer, who wrote none of it and
backed most findings with a deliberately broken lane that the bench passed.
Findings RV7-1 to RV7-7 are from a review of release 1.4's outlines and
floorplan by a fifth reviewer, who wrote none of the plan and worked its cases
on the plan's first layout to global route. Findings RV8-1 to RV8-4 are from a
review of the spare plan and the C stepping's metal-only change by a reviewer
who wrote neither, who ran the change's scripts on the top of the first build
with two BUFx4 in every spare group. Findings RV9-1 to RV9-7 are from a review
of the register-file clock gates of release 1.6 by a reviewer who had no part
in them, who read the plan beside the requirements and the specification
before the RTL was written, and worked its cases with the Liberty files and
release 1.5's reports. Findings RV10-1 to RV10-8 are from a review of the
1.1 GHz speed grade of release 1.7 (its specification text, the constraints,
the fast configurations and the output partition's timing of the mapper's
ready) by a reviewer who had no part in them, who recomputed the budgets at
both periods and read the run records of the measurement and the closure.
Release 1.7 changed no RTL. Findings RV11-1 to RV11-3 are from a review of
release 1.8's ingest mend, which adds a second exception to the rule of
registered ports, by a reviewer who had no part in it, who worked cases through
the skid buffer and the parser cycle by cycle. Findings RV12-1 and RV12-2 are
from a review of release 1.8's column-path mend by another reviewer, who had
no part in it, who worked cases through the planner and a model of its column
queue and ran them on the testbench. Findings RV13-1 and RV13-2 are from a
review of release 1.9's column-queue mend by a reviewer who had no part in it,
who worked cases through the column walk and the queue and ran them on the
testbench. No independent review has
covered C-1 to C-4 and C-6.

The status column gives the result of the named runs of the testbench on the
committed RTL, with the limits of the specification, or "to be run" where a
run has not been made.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 7 29 29 21 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - high
     - NR, Qm = 8, idle lane. The eight start words came back one a cycle over
       one shared read bus, and the count left out a top pin register, so the
       first word reached the mapper in cycle 20 to 21 (19 at Qm = 6, 17 at
       Qm = 4) against 14. E = 16,384 at rv = 2 put all eight start words in
       one macro.
     - Every macro has its own read bus, and every cache selects among the
       eight, so the read set serves four reads a cycle. The skewed
       word-to-macro map spreads strides of 1, 2 and 4 words. ``u_output``'s
       port stage drives the mapper pins. A start-read conflict on one macro
       is contention and adds one cycle.
     - ``+test=latency``, every block that meets an idle lane and port, Qm =
       2, 4, 6 and 8 in both modes, including E = 16,384 at rv = 2 and a
       forced macro conflict
     - pass. The first word comes 9 + c cycles after the lane's first read
       in both modes at every Qm (limit 15 + c), worst 15 in the NR stride
       case with c = 6
   * - DR-2
     - high
     - The mapper drops ``m_axis_tready`` for one cycle with words back to
       back. Ready passed two registers before the skid buffer, so two or
       three words in flight were overwritten. The ingest side had the same
       two-stage ready, and LTE throttles it on most cycles.
     - The mapper port has no separate top pin register. A ready that crosses
       a level boundary through registers is replaced by credits, and each
       receiving buffer covers the round trip.
     - ``+test=stalls``, with AXI4-Stream hold assertions on both ports and a
       bit-exact scoreboard
     - pass, both stalls runs
   * - DR-3
     - high
     - LTE K = 6144 (R = 193) at rv 0 and 2. With a two-word cache, 59 to 106
       beats a block needed three to six words, for 6.9 to 7.65 bits a
       cycle.
     - v(0), v(1) and v(2) each use their own cache of three words: the
       current word, the next, and the next column's first word, prefetched
       when a column starts.
     - ``+test=sweep +case=lte_sweep``, beats against E/8 for K = 6144 at rv 0
       to 3, and no short beat inside a block
     - pass. K = 6144 at rv 0 to 3 takes E/b beats, and no beat inside a
       block is short
   * - DR-4
     - high
     - LTE K = 40 (R = 2). One column a word put 132 bits in 96 words, about
       1.4 bits a read, and every K up to 248 stayed below 8 bits a cycle.
     - Columns are stored at a pitch of R rounded up to a power of two, so
       short blocks pack several columns into a word and addresses stay
       shifts. The rate up to R = 10 stays below one beat a cycle, which
       the specification records as a measured limitation (C-4).
     - ``+test=sweep +case=lte_sweep``, beats against E/b for K = 40, 104 and
       248
     - pass, every word exact and no short beat inside a block. The rate
       is below one beat a cycle, as C-4 records
   * - DR-5
     - high
     - 64QAM. The lane emits 6-bit beats, but the generator stepped 8 bits a
       cycle, so beat n was scrambled with c(8n) to c(8n + 5) instead of
       c(6n) to c(6n + 5).
     - The generator steps by the block's beat width, 6 or 8, also when Qm
       changes between consecutive blocks of one lane.
     - ``+test=qm +case=qm_mix``, 64QAM in both modes and a lane whose blocks
       alternate between Qm = 6 and 8
     - pass
   * - DR-6
     - high
     - The last word of a block. Qm = 2 with E = 132 leaves 4 bits, and in
       64QAM E = 66 and E = 72 gave the same ``m_axis_tkeep``, so the mapper
       lost or added symbols.
     - ``m_axis_tuser`` carries the valid-bit count of every word, the lane
       and the tag, and ``m_axis_tkeep`` marks the bytes touched.
     - ``+test=sweep`` (both cases) and ``+test=qm +case=qm_mix``, exact E bits
       and valid-bit counts for every Qm with E not a multiple of the word
     - pass, both sweeps and ``qm``
   * - DR-7
     - medium
     - A synchronous reset behind a clock gate enabled by "lane busy" or "beat
       valid". The gate closed at the first reset edge, so a packer's count
       stayed unknown from power-up, or an old word survived a mid-traffic
       ``rst_n`` and went out with its old tag.
     - The clock-gate wrapper ORs the local reset into the enable, and the
       minimum reset length counts the gate's latch cycle.
     - Four-state reset simulation (no control output unknown after reset)
       and ``+test=reset_core`` (no word of the old traffic after reset)
     - ``reset_core`` passes, and the four-state reset check (``make
       reset-xcheck``) passes 22 of 22 in the release run
   * - DR-8
     - medium
     - ``TILE_ROWS`` = 12 puts rows 60 to 71 of a column across two words of
       one macro, two masked writes in one cycle. The ingest bounds on the
       sustained output were not stated, and the throughput figure could hide
       them.
     - ``TILE_ROWS`` takes 4, 8 or 16. The specification states both ingest
       bounds and defines the figures, and the workload stays within the
       bounds.
     - The synthesis record at the chosen ``TILE_ROWS``, and
       ``+test=workload`` (``output_gbps``, ``ldpc_ingest_gbps``, and a turbo
       phase below the bound against the predicted rate)
     - synthesis at 4, 8 and 16 rows done, 4 chosen. ``workload`` passes
       with ``output_gbps`` 32.0 and ``ldpc_ingest_gbps`` 64.0. The turbo
       phase below the bound is to be run
   * - DR-9
     - medium
     - ``u_output`` at 36 x 84 um. The jump-ahead matrices need about 5,400
       XOR2, and 18,000 cells came to 64% to 67% utilization against 58%.
     - The outline is widened to about 42 x 84 um, and the die stays at 2:1.
       The engine as built is far smaller (C-2).
     - The first synthesis and floorplan of ``ratematch_output``, with its
       utilization against 58%
     - synthesis done, with the basis changed as C-2 records. Starting
       utilization 57.8% against 58% (own outline check, release run)
   * - R2-1
     - high
     - ``m_axis_tready`` registered at the pin. The port stage sees ready one
       cycle late, so with ready held high a word is taken twice, and with
       ready low for one cycle a word is withdrawn before it is taken. No
       buffer or credit behind the port helps, because the mapper uses ready
       and valid.
     - ``m_axis_tready`` drives the port stage's load enable directly, timed
       against the mapper's input delay. The outputs stay registered.
     - ``+test=stalls`` (every word exactly once under single-cycle drops and
       bursts), and the ``m_axis_tready`` path in the timing sign-off of
       ``ratematch_output`` and ``ratematch_top``
     - ``stalls`` passes. In the release run the top's worst setup path is
       ``m_axis_tready`` into ``u_output`` at +8.4 ps (B: +5.1 ps), and
       ``ratematch_output`` gives SIGNOFF PASS
   * - R2-2
     - high
     - NR, Qm = 2, Ncb = 19,202, k0 = 0, F = 0, E = 38,006. Pointer 1 starts at
       19,003 and after 49 beats needs bit 19,199 (word 299), bits 19,200 and
       19,201 (word 300) and bit 0 (word 0), three words against a cache of
       two.
     - NR caches also hold three words, prefetched in selection order across
       the wrap and the filler range.
     - ``+test=sweep +case=nr_sweep``, with Ncb mod 64 of 1 and 2 and this
       case
     - pass
   * - R2-3
     - high
     - One NR block at Qm = 8 with every other lane idle. With k0 = 0 and
       E = 1,536 the pointers are 3 words apart, and four start words fall
       in macro 3, which moves ``m_axis_tvalid`` from cycle 14 to 16. About
       45% of blocks with randomly spread starts have four or more on one
       macro.
     - A block's first word closes after two beats, with its valid-bit count
       in ``m_axis_tuser``. That saves six cycles, which covers eight start
       reads on one macro.
     - ``+test=latency`` with Qm = 8 blocks whose start words meet on one
       macro, and ``+test=qm +case=qm_mix``
     - pass. In ``latency`` the block with E = 1,536 has c = 3, and its first
       word comes 12 cycles after its first read against 18
   * - C-1
     - medium
     - The first synthesis of the complete lane gave about 34,000 cells at
       four tile rows, and more at eight and sixteen, against the planned
       24,000. The selector dominates the lane with about 6,200 flops, 3,072
       of them cache data, so no tile height brings the lane near its plan,
       and the planned 128 x 80 um lane at 52% cannot hold it.
     - ``TILE_ROWS`` is 4, the nearest. The lane outline grows to about
       157 x 99 um and the die to about 429 x 214 um, still 2:1. The channel
       and clock-route figures of the specification rest on the planned die
       and are not yet derived again.
     - The synthesis record, and the floorplan check of utilization, channel
       widths and aspect ratio
     - pass in the release 1.1 run (commit ``46bf67b``). Flat setup
       +26.6 ps and hold +9.3 ps (B: +26.6 and +4.3), flat insertion 493.5
       to 552.7 ps over all 44,075 core clock pins, far lanes included, and
       skew 59.2 ps. Channels 11.88 and 11.66 um. The lane's starting
       utilization is 55.9% inside the frozen outline, a listed miss
   * - C-2
     - low
     - The jump-ahead engine computes x\ :sup:`n` mod p for each register and
       evaluates it on the start state by Horner's rule. It takes about 1,170
       cells in place of about 5,400 XOR2 of constant matrices, so the output
       partition came to about 9,800 cells against 18,000, and the area on
       which DR-9 widened its outline no longer holds.
     - The outline of ``u_output`` is sized from its measured area. The
       engine takes 25 cycles a block, within the 128 cycles of the setup
       time.
     - Every testbench run compares the scrambled words bit for bit, and the
       floorplan check reports the utilization of ``ratematch_output``
     - bit-exact in all twelve runs. Starting utilization 57.8% against
       58%, and the output partition gives SIGNOFF PASS at both steppings
   * - C-3
     - medium
     - LTE K = 6144 at four tile rows. A turbo block takes
       32 ceil(R/4) cycles to write, and its set is complete 84 to 96 cycles
       after its last data word, so the first word came 96 cycles after the
       last data beat against the observable limit of 63, although the
       15-cycle rule from the first read holds.
     - The latency run measures each block from its lane's first macro read
       to its first word, and fails above 15 + c, with the start-read
       conflicts c of each block in the bench vectors.
     - ``+test=latency +case=latency``
     - pass. 9 cycles from the first read in LTE at K = 6144, which reads
       88 cycles after its last data beat
   * - C-4
     - medium
     - Short turbo blocks, R up to 10 (K up to 312). The planner crosses one
       column a cycle and the column walk steps one column a cycle, empty
       columns included, so the lane emits 0.26 beats a cycle at K = 40 with
       no filler and 0.10 with F = 39, against the one beat a cycle that the
       requirements ask of every block.
     - None in this release. A cycle model of the beat path
       (``scripts/turbo_rate_model.py``) showed that a second crossing a
       cycle reaches only 0.44 at R = 2, and that compacting a short block
       into macro 3 reaches one beat a cycle at about 3,000 cells and a new
       read mode. The specification states the miss.
     - ``make rate-short-turbo`` (latency run on case ``turbo_short_rate``)
     - fails, listed in ``signoff/pending``
   * - C-5
     - medium
     - NR blocks with a run of 1 to 5 bits before the filler and Ncb = K or
       K + 8, at Qm 2 and 4 (E = 800, rv 0, Zc = 2 to 8, both base graphs).
       83 of 168 blocks took more than 3 cycles over their beats less two,
       worst 168 (BG1, Zc = 3, F = 59, Ncb = 66, Qm 2, 266 cycles for 100
       beats). Beats fell back to one symbol a cycle where a pointer would
       reach a third run, and passes of two or three words were read again
       at every wrap. With Ncb above 192 bits, 38 of 464 blocks still missed
       because the word after the filler came two beats late.
     - A pass of up to three words (four in caches 0 to 3) stays resident
       in the cache, and a beat may take the short run before the filler
       whole. Caches 0 to 3 hold four words, and the read arbiter serves
       empty queues first, then caches that hold one word.
     - ``make rate-short-prefix``, ``make rate-prefix-mid``, and
       ``+test=latency +case=latency``, which ends with the same blocks
     - pass. 0 of 189 and 0 of 471 blocks over the limit, worst 2 cycles
   * - C-6
     - medium
     - The slowest short turbo blocks emit their first two beats over many
       cycles, so their first word misses the 15 cycles from the first read:
       19 cycles at K = 40, 43 at K = 40 with F = 39, 46 at K = 40, F = 32,
       Ncb = 64.
     - None in this release, with C-4. The specification states the miss
       under Latency.
     - ``make rate-short-turbo``
     - fails, listed in ``signoff/pending``
   * - RV3-1
     - high
     - NR, Qm 8, a resident pass whose words share macro 0 with the start
       words (BG1, Zc = 40, F = 797, Ncb = 888, rv 3, E = 576). The eight
       pointers' one-time fetch of the pass queued on macro 0 in index order,
       and the first word came 21 cycles after the first read against 20.
     - The read arbiter serves empty queues first, then caches that hold one
       word, then the lowest index.
     - ``make rate-prefix-mid`` and ``+test=latency +case=latency`` with this
       block and two more of its kind
     - pass. 19 cycles against 20, the worst NR latency in the bench
       (14 + c)
   * - RV3-2
     - medium
     - The specification said that resident pointers never meet on a read
       port and that every short-prefix block runs at one beat a cycle. BG1,
       Zc = 24, F = 478, Ncb = 535, rv 3, Qm 8 took 9 cycles over.
     - The arbiter of RV3-1, and the text now names the port contention of
       the one-time fetch.
     - ``make rate-prefix-mid`` with this block
     - pass. 2 cycles over, within the limit of 3
   * - RV3-3
     - medium
     - The rule that keeps a non-resident beat within the cache (a last word
       of at least two bits) was covered by no test: without it the lane hung
       on BG1, Zc = 4, F = 79, Ncb = 257, rv 1, Qm 2, E = 198, and every
       committed run passed.
     - The block and two more that end a pass of four words or more with a
       word of one bit join the cases. The rate runs also fail on an RTL
       assertion, which the bench's verdict line did not count.
     - ``make rate-prefix-mid`` and ``+test=latency +case=latency``
     - pass
   * - RV3-4
     - low
     - ``twice_ok`` is true for every accepted descriptor (the run after the
       filler holds at least 2 Zc >= 4 bits), and ``offset_b <= 61`` is never
       false, yet both sit on the recurrence's worst path.
     - None. Tying ``twice_ok`` gave 7 ps of synthesis slack against 6, within
       the spread of equivalent rewrites, so the RTL keeps the terms as
       written.
     - Lane synthesis
     - open, low
   * - RV3-5
     - low
     - The pending row of the short-prefix misses gave one cause for all of
       them, which held only at Qm 2 and 4.
     - The misses are closed and the row is gone.
     - ``make rate-prefix-mid``
     - pass
   * - RV4-1
     - high
     - NR, Qm 8, passes whose pointers ask one macro for the same words: BG1
       with Zc = 20, F = 398, Ncb = 449 (6 cycles over at rv 1, 4 to 6 at
       every rv), BG1 with Zc = 11, F = 219, Ncb = 321 (5 over), BG2 with
       Zc = 18, F = 143, Ncb = 384 (4 over), after the fourth cache word. The
       specification and the pending list said the short-prefix rate was
       closed.
     - The read arbiter grants every cache that asks the chosen macro for the
       chosen word in the same cycle, since each cache captures the shared
       bus by its own tag.
     - ``make rate-prefix-mid`` with these blocks at every rv, and the case
       ``latency`` with one rv of each
     - pass. 0 of 484 blocks over, worst 1
   * - RV4-2
     - medium
     - BG1, Zc = 20, F = 396, Ncb = 511, rv 2, Qm 8, E = 1,368 (a resident pass
       of three words on macro 0) took 20 cycles to its first word against
       its limit of 20, not the 14 + c that the specification gave.
     - The shared reads of RV4-1. The specification now gives 10 + c.
     - ``+test=latency +case=latency`` with this block
     - pass. Every block of the latency run comes at least 5 cycles inside its
       limit
   * - RV4-3
     - low
     - For every accepted descriptor the run after the filler starts at a
       multiple of 4 no higher than 60 in its word, so ``offset_b <= 61``
       always holds, ``middle_fits`` equals ``!lte``, the planner's
       one-symbol fallback never acts in NR, and the fifth-entry guard of the
       four-word caches is never reached. A probe assertion on the fallback
       fired 0 times on every NR case, and 37 times with the old rule.
     - None. The terms stay as a guard for descriptors outside the checked
       ranges, and mutants on them cannot be caught by a legal input.
     - The probe, run on the review's cases
     - open, low
   * - RV4-4
     - low
     - The change lengthens the one-cycle loop from a cache's queue head
       through readiness to ``go`` and the emit credit, which became the
       lane's worst estimated path at synthesis (+7.4 ps), about 180 ps of it
       in the credit adder.
     - None before layout. The routed lane is judged by the sign-off slack.
     - Lane synthesis and the sign-off slack check
     - see the release record
   * - RV5-1
     - high
     - The packed mode's first bench added a thirteenth run, and the sign-off
       command's design check allows twelve, so the bench at every level
       failed before any run.
     - The packed blocks go into the cases of the twelve runs.
     - ``make bench``
     - closed. The bench keeps 12 runs and passes at every level
   * - RV5-2
     - medium
     - The bench's own rate check and ``scripts/block_rate.py`` still exempted
       turbo blocks below 11 rows, so a packed block slower than one beat a
       cycle would pass every run. With the exemption removed, the change
       passed 22 of 22 blocks and release 1.1's RTL failed 17 of 22.
     - The exemption is removed in both.
     - ``make rate-short-turbo`` and the rate check of every bench run
     - closed. ``make rate-short-turbo`` passes with no exemption: 652 blocks at 1.00 beats a cycle
   * - RV5-3
     - medium
     - No bench run aimed at packed blocks. Two hand mutants survived every
       run: one never wrote the interlaced head bits, the other dropped the
       last column from the packer's room count. Both were caught by blocks of
       K = 40 at F = 38 and 39, and by every K from 40 to 312.
     - Packed blocks join the latency case and ``lte_sweep``: K = 40 at the
       largest fillers at every Qm and rv, Ncb cut inside the last interlaced
       column, nulls of rows 1 and 2 ahead of k0, and packed blocks behind NR
       and long turbo blocks in every lane and both sets.
     - ``+test=latency``, ``+test=sweep`` on ``lte_sweep``, and the mutant
       draws
     - closed. The top's draw catches 26 of 30, including the three packed-mode mutants that had survived
   * - RV5-4
     - medium
     - ``tests/formal/lane_mutants.py`` stopped on the writer's proof, which
       did not read the new packer or the writer's new ports.
     - The proof reads the packer and the new ports.
     - ``python3 tests/formal/lane_mutants.py``
     - closed. PROOFS PASS, and each proof still fails on its bad input
   * - RV5-5
     - low
     - The reference model's header word kept 19 bits, while the RTL sends
       N_D + F and Ncb (LTE K = 40, Ncb = 192: ``0x0000000300a50408`` against
       the model's ``0x50408``), and the interface did not say that NR blocks
       carry Ncb.
     - The model's word and the interface follow the RTL.
     - The model's tests
     - closed. The model's tests pass
   * - RV5-6
     - medium
     - Not from this change. With random stalls, an NR block of base graph 2,
       Zc = 384, in lane 3 saw ``s_axis_tready`` low for 22 cycles, against the
       15 that the interface promised, while the steering still sent the NR
       block before it, queued behind a short turbo block in lane 2. Release
       1.1's RTL fails the same way (27 cycles).
     - The interface states the wait behind a block queued for another lane,
       with its bound.
     - ``tb/rm_tb_ingest_hold.sv`` in every run
     - closed. The bench checks every NR block against the stated bound
   * - RV6-1
     - high
     - No bench vector had E of 65,536 or more (the largest was 38,006), though
       E is 18 bits wide, and no NR pointer 7 started above bit 3,723. A lane
       that kept only 16 bits of E passed the lane bench, and no subsystem run
       has such a block either.
     - A lane case ``nr_wide``: full NR buffers (base graph 1, Zc = 352 and 384,
       rv 2 and 3, Qm 6 and 8) in both buffer sets, E = 196,616 at Qm 8 and
       65,538 at Qm 6. A model test requires every bit of E and of each
       pointer's start field that a legal block can set to be set in some
       lane vector. The subsystem bench's stall run on seed 7 takes the same
       case in place of ``nr_sweep``, which its sweep run still runs.
     - ``+test=stalls +case=nr_wide +seed=7`` of both benches, fault
       ``lane_e_16bit``
     - closed. The fault fails the lane bench's ``nr_wide`` run. With the
       case, the top's draw stays at 26 of 30 and the output partition's at
       27 of 30
   * - RV6-2
     - high
     - The bound from a block's last data word to the lane's first read
       (specification, section Ingest to first read) was never checked on its
       own. A lane that read 8 cycles late passed every run.
     - The latency run checks 8 cycles (NR) and 108 (LTE) from the last data
       word to the first read, and every run fails a first read at or before
       the last data word.
     - ``+test=latency`` of the lane bench, fault ``lane_set_complete_late8``
     - closed. 7 and 75 cycles. The NR figure leaves one cycle. The top's
       latency run reads 9 cycles at the top, which would leave 5 to the lane
       if the top took all 4 of its cycles, so the top's path seems to take
       fewer. Its share was not measured
   * - RV6-3
     - medium
     - ``block_done`` could come any number of cycles after the block's last
       beat. A lane 6 cycles late passed.
     - ``block_done`` within 5 cycles of the last beat, derived from the
       interface's 6-cycle rule for ``s_axis_tready`` (section Where requests
       meet) and the registered ready, and now stated in the interface
       (section Partition ports, ``ratematch_lane``).
     - Every run of the lane bench, fault ``lane_block_done_late6``
     - closed. The fault fails all 12 runs
   * - RV6-4
     - medium
     - A change between a packed block and a block of another kind is exempt
       from the missing-beat check. A lane that idled 40 cycles there passed.
     - The specification (section Packed blocks) now gives these idle
       cycles, 2 where a packed block follows a block of the planner and 1
       the other way round. The lane bench, which is locked, still lists the
       exemption as not checked.
     - none
     - open. The bench does not check the figure
   * - RV6-5
     - medium
     - The read parameter fields and ``ingest_data`` kept their values after a
       transfer, so a lane that took them a cycle late passed.
     - Random values, drawn from the seed, on every ``block_`` field without
       ``block_valid`` and on the ingest fields without ``ingest_valid``, in
       every run but the workload run, which holds them as the top does
       because it gives the lane's power.
     - Every run of the lane bench but the workload run, fault
       ``lane_params_late_capture``
     - closed. The fault fails
   * - RV6-6
     - low
     - Read parameter fields that the block's mode does not use were always 0.
     - ``block_k0_col``, which the interface marks unused in NR, is random in
       NR blocks. The interface says nothing of the other unused fields, so
       they stay 0 and the bench lists them as not checked.
     - Every run of the lane bench
     - partly closed
   * - RV6-7
     - low
     - The unknown-value checks cannot fire, because the bench runs on a
       two-state simulator in sign-off.
     - The bench's documentation says so. No four-state run of the lane bench
       is made.
     - none
     - open
   * - RV6-8
     - low
     - The bench never offered a transfer during reset or in the 2 cycles after
       it, so a lane that took one there passed.
     - The reset runs offer random ingest words, read parameters and
       ``emit_credit`` pulses in every cycle of each reset and the 2 release
       cycles, and hold the output model for 40 cycles after it so that an
       extra credit shows as a seventeenth beat.
     - ``+test=reset`` runs of the lane bench, fault
       ``lane_emit_credit_in_reset``
     - closed. The fault fails both reset runs
   * - RV6-9
     - low
     - The interface's rule that a lane writes its two buffer sets in turn,
       from set 0 after reset, was not checked.
     - The bench follows each block's set through the macro model's log.
     - Every run of the lane bench, fault ``lane_set1_after_reset``
     - closed. The fault fails all 12 runs
   * - RV6-10
     - low
     - The lane's design file named the subsystem model, the workload run had
       no bar on NR ingest, and NR ingest behind a turbo block had no check.
     - The design file names the lane model, the workload run fails below 64
       bits a cycle, and NR data behind a turbo block of 9 rows or more must
       find a credit from 12 cycles after the turbo block's last data word,
       derived from the interface (section NR blocks behind a turbo block).
     - Every run of the lane bench, fault ``lane_credit_hold_nr_data``
     - closed. Worst 10 cycles against 11, and the fault fails 5 runs
   * - RV7-1
     - high
     - The west strip was sized from all of the top's synthesized cells at
       50%, spread over its whole height (23.3 um), but the top's logic
       gathers within 50 um of the channel, where the strip's rows filled to
       60 to 68%. Placement split the descriptor queue into two clusters
       300 um apart, and the top's setup at global route was -167.8 ps.
     - The strip holds the 1,408 um\ :sup:`2` that release 1.3 placed in its
       strip, within the 100 um band about the channel, at 54%: 28.1 um. The
       lanes keep their aspect of 1.85, and the top is 442.8 x 218.16 um
       (96,601 um\ :sup:`2`, aspect 2.03).
     - The top's global placement and global route, and the floorplan check
       of the band (``make top-check``)
     - closed. In the release run the band holds 1,305 um\ :sup:`2`, 50.1% of
       its rows, no queue flop stands east of x = 348 um, and the top's setup
       at global route is +8.1 ps
   * - RV7-2
     - high
     - With the queue split, the top's own registers were clocked at 586 ps
       at the clock stage, the tap balance raised every partition to 589 to
       593 ps, and the insertion at global route reached 704 ps, against
       595 ps. The plan quoted release 1.3's flat insertion as if measured on
       the new outlines.
     - The RV7-1 fix keeps the own registers west of the channel's east end.
       The specification gives the flat figures of the outline that they were
       measured on.
     - ``make own-clock-tree`` on the routed layouts
     - closed. In the release run the own tree is 430 to 447 ps at the clock
       stage, the taps are balanced at 520 to 526 ps, and the flat insertion is
       490.0 to 550.1 ps with a skew of 60.2 ps
   * - RV7-3
     - medium
     - The channel's 442 bus nets take 88% of the 500 tracks that global
       routing uses in an 11.772 um channel, not 59% of 748. Global routing
       left 484 tracks of overflow, 1,797 of its congested edges in the
       channel.
     - The specification gives the count with the router's reserve, the
       rails and the top's M6 straps, and states that the lanes' free M6
       carries the rest. The queue stays in one place (RV7-1), so no long
       internal nets run along the channel. No partial blockage was put on
       the channel.
     - The top's global route and detailed route
     - open. Global routing still reports 1,370 tracks of overflow, all
       within the quarter that it keeps in hand and none beyond the tracks
       that exist, and detailed routing ends with no marker
   * - RV7-4
     - medium
     - Nothing kept cells out of the channel before ``u_output``. Placement put
       1,322 flops of the queue and the parameter unit there, up to 338 um from
       the lane pins that they drive.
     - Placement blockages, with the rows under them cut, over the channel
       before ``u_output`` beyond 5 um from its west pins, over the port strip
       beyond 35 um from the channel's middle, and north and south of
       ``u_output``.
     - The floorplan check of keep-outs and rows (``make top-check``)
     - closed. The channel before ``u_output`` holds 11.5 um\ :sup:`2` of cells
       in the release run
   * - RV7-5
     - low
     - CI's floorplan check held the top's cells only over the whole core
       (3.4% against 50%), so it passed the split queue.
     - The check holds the cells in the west strip's band beside the channel
       to the planned utilization plus 15 points, and the keep-outs of RV7-4
       to no cell and no row.
     - ``make top-check``, which fails on a plan that asks for 30%
     - closed
   * - RV7-6
     - low
     - The height added the nominal 12 um channel where the placed lanes stand
       11.772 um apart, which made the die one row pair taller than needed
       (236.5 um\ :sup:`2`).
     - The height is derived from the lanes as the partition grid places
       them.
     - ``make new-outline``
     - closed. 218.16 um in place of 218.7 um
   * - RV7-7
     - low
     - The plan kept release 1.0's clock budget per um, release 1.3's flat
       insertion, an emit route of 150 um, and a stretch for the scan pins
       that read as overlapping the ingest pins.
     - Restated from the new outlines: 0.97 ps a um, emit buses about 240 um,
       scan and test pins from 10 um above the south edge to 32 um below the
       channel's middle.
     - Reading of the specification against the plan and the pin plan
     - closed
   * - RV8-1
     - high
     - The C change on the top of the build with two BUFx4 a group routes its
       33 nets with 3 end-of-line violations on M2 at (114.47, 108.72) um,
       between the flag net ``_03983_`` and ``eco_c_full_45``. Both are pins
       of ``spare_3_3_nor0`` and ``spare_3_3_nor1``, which legalization put
       side by side with no free site (x = 114.156 and 114.480 um, each
       0.324 um wide). Routing up to M6 and a second detailed routing pass
       leave the same 3. Legalization closed the gaps that the group's layout
       leaves, and 59 pairs of members in 13 of the top's 24 groups now abut.
     - Give every spare a free site on each side through detailed placement
       (placement padding on the spare instances), so that a change can use
       two neighbours. On layouts already built, the change takes no two
       abutting members of one group.
     - ``make top-eco-c`` in the release run
     - closed. The top's spares keep a free site on each side
       (``SPARE_PADDING``), and the change's nets route from M1, where M2 up
       left one end-of-line violation between two spares of one group. 0
       router violations
   * - RV8-2
     - high
     - In the same run, ``full_03_n`` (``spare_2_3_nand1``) drives 8.6 fF to
       ``spare_1_3_buf1`` 31 um away with a slew of 142.6 ps at the slow
       corner, and ``full_47_n`` (``spare_3_3_nand1``) drives
       ``spare_2_3_buf1`` with 143.5 ps, against 90 ps. The change takes a
       repeater only if it lies nearer the load than the driver, so the free
       BUFx4 of the driver's own group, 1 um east of the NAND2 with the load
       to the west, is passed over. When no buffer lies within the gate's
       15 um, it takes the nearest buffer ahead, however far, and does not
       stop. The four NOR2 of the two groups beside the queue go to the first
       level, so the last NOR2 is in the next group and each NAND2 output
       crosses one 32 um pitch.
     - Let an x1 gate drive a repeater of its own group in any direction,
       and stop the change when none lies within the gate's reach, before
       routing. The repeater of the NAND2 output then drives the 31 um with
       about 41 ps at the measured 8.6 fF by the BUFx4 table.
     - The final stage's slew measure on the changed nets (limit 90 ps)
     - closed. A repeater may stand on any side of its gate and the change
       stops when none is in reach. The flags are also paired by drive and
       place, since x1 flag flip-flops 17 to 21 um from their spares read
       122 to 125 ps. 61.5 ps in the release run
   * - RV8-3
     - medium
     - The spare check passes a group with an open input. With pin B of
       ``spare_3_3_nand0`` taken off its tie net in the top's final layout,
       it reports 24 whole groups and PASS, because it checks which cells
       are on the tie net and not that every input pin is.
     - Check every input pin of every spare against its group's tie net, and
       add a -bad target that opens one pin.
     - ``make own-spares``, and ``make own-spares-bad``, whose second case
       takes pin B of ``spare_0_0_nand0`` off its tie net
     - closed. The check holds every input pin of every spare to its group's
       tie net, and fails on the open pin
   * - RV8-4
     - low
     - The C stepping's run record describes repeaters as BUFx2 at most
       30 um apart, where the change now takes BUFx4 with a reach of 57 um
       and gates with 15 um. It does not say that the change uses no spare
       flip-flop, which the change's choice of free spares (combinational
       cells only) ensures.
     - Restate the record from the first run on a B top with spares, and
       say that no spare flip-flop is used.
     - Reading of the record against the change's script
     - closed. The record is restated from the release run and says that no
       spare flip-flop is used
   * - RV9-1
     - medium
     - The planned gate (``ICGx5_ASAP7_75t_L``) takes 51 to 55 ps into the
       macro pin at the slow corner, 20 ps more than the buffer that it
       replaces, with an enable setup of 50 ps where the plan said 20. With
       the same feed, macro 5's read clock would come 20 ps later, the lane's
       worst setup path (54.5 ps) would fall to about 34.5 ps, and the worst
       macro-input hold at the fast corner with B's 10 ps to about 0.6 ps.
     - The tree builder sizes the gates to ``ICGx8DC_ASAP7_75t_L`` (33 to
       36 ps, within 2 ps of the buffer) and logs each pin's arrival against
       the registers' median. The specification gives the gate's delay and
       its 80 ps enable setup.
     - Lane layout and sign-off slack of the first release 1.6 build
     - closed. In the release run the lane's setup is +45.8 ps and its hold
       +12.6 ps, and hold into the macro pins at least +16.7 ps
   * - RV9-2
     - medium
     - The plan's aim already missed: in release 1.5 macro 5's read clock
       came 41 ps after the registers' median at the slow corner and 24 ps
       at the fast one, which set the worst setup and macro-input hold paths.
       The binding read-data path ends at ``emit_data`` through the packed
       reader (54.5 ps), not at the pointer caches (166 ps).
     - The specification states the aim's measured error at both releases
       and names ``emit_data`` as the binding read-data endpoint.
     - Reading of the specification against the tree builder's log
     - closed
   * - RV9-3
     - medium
     - The plan claimed an equivalence proof against release 1.5's RTL that
       the project did not have. The flow proves a netlist against its own
       RTL, and a proof against the old RTL with the macro as a black box
       sees its clock pins differ in every cycle with the enable low.
     - Proofs of the lane's netlist against the release's lane RTL with the
       gates taken out of two copies, and of the gated SRAM wrapper against
       the release's wrapper around the macro's model (section Equivalence
       with earlier releases of the specification).
     - ``make base-equivalence`` and ``make base-equivalence-bad``
     - closed
   * - RV9-4
     - low
     - The power goal rests on the macro's typical view, which charges every
       clock edge whatever the enables do, and the plan gave no derivation.
     - The specification derives the lane's figure, marks it as an estimate
       on the macro's view, and keeps the 4 mW of each macro.
     - Sign-off power of the lane
     - closed. The gated pins drew the predicted 1.01 mW. The first build
       read 41.63 mW against 42.4 mW predicted, and the release run 42.51 mW
       with the lane tree's larger buffers
   * - RV9-5
     - low
     - The plan broke the rule of section Resets that a gate opens during its
       local reset without saying so, and said that the enables clear at the
       first edge, where they clear four cycles after ``rst_n`` falls.
     - Section Resets names the exception with its reason, and the edge count
       is corrected.
     - Reading of the specification. The proposed bench assertion (no gated
       edge from the fifth reset edge on) was not added, because the
       testbench is locked for this release
     - closed
   * - RV9-6
     - low
     - The wrapper instantiates ``ICGx1_ASAP7_75t_R``, 184 ps into the pin,
       and every step before the clock tree sees that cell.
     - The specification states that the clock is ideal before the tree and
       that the tree builder sizes the gate.
     - CI's placement run and early sign-off of the lane
     - closed. Both passed in CI on the release's design
   * - RV9-7
     - low
     - The scan paragraph left out that faults on the gates' outputs and
       enables, and ``scan_en`` stuck at 1 at a gate, are not seen by the
       scan patterns, because the macros are black boxes for test.
     - One sentence in the specification. The project states no fault
       coverage figure to correct.
     - Reading of the specification
     - closed

   * - RV10-1
     - medium
     - The output partition is signed off with the ready at 550 ps outside
       and a minimum of 0, but its repair sees the ready 46 ps later and
       45 ps earlier, as the top does. The partition's own sign-off therefore
       does not see the ready's real hold, which flat timing read 34 to 44 ps
       worse.
     - The specification (section Partition budgets) says that the partition
       is signed off against the 550 ps budget and that the ready's real setup
       and hold are judged by the top's sign-off and the flat timing checks,
       at both grades and every stepping. The constraints were not changed.
     - Flat timing checks at 909 and 1000 ps on A, B and C in the release run
     - closed
   * - RV10-2
     - medium
     - The late value of the ready (46 ps) is the least of the losses
       measured (46 to 60 ps), and a branch's delay buffer may take all the
       setup room that the step leaves (24 ps for a 24 ps buffer). The loss
       moved by 66.6 ps with one change of the lane's tree.
     - None in this release. The top's sign-off at both grades judges the
       ready's setup, and the release run's figure stands in the run record.
       An own check of the top's loss against the repair's value was not
       written.
     - Top sign-off at both grades in the release run
     - open
   * - RV10-3
     - medium
     - A grade named in the environment (``CORE_PERIOD=1000 make lane-gds``)
       built every stage at 1000 ps, and a later build at 909 ps rebuilt
       nothing, because no stamp counted the grade.
     - The synthesis and ECO stamps count ``CORE_PERIOD``, so a build at
       another grade is redone, and the hand-off builds missing layouts with
       it empty.
     - Reading of the stamps
     - closed
   * - RV10-4
     - medium
     - The specification said that every level is signed off at both grades,
       but only the shipping stepping has 1.1 GHz configurations.
     - The specification and the integration notes say which steppings are
       signed off at which grade, and that the flat timing checks judge A, B
       and C at both.
     - Reading of the specification
     - closed
   * - RV10-5
     - low
     - The branch buffers' setup room is read on paths from the port only,
       while the buffer delays every path into its register's data pin.
     - None. Every other path into those pins had at least 75 ps of setup in
       the build that the review read.
     - Top and output sign-off in the release run
     - open
   * - RV10-6
     - low
     - The reason for the multicycle of 10 on the core chains' scan ports
       said that ten core cycles are one shift period, which is 9.09 ns at
       909 ps.
     - The reason in the constraints and in the specification's exceptions
       table now gives both grades.
     - Reading of the constraints
     - closed
   * - RV10-7
     - low
     - The integration notes gave 454 ps for half the 909 ps period where the
       constraints give 454.5 ps, and counted the time left inside before the
       uncertainty in the table and after it in the text.
     - Both corrected in the integration notes.
     - Reading of the integration notes
     - closed
   * - RV10-8
     - low
     - CI runs the early sign-off only on the 1.0 GHz configurations, so a
       fault in the 909 ps budgets shows only in ``make signoff``.
     - None in this release, to keep CI near 20 minutes.
     - The 1.1 GHz configurations in the release run
     - open
   * - RV11-1
     - medium
     - The ingest mend of release 1.8 feeds ``s_axis_tvalid`` and
       ``s_axis_tlast`` into the next value of the ready register. The
       reviewed layouts predate it, so the new paths from the pins had not
       been timed, and the hold chains on the ``s_axis`` inputs could leave
       them too little of the 909 ps period.
     - Time the paths on a top built with the mend, at both corners.
     - The top's flow at 909 ps and the release run
     - closed. The new path from ``s_axis_tlast`` had +69.7 ps of setup in
       the flow at 909 ps, and every top of the release run meets setup and
       hold at both corners
   * - RV11-2
     - low
     - The interface gave no outcome for a ``CONTROL`` write that the core
       side performs in the cycle of a beat with ``s_axis_tlast`` or the cycle
       after. The ready follows the core's bit one cycle late, so a
       descriptor offered right after the last beat can still be taken.
     - A row in the interface, section Where requests meet
     - ``make ingest-ready-proof``, which holds the ready to the bit of the
       previous cycle
     - closed
   * - RV11-3
     - low
     - The testbench tolerates a high ready in the cycle after a last beat,
       so a skid buffer without the stop gate fails the bench only when the
       next descriptor follows the last beat at once.
     - The proof runs in CI. The testbench is locked.
     - ``make ingest-ready-proof`` in ``make test``
     - closed
   * - RV12-1
     - medium
     - K = 320, F = 63, Ncb = 356, rv 1, Qm 8, E = 5,240 took 658 cycles
       for 655 beats, 5 over the limit of 3, with bit-exact data. A wrapping
       beat popped two column-queue entries and the column walk added one a
       cycle, so at R = 11 with the cut in interlaced column 0 and most v(0)
       columns of exactly 8 non-null bits the queue held no column 0 when
       the beat reached the cut column, which then ended the beat. The loss
       grew with the passes, at F = 61 to 63 and Ncb = 353 to 358.
     - Column 0 of v(0) enters the queue from a description of its own,
       beside the buffer's last column, and the walk skips it (specification,
       section Selector)
     - ``make rate-turbo-cut-refill`` and ``make rate-turbo-cut-sweep``, in
       ``make test``
     - pass, 0 blocks over
   * - RV12-2
     - low
     - No run reaches a wrapping beat at a block's end with the lane's next
       block waiting in the caches' second banks.
     - A case of back-to-back cut blocks in each lane, whose wraps end
       blocks or come one beat before their end, with the cut and Qm changing
       between a lane's blocks
     - ``make bench-turbo-cut-chain`` (the sweep run, in ``make test``)
     - pass, bit-exact with no short beat. Every block met stalls, so the
       run times none.
   * - RV13-1
     - low
     - The mend's planner edit wrote the complete flag as ``!lte || ...``, so
       every NR beat counted as complete after one cycle. Only the one-symbol
       path, where a pointer would reach a third run, takes longer, and no
       legal NR block reaches it, so every bench run passed. With middle runs
       forced off in a copy of the bank, ``nr_short_prefix`` gave 1,449
       errors, data mismatches among them.
     - The flag reads ``lte || ...`` again. A run of ``nr_short_prefix``
       with middle runs forced off checks the path's data.
     - ``make plan-one-symbol`` and its ``-bad`` target, in ``make test``
     - pass, no mismatch
   * - RV13-2
     - low
     - The specification, README, pending list and review table still gave
       RV12-1 as open, the refill run stood outside CI, and the README said
       that no bench block has k0 in the cut column, which
       ``turbo_column_cut`` and ``turbo_cut_refill`` hold.
     - Records brought in line with the mended RTL
     - this table, the README and ``signoff/pending``
     - closed

The review also checked these parts of the plan and found them sound: buffer
capacity (LTE 128 words a stream at R = 193, NR Ncb of 25,344 bits in 396 of
512 words), k0, the LTE null geometry, the NR filler range, the pointer
spacing, the Gold offset of 1600 plus the running sum of E, the die's aspect
ratio and channel widths, the macro pin channels, the lane area at 52%, the
macro read and the emit wire within one cycle, a clock path of about 465 um
under the insertion cap, the IR split, the 21 scan chains and the port at half
load.

The review of release 1.4's outlines found these sound: the outline
arithmetic and the region table, the lane at 51.6% and the output partition at
58.0%, every pin group facing its loads, the APB port in its stretch of the
south edge, the port strip, which took all 91 mapper buffers with no detour
round ``u_output``, and the clock routes of about 603 um to the far lanes and
614 um to ``u_output``. It could not check static drop or the hold-buffer
share, because no top had been routed on the new die.

The review of the spare plan and the C change found these parts sound. The
register ``u_handshake.response_rdata`` sits behind a clock gate on the capture
enable, and its D pin takes the read data directly, so the changed D function
(the old D or all eight flags at address 0x008) is the C function. The new path
runs from the queue's flags to that register within one core clock cycle and
needs no exception. The address path into the register stays under the
existing 1,000 ps bound between the clocks (+417.2 ps). The metal-revision pairs
stand side by side, and the spare flip-flops stay off the chains and are not
used by the change. The reroute on this layout changes M1 to M5 only, with M5
and V4 from the old D net ``_10951_``, which had a wire on M5, so the held
layers M7 to M9 and V6 to V8 are kept. The run was made on the rebuilt top's
final A layout, since its B layout had not been written. The spares are fixed,
and the top's B change added 4 cells in the last build, so the B layout holds
the same groups.

The review of the 1.1 GHz grade found these consistent: the partition split at
both periods (370, 180 and 420 ps at 1000 ps, and 327, 180 and 372 ps at
909 ps) in the specification, the grade's constraints and the fast
configurations, the mapper port's 550 ps at both grades with 420 and 329 ps
left inside, the half-period budgets, the crossing bound of one core period,
the 1.0 GHz configurations' period, the fast limits' rates (35.2 and
70.4 Gb/s), and the measurement's figures in the specification.

The review of the ingest mend found these sound: the stop gate acts only
while the parser is in a block's data, where the beat at the pins can only be
that block's, so a descriptor beat's ``s_axis_tlast`` stays ignored. Clearing
the bit at the second descriptor beat, the first and last data beats or an
early ``s_axis_tlast`` leaves the ready low from the cycle after the last beat.
A block of one data beat, a long block, a dropped descriptor's data, a skid
buffer near its LTE and NR limits, a ready already low for room when the last
beat comes, the bit set again inside a block and a core reset inside a block
behave as the interface gives. ``s_axis_tready`` still comes from a register.

The review of the column-path mend found these sound: the wrap takes 1 to 7
bits from column 0, the carry-select count left in column 0 is exact, each
beat's bits split correctly between the current column, the cut column and
column 0, and v(1) and v(2) still give at most 5 bits a beat. Column 0 of
v(0) holds at least 8 non-null bits from R = 11 for every F, and v(0) enters
it in a word other than the one it left. k0 lies in the cut column only for rv
3. Its runs of 48 blocks, with cuts of 1 to 7 non-null bits at interlaced
columns 0 and 31, F of 0 and 63, every rv, Qm 2, 6 and 8, and E ending on a
wrapping beat, were bit-exact, with a latency of 10 cycles at most.

The review of the column-queue mend found these sound: whenever the head of
the queue is the buffer's last column, the entry behind it is column 0, since
the walk steps off the last column only with both entries free after the
pops, and the planner never waited on an empty queue. The fetchers' own walks
are unchanged, and column 0's own description takes exactly the inputs that
the walk gave it. A start and a step in one cycle leave the start in force.
Its probe cases ran on the testbench, the rate run and the sweep run each
with ``BENCH PASS`` and 0 blocks over: 465 blocks of rv 3 with k0 in the cut
column at every cut of R = 11 and 12 and some up to R = 193, 513 blocks with
Ncb = 32 R, 34 R, 58 R and 96 R, and 209 blocks whose cut holds 0, 1 or 2
non-null bits. Copies that step on room for one entry, or never queue column
0, failed ``turbo_cut_refill`` with 3,346 and 2,891 errors. The review
reasoned about timing without running synthesis. The walk's step and the
entries' selects now wait on the wrap, about two gate levels later than
before.

Bench changes for the C stepping
================================

The C stepping adds ``STATUS`` bit 5 and a metal revision in ``ID``. The
testbench and its vectors changed as listed below against release 1.4's design
commit ``eb81444``. Each change adds a check or the stimulus for one. No check
was removed or weakened, and every run keeps its earlier checks.

.. list-table:: Bench changes since ``eb81444``
   :header-rows: 1
   :widths: 28 36 36

   * - Change
     - Reason
     - Earlier checks
   * - ``design.json`` lists ``rtl/common/rm_revision_bit.sv``
     - The metal revision's tie-cell wrapper is part of the RTL of every
       stepping.
     - Unchanged
   * - ``designs/ratematch_top_ab.json``, a copy of ``design.json`` with
       ``RM_STEPPING_AB`` for the RTL and the bench
     - The A and B top is signed off on its own function, and
       ``design.json`` holds the C function.
     - The A and B bench runs the same twelve runs as C.
   * - ``tb/rm_tb_queue.sv`` in the bench files of both descriptions
     - It holds the ``STATUS`` bit 5 check, which both steppings need.
     - Unchanged
   * - ``ID`` expected per stepping in ``tb/ratematch_tb.sv``: 0x524D0101 in
       C, 0x524D0100 under ``RM_STEPPING_AB``
     - The low byte of ``ID`` is the metal revision, 1 in C.
     - Every read of ``ID`` is still compared in full.
   * - Every ``STATUS`` read goes through one task, which also checks bits
       31:6 and bit 5 against the bench's count of queued descriptors
     - Bit 5 is new, and bits 31:6 must stay 0.
     - The earlier reads keep their expected values and bit tests.
   * - ``STATUS`` read throughout the stream runs, after each core reset and
       at the end of every run, where it must read 0
     - Bit 5 must be 0 outside a full queue, in traffic and after a reset.
     - Added reads only. The stream runs' word checks are the same.
   * - Count of queued descriptors in ``tb/rm_tb_queue.sv``, with
       ``started_count`` and ``last_started`` in ``tb/rm_tb_scoreboard.sv``
     - The count takes a descriptor at its second beat and frees it at its
       block's first word, an upper bound on the queue's occupancy.
     - The scoreboard's matching is unchanged. It only counts started
       blocks.
   * - ``tb/rate.mk`` reads the kit's simple-cell model as well
     - The revision's tie cells are simple cells, and the rate runs'
       four-state simulation needs their model.
     - Unchanged
   * - Case ``queue_full`` from ``model/gen_cases.py``: ``short``'s blocks,
       then eight one-beat NR blocks after one refill point
     - Eight descriptors must reach idle lanes faster than the parameter unit
       frees the first entry.
     - The other cases are unchanged, byte for byte.
   * - The apb run takes ``queue_full`` in place of ``short`` and ends with
       14 queue bursts
     - Bit 5 must read 1 in at least one burst in C and 0 in A and B, and
       ``STATUS`` must read 0 after each burst.
     - The earlier part of the apb run is unchanged. A bit 5 stuck at 0 now
       fails it.
   * - ``tests/test_cases.py``: ``test_queue_full_burst`` added, and
       ``test_only_sweeps_refill`` skips ``queue_full``
     - ``queue_full`` uses its refill point to mark the burst group, which the
       new test checks.
     - Every other case must still have no refill.
   * - ``designs/ratematch_output.json``: the revision wrapper, models of
       ``TIEHIx1_ASAP7_75t_R`` and ``TIELOx1_ASAP7_75t_R`` in ``tb/models``,
       ``tb/rm_tb_queue.sv``, and the apb run on ``queue_full``
     - The output partition's bench is the top's bench around the partition,
       and its copy of the top instantiates the tie cells, which that
       configuration does not supply as design cells.
     - The output partition runs the same checks as the top's bench.
   * - ``make bench-status-bad``
     - It runs the apb run on a copy of the descriptor queue whose full flag
       is stuck at 0, and the bench must fail with bit 5 never read as 1.
     - A new negative test. No check changed.
