#!/usr/bin/env python3
"""Bench vector generator."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rmmodel import descriptor, hexfiles, lane, lte, subsystem  # noqa: E402
from rmmodel.descriptor import MODE_BG1, MODE_BG2, MODE_LTE, Descriptor, lte_rows  # noqa: E402
from rmmodel.ingest import Beat, block_beats  # noqa: E402
from rmmodel.packing import beat_width  # noqa: E402
from rmmodel.selection import selection_order  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
LANE_DIR = os.path.join(CASES_DIR, "lane")
REFILL_DIGITS = 4


class CaseBuilder:
    """Beat stream of one case, with tags and transport blocks assigned in order."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.beats = []
        self.tag = 0
        self.c_init = 0
        self.expected_checks = []
        self.refills = []

    def bits(self, count):
        return [self.random.getrandbits(1) for _ in range(count)]

    def next_tag(self):
        tag = self.tag
        self.tag = (self.tag + 1) % descriptor.TAG_COUNT
        return tag

    def block(self, mode, k, e, rv, qm, ncb, f=0, zc=0, first=False,
              beat_count=None, extra_beats=0, checks=0, descriptor_last=False):
        """Append one block; checks names the LAST_DROP bits it must fail."""
        if first or not self.c_init:
            self.c_init = self.random.getrandbits(31)
        desc = Descriptor(mode=mode, k=k, f=f, e=e, rv=rv, qm=qm, ncb=ncb, zc=zc,
                          c_init=self.c_init, first=first, tag=self.next_tag())
        if descriptor.check_bits(desc) != checks:
            raise ValueError(f"{desc} fails checks {descriptor.check_bits(desc):#x}, not {checks:#x}")

        # draw a random stream, random padding and any surplus beats
        if checks:
            length = 64 * (beat_count or 4)
        else:
            length = descriptor.stream_length(desc)
        stream = self.bits(length)
        padding = self.bits(63)
        extra = [self.random.getrandbits(64) for _ in range(extra_beats)]
        beats = block_beats(desc, stream, padding, beat_count, extra)
        if descriptor_last:
            beats[1] = Beat(beats[1].data, last=True, user=True)
        self.beats.extend(beats)
        self.expected_checks.append(checks)

    def lte(self, k, e, rv, qm, ncb=None, f=0, **options):
        if ncb is None:
            ncb = 96 * lte_rows(k)
        self.block(MODE_LTE, k, e, rv, qm, ncb, f=f, **options)

    def nr(self, mode, zc, e, rv, qm, ncb=None, f=0, **options):
        k = (22 if mode == MODE_BG1 else 10) * zc
        if ncb is None:
            ncb = (66 if mode == MODE_BG1 else 50) * zc
        self.block(mode, k, e, rv, qm, ncb, f=f, zc=zc, **options)

    def refill(self):
        """Let every earlier block out, then fill the lanes again from the next descriptor."""
        self.refills.append(len(self.expected_checks))

    def stray(self, count, last=False):
        """Beats with tuser low where a descriptor is expected."""
        for index in range(count):
            self.beats.append(Beat(self.random.getrandbits(64), last=last and index == count - 1))

    def split_descriptor(self, desc_builder):
        """Append a block with a stray beat between its two descriptor beats."""
        start = len(self.beats)
        desc_builder(self)
        stray = Beat(self.random.getrandbits(64))
        self.beats.insert(start + 1, stray)


def workload(case):
    """Sustained LDPC blocks within the ingest bound, Qm 2, 4 and 8."""
    zc = 64
    ncb = 66 * zc
    bound = 4 * 8 * (ncb // 64 + 2)
    transport_sizes = [5, 7, 6, 6]
    qm_cycle = [2, 4, 8]
    index = 0
    for size in transport_sizes:
        for position in range(size):
            qm = qm_cycle[index % 3]
            e = bound + 128 + 8 * case.random.randrange(0, 96)
            case.nr(MODE_BG1, zc, e=e, rv=case.random.randrange(4), qm=qm,
                    f=case.random.randrange(0, 200), first=position == 0)
            index += 1


def lte_sweep(case):
    """LTE sizes, rv, Qm, filler, limited buffer and repetition."""
    # fill two blocks into each lane while the mapper port is closed, a long block first in each lane
    case.lte(512, e=1206, rv=1, qm=6, first=True)
    case.lte(40, e=132, rv=0, qm=2)
    case.lte(1024, e=4000, rv=3, qm=8, ncb=2000)
    case.lte(40, e=400, rv=1, qm=4, f=8)

    # read every column of the three streams in lane 2
    case.lte(512, e=2000, rv=0, qm=4)
    case.lte(1024, e=1500, rv=0, qm=6, f=40, ncb=96 * lte_rows(1024) - 1)

    # end the buffer one position into an interlaced column, so that its v2 part is empty, and read past the wrap
    case.lte(1024, e=2000, rv=3, qm=4, ncb=52 * lte_rows(1024) + 1)
    case.lte(3072, e=6000, rv=0, qm=4, f=24, first=True)

    # cover the smallest sizes
    case.lte(40, e=100, rv=2, qm=2, f=32, ncb=64, first=True)
    case.lte(104, e=330, rv=2, qm=6)
    case.lte(104, e=1000, rv=3, qm=8, f=4)
    case.lte(248, e=502, rv=0, qm=2, f=16, first=True)
    case.lte(248, e=1200, rv=2, qm=4, ncb=512)

    # cover middle sizes and the buffer limits
    case.lte(512, e=132, rv=2, qm=2, first=True)
    case.lte(512, e=900, rv=3, qm=4, ncb=32 * lte_rows(512))

    # run the largest size at every rv, then limited buffer and repetition
    case.lte(6144, e=12000, rv=0, qm=2, first=True)
    case.lte(6144, e=12000, rv=1, qm=4)
    case.lte(6144, e=12000, rv=2, qm=6)
    case.lte(6144, e=12000, rv=3, qm=8)
    case.lte(6144, e=13002, rv=2, qm=2, ncb=12000, first=True)
    case.lte(6144, e=20000, rv=1, qm=8, f=63)

    # end the buffer one position into interlaced column 5, so that it holds only the NULL row 0 of v1, and read
    # it twice in both sets of every lane
    case.refill()
    rows = lte_rows(1024)
    for index, qm in enumerate([8, 6, 4, 8, 6, 8, 4, 6]):
        case.lte(1024, e=2784, rv=index % 4, qm=qm, ncb=32 * rows + 5 * 2 * rows + 1, first=index % 2 == 0)

    # pack short turbo blocks in every lane and both sets, after NR and long turbo blocks
    packed_rounds(case)
    packed_corners(case)


def nr_sweep(case):
    """NR base graphs, lifting sizes, rv, Qm, filler, limited buffer and wraps."""
    # fill two blocks into each lane while the mapper port is closed, a long block first in each lane
    case.nr(MODE_BG1, 64, e=3000, rv=2, qm=8, f=100, first=True)
    case.nr(MODE_BG1, 2, e=100, rv=0, qm=2, first=True)
    case.nr(MODE_BG2, 96, e=6016, rv=3, qm=4, ncb=47 * 64 + 1, first=True)
    case.nr(MODE_BG2, 3, e=400, rv=1, qm=4, f=4)

    # wrap many times around a buffer of one word in lane 2
    case.nr(MODE_BG2, 4, e=1000, rv=1, qm=2, f=10, ncb=48, first=True)
    case.nr(MODE_BG1, 2, e=600, rv=3, qm=2, ncb=64)

    # start inside the filler range, and cross the filler and the wrap on every pointer, in lane 3
    case.nr(MODE_BG1, 16, e=600, rv=1, qm=6, f=70)
    case.nr(MODE_BG2, 8, e=1000, rv=0, qm=2, f=20)

    # cover the smallest lifting sizes
    case.nr(MODE_BG2, 8, e=200, rv=1, qm=2, f=50, ncb=80)
    case.nr(MODE_BG1, 11, e=1600, rv=3, qm=8, ncb=500, first=True)
    case.nr(MODE_BG2, 15, e=1206, rv=2, qm=6, f=30)

    # cover middle sizes, odd Ncb and repetition
    case.nr(MODE_BG1, 128, e=8000, rv=0, qm=2, f=64, ncb=100 * 64 + 2)
    case.nr(MODE_BG1, 36, e=5000, rv=1, qm=4)
    case.nr(MODE_BG2, 208, e=4000, rv=0, qm=2, f=300, first=True)
    case.nr(MODE_BG2, 384, e=9000, rv=3, qm=6, f=200)

    # add the stride and wrap cases
    case.nr(MODE_BG1, 384, e=16384, rv=2, qm=8, first=True)
    case.nr(MODE_BG1, 352, e=38006, rv=0, qm=2, ncb=19202, first=True)

    # wrap every Qm 8 pointer through a buffer of two words whose filler ends in word 1, so that the run after
    # the filler needs no read and ends on the last bit of word 1, in both sets of every lane
    case.refill()
    for index in range(8):
        case.nr(MODE_BG1, 4, e=8 * (120 + 2 * index), rv=index % 4, qm=8, f=10, ncb=128, first=True)

    # give the same sets a buffer whose filler crosses from word 0 to word 1, so that both runs read
    case.refill()
    for index in range(8):
        case.nr(MODE_BG1, 4, e=8 * (112 + 2 * index), rv=(index + 2) % 4, qm=8, f=20, ncb=128, first=True)

    # read from k0 of rv 3 past bit 8192 with pointer 4 and beyond, at Qm 8 and 6
    case.refill()
    for index in range(8):
        qm = 8 if index % 2 == 0 else 6
        case.nr(MODE_BG1, 128, e=qm * (230 + 4 * index), rv=3, qm=qm, f=40, ncb=66 * 128, first=True)


def qm_mix(case):
    """64QAM in both modes and consecutive blocks that change Qm between 6 and 8."""
    case.lte(512, e=1200, rv=0, qm=6, first=True)
    case.nr(MODE_BG1, 32, e=1800, rv=1, qm=6, f=20)
    case.lte(40, e=66, rv=0, qm=6)
    case.lte(40, e=72, rv=1, qm=6)
    case.nr(MODE_BG2, 4, e=6, rv=0, qm=6)
    case.nr(MODE_BG2, 4, e=12, rv=2, qm=6)
    case.nr(MODE_BG2, 4, e=18, rv=3, qm=6)

    # alternate Qm on every block so that each lane sees a change
    for index in range(12):
        qm = 6 if index % 2 == 0 else 8
        e = 24 * case.random.randrange(20, 60)
        if index % 3 == 2:
            case.lte(1024, e=e, rv=index % 4, qm=qm, f=case.random.randrange(0, 64), first=index == 2)
        else:
            case.nr(MODE_BG1 if index % 3 == 0 else MODE_BG2, 48, e=e, rv=index % 4, qm=qm,
                    f=case.random.randrange(0, 100))

    # follow turbo blocks with NR blocks in the same lane, for the bound on ingest behind a turbo block
    turbo_drain(case)


def malformed(case):
    """Descriptors failing each range check, wrong lengths and stray beats between good blocks."""
    case.lte(104, e=400, rv=0, qm=2, first=True)
    case.block(3, 1408, e=960, rv=0, qm=2, ncb=4224, zc=64, beat_count=5, checks=descriptor.CHECK_MODE)
    case.nr(MODE_BG1, 16, e=300, rv=1, qm=4, f=10)
    case.block(MODE_LTE, 104, e=96, rv=0, qm=3, ncb=384, beat_count=11, checks=descriptor.CHECK_QM)
    case.block(MODE_BG2, 40, e=120, rv=0, qm=5, ncb=200, zc=4, beat_count=4, checks=descriptor.CHECK_QM)
    case.lte(40, e=208, rv=2, qm=4, f=4)
    case.block(MODE_LTE, 104, e=98, rv=0, qm=4, ncb=384, beat_count=11, checks=descriptor.CHECK_E)
    case.block(MODE_BG1, 352, e=4, rv=0, qm=8, ncb=1056, zc=16, beat_count=17, checks=descriptor.CHECK_E)

    # drop a descriptor that opens a transport block, which must not reset the offset
    case.block(MODE_LTE, 44, e=96, rv=0, qm=2, ncb=192, first=True, beat_count=3, checks=descriptor.CHECK_K)
    case.nr(MODE_BG2, 8, e=240, rv=3, qm=2)
    case.block(MODE_LTE, 6152, e=96, rv=0, qm=2, ncb=96 * lte_rows(6152), beat_count=289,
               checks=descriptor.CHECK_K)
    case.block(MODE_BG1, 350, e=96, rv=0, qm=2, ncb=1056, zc=16, beat_count=17, checks=descriptor.CHECK_K)
    case.block(MODE_LTE, 104, e=96, rv=0, qm=2, ncb=384, f=64, beat_count=11, checks=descriptor.CHECK_F)
    case.block(MODE_BG2, 80, e=96, rv=0, qm=2, ncb=400, zc=8, f=64, beat_count=7, checks=descriptor.CHECK_F)
    case.lte(248, e=600, rv=1, qm=6, f=12, first=True)
    case.block(MODE_LTE, 104, e=96, rv=0, qm=2, ncb=127, beat_count=11, checks=descriptor.CHECK_NCB)
    case.block(MODE_LTE, 104, e=96, rv=0, qm=2, ncb=385, beat_count=11, checks=descriptor.CHECK_NCB)
    case.block(MODE_BG1, 352, e=96, rv=0, qm=2, ncb=1057, zc=16, beat_count=17, checks=descriptor.CHECK_NCB)
    case.block(MODE_BG2, 80, e=96, rv=0, qm=2, ncb=79, zc=8, beat_count=2, checks=descriptor.CHECK_NCB)
    case.block(MODE_BG1, 374, e=96, rv=0, qm=2, ncb=1122, zc=17, beat_count=18, checks=descriptor.CHECK_ZC)
    case.block(MODE_BG2, 4000, e=96, rv=0, qm=2, ncb=9000, zc=400, beat_count=141, checks=descriptor.CHECK_ZC)
    case.block(MODE_BG1, 22, e=96, rv=0, qm=2, ncb=66, zc=1, beat_count=2, checks=descriptor.CHECK_ZC)
    case.nr(MODE_BG1, 24, e=808, rv=2, qm=8, f=40)

    # send wrong data lengths
    case.nr(MODE_BG1, 64, e=1000, rv=0, qm=4, beat_count=40)
    case.lte(512, e=800, rv=1, qm=2, beat_count=10)
    case.nr(MODE_BG2, 16, e=480, rv=2, qm=6, extra_beats=3)
    case.lte(104, e=200, rv=3, qm=8, extra_beats=1)

    # send stray beats where a descriptor is expected, and tlast on a descriptor beat
    case.stray(3)
    case.nr(MODE_BG2, 12, e=360, rv=0, qm=2, first=True)
    case.stray(1, last=True)
    case.lte(40, e=120, rv=2, qm=4)
    case.split_descriptor(lambda builder: builder.nr(MODE_BG1, 8, e=400, rv=1, qm=2))
    case.lte(64, e=300, rv=0, qm=6, descriptor_last=True)
    case.stray(2)


def latency(case):
    """Blocks for the latency check in every lane, each with ingest long enough for the observable rule."""
    # put four start words in one macro with pointer starts 3 words apart
    case.nr(MODE_BG1, 384, e=1536, rv=0, qm=8, first=True)
    case.nr(MODE_BG1, 384, e=16384, rv=2, qm=8, first=True)
    case.nr(MODE_BG2, 384, e=2000, rv=1, qm=2, first=True)
    case.nr(MODE_BG1, 320, e=2400, rv=3, qm=4, f=100, first=True)
    case.nr(MODE_BG1, 288, e=1800, rv=2, qm=6, first=True)
    case.lte(6144, e=1000, rv=0, qm=2, first=True)
    case.lte(6144, e=1600, rv=1, qm=4, f=16, first=True)
    case.lte(6144, e=1800, rv=2, qm=6, first=True)
    case.lte(6144, e=2400, rv=3, qm=8, first=True)

    # read a buffer of v0 alone at the shortest column length that must emit one beat a cycle, in both sets
    case.lte(320, e=3000, rv=1, qm=4, ncb=32 * lte_rows(320), first=True)
    case.lte(320, e=3000, rv=0, qm=2, ncb=32 * lte_rows(320), first=True)

    # wrap both Qm 2 pointers every three or four beats through a buffer of one word and a few bits, with the run
    # after the filler starting on bit 60, so that a cache keeps up only if it frees word 0 with bit 63
    case.nr(MODE_BG1, 3, e=820, rv=0, qm=2, f=54, ncb=66, first=True)
    case.nr(MODE_BG1, 3, e=820, rv=1, qm=2, f=54, ncb=68, first=True)

    # start blocks in lanes 1, 2 and 3, a round at a time, so that each mode meets both buffer sets of each lane
    rounds = [
        [lambda: case.nr(MODE_BG1, 384, e=1536, rv=0, qm=8),
         lambda: case.nr(MODE_BG1, 288, e=1800, rv=2, qm=6),
         lambda: case.nr(MODE_BG1, 384, e=16384, rv=2, qm=8)],
        [lambda: case.lte(6144, e=1000, rv=0, qm=2),
         lambda: case.lte(6144, e=1800, rv=2, qm=6),
         lambda: case.lte(6144, e=2400, rv=3, qm=8, f=16)],
        [lambda: case.lte(320, e=3000, rv=1, qm=4, ncb=32 * lte_rows(320)),
         lambda: case.lte(320, e=3000, rv=0, qm=2, ncb=32 * lte_rows(320)),
         lambda: case.lte(320, e=3000, rv=3, qm=6, ncb=32 * lte_rows(320))],
        [lambda: case.nr(MODE_BG1, 3, e=820, rv=0, qm=2, f=54, ncb=66),
         lambda: case.nr(MODE_BG1, 320, e=2400, rv=3, qm=4, f=100),
         lambda: case.nr(MODE_BG1, 32, e=1600, rv=3, qm=8)],
    ]
    for blocks in rounds:
        for lane, measured in enumerate(blocks, start=1):
            hold_lower_lanes(case, lane)
            measured()

    # time the NR blocks with a short run before the filler, in lane 0
    short_prefix_blocks(case)
    prefix_mid_extra(case, every_rv=False)

    # end the run after the filler inside the last word of the run before it, in a pass of four words that pointer 4
    # queues as usual, so that the pointer must skip the run's fetch while macro 1 is free, in both sets
    for _ in range(2):
        case.nr(MODE_BG1, 10, e=1416, rv=3, qm=8, f=7, ncb=256, first=True)

    # start pointer 4 in word 2 of such a pass at Qm 6, so that its queue still has a free slot when it reaches the
    # run after the filler, which has no word of its own, in both sets
    for _ in range(2):
        case.nr(MODE_BG1, 10, e=528, rv=0, qm=6, f=1, ncb=220, first=True)

    # time short turbo blocks in lane 0
    short_turbo_latency(case)


def hold_lower_lanes(case, lane):
    """Open a transport block with two short NR blocks for each lane below lane, which the latency run holds."""
    for index in range(2 * lane):
        case.nr(MODE_BG2, 8, e=800, rv=index % 4, qm=2, first=index == 0)


def nr_short_prefix(case):
    """NR blocks with a run of 1 to 5 bits before the filler, one at a time, short and long."""
    # give the latency run its LTE block
    case.lte(1024, e=2000, rv=0, qm=2, first=True)
    short_prefix_blocks(case)


def short_prefix_blocks(case):
    """The short-prefix blocks, each a transport block of its own."""
    # sweep the largest legal filler count and 2 and 4 below it
    for mode in (MODE_BG1, MODE_BG2):
        k_columns = 22 if mode == MODE_BG1 else 10
        for zc in range(2, 9):
            k = k_columns * zc
            largest = k - 2 * zc - 1
            for f in (largest, largest - 2, largest - 4):
                for qm in (2, 4):
                    for ncb in (k, k + 8):
                        case.nr(mode, zc, e=800, rv=0, qm=qm, f=f, ncb=ncb, first=True)

    # repeat buffers of Ncb = K over a thousand beats or more, with every run length at every Qm, and Zc, base graph
    # and rv spread over the blocks
    for qm_index, qm in enumerate((2, 4, 6, 8)):
        for run in range(1, 6):
            step = run - 1
            zc = 2 + (5 * qm_index + step) % 7
            mode = MODE_BG1 if (step + qm_index) % 2 == 0 else MODE_BG2
            k = (22 if mode == MODE_BG1 else 10) * zc
            e = (8004 if qm == 6 else 8000) + 24 * step
            case.nr(mode, zc, e=e, rv=(run + qm_index // 2) % 4, qm=qm, f=k - 2 * zc - run, ncb=k, first=True)

    # put six of eight start words on word 1 of a buffer of two words, and the other two on word 0
    case.nr(MODE_BG1, 4, e=8024, rv=0, qm=8, f=78, ncb=88, first=True)


def nr_prefix_mid(case):
    """NR blocks with a short run before the filler and buffers from K up to the full buffer, one at a time."""
    # give the latency run its LTE block
    case.lte(1024, e=2000, rv=0, qm=2, first=True)

    # take buffers that end inside and past the second and third words, and the full buffer, at lifting sizes up to 64
    pick = random.Random(5)
    for mode in (MODE_BG1, MODE_BG2):
        k_columns = 22 if mode == MODE_BG1 else 10
        full = 66 if mode == MODE_BG1 else 50
        for zc in (2, 3, 5, 8, 12, 16, 26, 40, 64):
            k = k_columns * zc
            largest = k - 2 * zc - 1
            buffers = sorted({k, k + 8, k + 64, k + 129, (k // 64 + 2) * 64 + 1, (k // 64 + 3) * 64 + 1, full * zc})
            for f in (largest, largest - 1, largest - 2, largest - 4):
                for ncb in buffers:
                    if ncb > full * zc:
                        continue
                    qm = pick.choice((2, 2, 4, 4, 6, 8))
                    rv = pick.randrange(4)
                    candidate = Descriptor(mode=mode, k=k, f=f, e=576, rv=rv, qm=qm, ncb=ncb, zc=zc, c_init=1,
                                           first=True, tag=0)
                    if descriptor.check_bits(candidate):
                        continue
                    case.nr(mode, zc, e=576, rv=rv, qm=qm, f=f, ncb=ncb, first=True)

    # add the blocks that crowd a macro or need four entries
    prefix_mid_extra(case)


def prefix_mid_extra(case, every_rv=True):
    """Short-prefix blocks whose passes crowd one macro or need four queue entries in a beat."""
    # a last word of one bit after four words or more, where a middle run must not overfill the queue
    case.nr(MODE_BG1, 4, e=198, rv=1, qm=2, f=79, ncb=257, first=True)
    case.nr(MODE_BG1, 16, e=400, rv=0, qm=2, f=319, ncb=513, first=True)
    case.nr(MODE_BG1, 16, e=400, rv=2, qm=4, f=319, ncb=513, first=True)
    case.nr(MODE_BG2, 16, e=400, rv=1, qm=2, f=127, ncb=385, first=True)

    # two pass words on macro 0 at Qm 8, so that the pass's one-time fetch crowds it
    case.nr(MODE_BG1, 24, e=776, rv=3, qm=8, f=477, ncb=530, first=True)
    case.nr(MODE_BG1, 24, e=584, rv=3, qm=8, f=478, ncb=535, first=True)
    case.nr(MODE_BG1, 40, e=576, rv=3, qm=8, f=797, ncb=888, first=True)
    case.nr(MODE_BG1, 20, e=1368, rv=2, qm=8, f=396, ncb=511, first=True)

    # Qm 8 passes whose pointers ask one macro for the same words, at every rv or at one
    for mode, zc, f, ncb, e in ((MODE_BG1, 11, 219, 321, 3808), (MODE_BG1, 20, 398, 449, 2384),
                                (MODE_BG2, 18, 143, 384, 4496)):
        for rv in (range(4) if every_rv else (1,)):
            case.nr(mode, zc, e=e, rv=rv, qm=8, f=f, ncb=ncb, first=True)


# LTE sizes below 11 rows, whose columns hold too few positions for one beat a cycle in the column walk
SHORT_TURBO_SIZES = tuple(range(40, 320, 8))


def turbo_short_rate(case):
    """Every turbo block size below 11 rows at every rv, over the corners of filler and buffer, one at a time."""
    # give the latency run its NR block
    case.nr(MODE_BG1, 8, e=800, rv=0, qm=2, first=True)

    # read the full buffer twice at the smallest K of each row count
    for rows in range(2, 12):
        k = max(40, 32 * (rows - 1))
        for f in (0, min(63, k - 1)):
            positions = 3 * (k + 4) - 2 * f
            e = 16 * -(-positions // 8)
            case.lte(k, e=e, rv=0, qm=2, f=f, first=True)

    # keep 12 of 64 positions in a limited buffer
    case.lte(40, e=104, rv=0, qm=2, f=32, ncb=64, first=True)

    # take every K below 320 at every rv in each corner of filler and buffer, with Qm rotated over the rv
    pick = random.Random(9)
    for index, k in enumerate(SHORT_TURBO_SIZES):
        rows = lte_rows(k)
        largest = min(63, k - 1)
        corners = ((0, 96 * rows), (largest, 96 * rows), (0, 32 * rows), (largest, 32 * rows))
        for corner, (f, ncb) in enumerate(corners):
            for rv in range(4):
                qm = (2, 4, 6)[(index + corner + rv) % 3]
                short_turbo_block(case, k, f, ncb, rv, qm)

        # add two blocks between the corners, most with a buffer that ends at or next to a column boundary
        for extra in range(2):
            f = pick.randrange(1, largest)
            ncb = pick.choice((32 * rows + 1, 32 * rows + 2, 64 * rows, 64 * rows + 1, 96 * rows - 1,
                               pick.randrange(32 * rows + 3, 96 * rows - 1)))
            short_turbo_block(case, k, f, ncb, (index + 2 * extra) % 4, (2, 4, 6)[(index + extra) % 3])


def lte_positions(k, f, ncb):
    """Non-null positions of an LTE circular buffer of Ncb bits."""
    zeros = [0] * (k + 4)
    buffer = lte.circular_buffer(zeros, zeros, zeros, k, f)
    return sum(bit is not None for bit in buffer[:ncb])


def short_turbo_block(case, k, f, ncb, rv, qm):
    """A short turbo block in a transport block of its own, with E one and a half passes and at least 96 bits."""
    bits = max(3 * lte_positions(k, f, ncb) // 2, 96)
    case.lte(k, e=qm * -(-bits // qm), rv=rv, qm=qm, f=f, ncb=ncb, first=True)


def short_turbo_latency(case):
    """Short turbo blocks for the latency case: the sparsest buffers at K = 40, and K = 288 and 312."""
    # the largest filler at K = 40 in the smallest buffer at every rv, and in two other limited buffers
    for rv in range(4):
        short_turbo_block(case, 40, 39, 64, rv, (2, 4, 6, 2)[rv])
    short_turbo_block(case, 40, 39, 65, 1, 4)
    short_turbo_block(case, 40, 39, 128, 2, 6)
    short_turbo_block(case, 40, 32, 64, 0, 2)

    # the two longest short sizes with no filler and the most, in full and smallest buffers
    for k in (288, 312):
        rows = lte_rows(k)
        for corner, (f, ncb) in enumerate(((0, 96 * rows), (63, 96 * rows), (0, 32 * rows), (63, 32 * rows))):
            short_turbo_block(case, k, f, ncb, (corner + k // 8) % 4, (2, 4, 6)[corner % 3])


def packed_block(case, k, f, ncb, rv, qm, first=True, minimum_bits=96):
    """A packed turbo block whose E reads its packed stream at least twice and holds at least minimum_bits."""
    bits = max(2 * lte_positions(k, f, ncb), minimum_bits)
    case.lte(k, e=qm * -(-bits // qm), rv=rv, qm=qm, f=f, ncb=ncb, first=first)


# Blocks of a fill carry more bits than the lane and its output queue hold, so that none of them leaves while the
# mapper port is closed, and each fill gives every lane exactly two blocks
FILL_BITS = 1600


def packed_rounds(case):
    """Packed blocks of 5 to 10 rows after NR and long turbo blocks, in both sets of every lane."""
    # A fill gives each lane its first and then its second block, so the first blocks of every fill take one
    # set of a lane and the second blocks the other. A packed block meets an NR or a long turbo block ahead of it
    # in the same lane, in the same fill or at the end of the one before.
    fills = (("nr", "packed"), ("turbo", "packed"), ("turbo", "nr"), ("packed", "turbo"), ("packed", "nr"))
    count = 0
    for fill, kinds in enumerate(fills):
        case.refill()
        for lane in range(4):
            for slot, kind in enumerate(kinds):
                index = 8 * fill + 2 * lane + slot
                if kind != "packed":
                    other_block(case, kind, index, lane)
                    continue

                # An NR block that follows a packed block into another lane waits for its turbo beats, which the
                # interface bounds by the packed block's rows
                rows = 5 + (count + lane) % 6
                packed_fill_block(case, count, rows, lane)
                count += 1


def packed_fill_block(case, index, rows, lane):
    """A packed block with row 1 of its first columns null, and row 2 where N_D + F > 64, read from rv 1 to 3."""
    dummy = 4 + 8 * ((index + lane) % 4)
    k = 32 * rows - 4 - dummy
    f = 33 - dummy + (7 * index) % (31 + dummy)
    ncb = (96 * rows, 96 * rows - 1, 96 * rows - 2, 64 * rows + 1, 48 * rows + 3, 32 * rows + 5)[index % 6]
    packed_block(case, k, f, ncb, rv=1 + index % 3, qm=(2, 4, 6, 8)[(index + lane) % 4], first=index % 3 == 0,
                 minimum_bits=FILL_BITS)


def other_block(case, kind, index, lane):
    """An NR block or a turbo block of 11 rows or more."""
    qm = (2, 4, 8)[index % 3]
    e = FILL_BITS + 8 * (7 * index % 50)
    if kind == "nr":
        mode = MODE_BG1 if index % 2 == 0 else MODE_BG2
        case.nr(mode, (8, 16, 32, 64)[lane], e=e, rv=index % 4, qm=qm, f=3 * index % 40)
    else:
        k = (320, 512, 1056, 2048)[(index + lane) % 4]
        case.lte(k, e=e, rv=index % 4, qm=qm, f=index % 64)


def packed_corners(case):
    """Packed blocks with the sparsest streams and with buffers cut inside the last interlaced column."""
    # K = 40 with 38 and 39 filler bits at every Qm and rv
    for f in (38, 39):
        for qm in (2, 4, 6, 8):
            for rv in range(4):
                packed_block(case, 40, f, 192, rv, qm, first=rv == 0)

    # end the buffer one and two positions before 96 R at every packed row count
    pick = random.Random(12)
    for rows in range(2, 11):
        for cut in (1, 2):
            k = max(40, 32 * rows - 8 - 8 * pick.randrange(4))
            f = pick.randrange(0, min(63, k - 1) + 1)
            packed_block(case, k, f, 96 * rows - cut, rv=(rows + cut) % 4, qm=(2, 4, 6, 8)[(rows + 2 * cut) % 4])

    # start at rv 3 in a buffer of 32 R + 1 bits, whose one position from k0 on is the null row 0 of v1, so that
    # the block starts at stream bit 0
    for rows, f in ((2, 0), (5, 20), (10, 63)):
        packed_block(case, 32 * rows - 16, f, 32 * rows + 1, rv=3, qm=(4, 6, 8)[rows % 3])


def turbo_drain(case):
    """Turbo blocks of several sizes, each followed by an NR block that lands in the same lane."""
    for index, k in enumerate([264, 40, 440, 152, 1056, 224, 2016, 3072, 6144]):
        case.lte(k, e=96 + 24 * index, rv=index % 4, qm=2, first=True)
        case.nr(MODE_BG2, 64, e=96, rv=index % 4, qm=2, f=case.random.randrange(0, 100))


def nr_wide(case):
    """Large NR buffers with every pointer high in both sets, and E at the top of its range."""
    # repeat each shape so that it lands in both buffer sets, every Qm 8 pointer from word 256 on at rv 3
    shapes = [
        (384, 3, 8, 3840, 60),
        (352, 3, 8, 3840, 120),
        (384, 2, 8, 7440, 60),
        (352, 2, 8, 9544, 200),
        (352, 3, 6, 2520, 30),
        (384, 3, 6, 2880, 0),
    ]
    for zc, rv, qm, e, f in shapes:
        for repeat in range(2):
            case.nr(MODE_BG1, zc, e=e, rv=rv, qm=qm, f=f, first=repeat == 0)

    # set bits 17 and 16 of E at Qm 8, with pointer 7 from word 256 on, and bit 16 at Qm 6
    case.nr(MODE_BG1, 384, e=196616, rv=3, qm=8, f=100, first=True)
    case.nr(MODE_BG1, 352, e=65538, rv=2, qm=6, f=40, first=True)


def short(case):
    """A few small blocks of both modes."""
    case.lte(40, e=96, rv=0, qm=2, first=True)
    case.nr(MODE_BG2, 4, e=160, rv=1, qm=4)
    case.lte(104, e=120, rv=2, qm=6, f=8)
    case.nr(MODE_BG1, 8, e=256, rv=3, qm=8, first=True)
    case.lte(64, e=200, rv=1, qm=4)
    case.nr(MODE_BG2, 6, e=90, rv=0, qm=2, f=6)


def queue_full(case):
    """The blocks of short, then a burst of eight short NR blocks that fills the descriptor queue."""
    short(case)
    queue_burst(case)


def queue_burst(case):
    """The apb run's burst group after a refill point: eight NR blocks of one data beat each."""
    # one data beat each, so that eight descriptors arrive before the parameter unit frees the first entry
    case.refill()
    for index in range(8):
        qm = (2, 4, 6, 8)[index % 4]
        case.nr(MODE_BG2, 2, e=qm * case.random.randrange(6, 25), rv=index % 4, qm=qm,
                ncb=case.random.randrange(20, 65), f=case.random.randrange(0, 8), first=index == 0)


# Long NR blocks of 200 to 396 data beats: base graph, Zc and Ncb
LONG_NR_SHAPES = (
    (MODE_BG1, 384, 25344),
    (MODE_BG1, 352, 19712),
    (MODE_BG2, 384, 19200),
    (MODE_BG1, 384, 16384),
    (MODE_BG1, 320, 21120),
    (MODE_BG2, 352, 14080),
    (MODE_BG1, 384, 12800),
    (MODE_BG1, 352, 23232),
)


def nr_ingest_disable(case):
    """Long NR blocks back to back, so that the apb run clears CONTROL bit 0 inside NR data, then its burst group."""
    # keep E small, so that the lanes never hold back the ingest and the traffic is NR data in every cycle but the
    # two descriptor beats of each block
    for index, (mode, zc, ncb) in enumerate(LONG_NR_SHAPES):
        qm = (2, 4, 6, 8)[index % 4]
        case.nr(mode, zc, e=qm * case.random.randrange(100, 400), rv=index % 4, qm=qm, ncb=ncb,
                f=case.random.randrange(0, 200), first=index % 3 == 0)
    queue_burst(case)


# Turbo blocks of 11 rows and more, read by the column path. At these rows every cut of an interlaced column is
# taken, in any of the first columns of the pair sequence given with each. R = 31 takes only the first 8, to keep the
# case short.
COLUMN_CUT_ROWS = ((11, 32), (12, 32), (14, 32), (31, 8))

# At these rows a few cuts are taken, the extremes among them
COLUMN_CUT_SAMPLED_ROWS = (20, 47, 97, 193)

# Passes over the buffer when the cut keeps fewer non-null bits than a beat, and when it keeps a beat or more
SPARSE_CUT_PASSES = 6
FULL_CUT_PASSES = 2

# Marks a cut that takes the buffer with the fewest non-null bits in it
FEWEST = -1


def turbo_sizes(rows):
    """Every K of a row count."""
    return [k for k in range(40, 6145, 8) if lte_rows(k) == rows]


def column_cut_choices(rows, columns):
    """Every K and F of a row count with the first columns of the pair sequence, and the buffer of each K and F."""
    choices = []
    for k in turbo_sizes(rows):
        zeros = [0] * (k + 4)
        for f in range(min(63, k - 1) + 1):
            buffer = lte.circular_buffer(zeros, zeros, zeros, k, f)
            for column in range(columns):
                choices.append((k, f, column, buffer))
    return choices


def column_cuts(case, rows, cuts, pick, index, columns, smallest=False):
    """One block for each cut c = (Ncb - 32 R) mod 2 R and the non-null bits that it must keep (None for any).

    With smallest set, the block takes the first column of the pair sequence that gives those bits, to keep Ncb and
    E small at large R.
    """
    choices = column_cut_choices(rows, columns)
    for cut, wanted in cuts:
        scored = []
        for k, f, column, buffer in choices:
            ncb = 32 * rows + 2 * rows * column + cut
            scored.append((sum(bit is not None for bit in buffer[ncb - cut:ncb]), column, k, f, ncb))
        if wanted == FEWEST:
            wanted = min(score[0] for score in scored)
        if wanted is not None:
            scored = [score for score in scored if score[0] == wanted]
        if not scored:
            raise ValueError(f"no buffer of {rows} rows keeps {wanted} non-null bits in a cut of {cut}")
        if smallest:
            first = min(score[1] for score in scored)
            scored = [score for score in scored if score[1] == first]
        bits, _, k, f, ncb = pick.choice(scored)

        # read a sparse cut on six passes, since each pass can lose a cycle at it
        qm = (2, 4, 6, 8)[index % 4]
        passes = SPARSE_CUT_PASSES if bits < 8 else FULL_CUT_PASSES
        e = qm * -(-passes * lte_positions(k, f, ncb) // qm)
        case.lte(k, e=e, rv=index // 4 % 4, qm=qm, f=f, ncb=ncb, first=True)
        index += 1
    return index


def turbo_column_cut(case):
    """Turbo blocks of 11 rows and more whose Ncb cuts an interlaced column, at every cut, one at a time."""
    # give the latency run its NR block
    case.nr(MODE_BG1, 8, e=800, rv=0, qm=2, first=True)

    # end the buffer of K = 416 4 positions into column 5, 2 of them NULL, and 7 into column 2, and that of K = 968
    # one position into column 15, at every Qm that E allows
    case.lte(416, e=3312, rv=0, qm=8, ncb=592, first=True)
    for qm in (2, 4, 6):
        case.lte(416, e=5676, rv=0, qm=qm, ncb=511, first=True)
    for qm in (2, 6):
        case.lte(968, e=9906, rv=0, qm=qm, ncb=1923, first=True)

    # cut every position of a column pair with the odd cuts at their sparsest. Keep a single non-null bit in cuts
    # of 1 to 5 positions, and only NULL positions in cuts of 1 to 3.
    pick = random.Random(13)
    index = 0
    for rows, columns in COLUMN_CUT_ROWS:
        cuts = [(1, 1), (2, 0), (3, 1), (4, 1), (5, 1)]
        cuts += [(cut, FEWEST if cut % 2 else None) for cut in range(6, 2 * rows)]
        cuts += [(1, 0), (2, 1), (3, 0)]
        index = column_cuts(case, rows, cuts, pick, index, columns)

    # take the extremes, sparse cuts and a cut drawn between them at larger R
    for rows in COLUMN_CUT_SAMPLED_ROWS:
        cuts = [(1, 1), (2, 0), (5, 1), (7, FEWEST), (pick.randrange(8, 2 * rows - 2), None), (2 * rows - 2, None),
                (2 * rows - 1, None)]
        index = column_cuts(case, rows, cuts, pick, index, 32, smallest=True)


def latency_column_cut(case):
    """The blocks of latency, then turbo blocks whose Ncb cuts an interlaced column, one at a time in lane 0."""
    latency(case)

    # end a buffer 4 positions into column 5, then take cuts that keep a single non-null bit or only NULL positions,
    # within the 60,000 output beats that a case of the bench may hold
    case.lte(416, e=3312, rv=0, qm=8, ncb=592, first=True)
    pick = random.Random(15)
    index = 0
    for rows, cuts in ((11, [(4, 1), (2, 0)]), (14, [(3, 1)]), (31, [(5, 1)])):
        index = column_cuts(case, rows, cuts, pick, index, 32, smallest=True)


# Turbo blocks at K = 320 whose Ncb cuts interlaced column 0, where a wrapping beat pops two column queue entries
# while the column walk adds one a cycle: F, Ncb, rv, Qm and E
CUT_REFILL_BLOCKS = (
    (63, 356, 1, 8, 5240),
    (63, 357, 0, 2, 5240),
    (63, 356, 2, 8, 5240),
    (63, 357, 3, 8, 10480),
    (63, 357, 3, 4, 10480),
)


def turbo_cut_refill(case):
    """Turbo blocks of 11 rows cut inside interlaced column 0, read 20 to 40 times over, one at a time."""
    # give the latency run its NR block
    case.nr(MODE_BG1, 8, e=800, rv=0, qm=2, first=True)

    # take the blocks that lose cycles behind the cut column
    for f, ncb, rv, qm, e in CUT_REFILL_BLOCKS:
        case.lte(320, e=e, rv=rv, qm=qm, f=f, ncb=ncb, first=True)

    # take their neighbours in F, Ncb, rv and Qm
    index = 0
    for f in (62, 63):
        for ncb in (356, 357, 358):
            for rv in range(4):
                qm = (2, 4, 8)[index % 3]
                passes = 20 + 10 * (index // 3 % 3)
                e = qm * -(-passes * lte_positions(320, f, ncb) // qm)
                case.lte(320, e=e, rv=rv, qm=qm, f=f, ncb=ncb, first=True)
                index += 1


# Turbo blocks at K = 320 that lost 5 to 8 cycles with the cut a few positions into interlaced column 0: F, Ncb, rv,
# Qm and E
CUT_SWEEP_BLOCKS = (
    (63, 356, 1, 8, 5240),
    (63, 355, 0, 8, 6264),
    (63, 354, 3, 8, 6264),
)

# F and Ncb of the sweep, and its passes over the buffer at Qm 8 and at the lower Qm
CUT_SWEEP_FILLERS = (62, 63)
CUT_SWEEP_BUFFERS = range(353, 359)
CUT_SWEEP_PASSES = 24
CUT_SWEEP_LOW_PASSES = (20, 25, 30)

# Long blocks read 48 to 100 times over, which a column walk losing one cycle in 8 passes leaves more than 3 cycles
# over: F, Ncb, rv, Qm and passes
CUT_SWEEP_LONG_BLOCKS = (
    (61, 353, 0, 8, 48),
    (61, 353, 3, 8, 48),
    (63, 358, 0, 8, 48),
    (63, 358, 3, 8, 48),
    (63, 353, 2, 8, 100),
    (62, 355, 1, 4, 64),
    (62, 355, 2, 2, 64),
)


def turbo_cut_sweep(case):
    """Turbo blocks of K = 320 cut 1 to 6 positions into interlaced column 0, at every rv and Qm, one at a time."""
    # give the latency run its NR block
    case.nr(MODE_BG1, 8, e=800, rv=0, qm=2, first=True)

    # take the blocks that lost the most cycles
    for f, ncb, rv, qm, e in CUT_SWEEP_BLOCKS:
        case.lte(320, e=e, rv=rv, qm=qm, f=f, ncb=ncb, first=True)

    # sweep F, Ncb and rv at Qm 8, leaving out the blocks above
    for f in CUT_SWEEP_FILLERS:
        for ncb in CUT_SWEEP_BUFFERS:
            for rv in range(4):
                e = 8 * -(-CUT_SWEEP_PASSES * lte_positions(320, f, ncb) // 8)
                if (f, ncb, rv, 8, e) not in CUT_SWEEP_BLOCKS:
                    case.lte(320, e=e, rv=rv, qm=8, f=f, ncb=ncb, first=True)

    # repeat F and Ncb at the lower Qm, turning rv and the passes over them
    for shift, qm in enumerate((6, 4, 2)):
        index = shift
        for f in CUT_SWEEP_FILLERS:
            for ncb in CUT_SWEEP_BUFFERS:
                passes = CUT_SWEEP_LOW_PASSES[index % 3]
                e = qm * -(-passes * lte_positions(320, f, ncb) // qm)
                case.lte(320, e=e, rv=index % 4, qm=qm, f=f, ncb=ncb, first=True)
                index += 1

    # end on the long blocks
    for f, ncb, rv, qm, passes in CUT_SWEEP_LONG_BLOCKS:
        e = qm * -(-passes * lte_positions(320, f, ncb) // qm)
        case.lte(320, e=e, rv=rv, qm=qm, f=f, ncb=ncb, first=True)


def selected_positions(k, f, ncb, rv):
    """Buffer positions of one pass of a turbo block in reading order from k0."""
    zeros = [0] * (k + 4)
    buffer = lte.circular_buffer(zeros, zeros, zeros, k, f)
    return selection_order(buffer, lte.k0(rv, ncb, lte_rows(k)) % ncb, ncb)


def wrap_beats(k, f, ncb, rv, qm, e):
    """Beats of a turbo block that hold the last bit before a wrap of the buffer and the first after it."""
    order = selected_positions(k, f, ncb, rv)
    width = beat_width(qm)
    beats = set()
    for bit in range(1, e):
        if order[bit % len(order)] < order[(bit - 1) % len(order)] and bit % width:
            beats.add(bit // width)
    return beats


def chain_e(k, f, ncb, rv, qm, end, minimum_bits):
    """Smallest E of at least minimum_bits whose wrapping beat is the last beat, or the one before it."""
    order = selected_positions(k, f, ncb, rv)
    width = beat_width(qm)
    first_wrap = order.index(min(order))
    offset = 0 if end == "last" else width
    bit = first_wrap
    while True:
        if bit >= minimum_bits and bit % width:
            e = width * -(-bit // width) + offset
            if e // width - (1 if end == "last" else 2) in wrap_beats(k, f, ncb, rv, qm, e):
                return e
        bit += len(order)


# Back-to-back turbo blocks of the chain case: rows, cut c = (Ncb - 32 R) mod 2 R, the non-null bits that the cut
# keeps, and where the last wrap of the block falls
CHAIN_BLOCKS = (
    (11, 1, 1, "last"),
    (12, 2, 2, "before"),
    (14, 3, 1, "last"),
    (11, 4, 2, "before"),
    (20, 1, 1, "before"),
    (12, 5, 1, "last"),
    (11, 2, 1, "last"),
    (31, 2, 2, "before"),
    (14, 6, 2, "last"),
    (11, 7, FEWEST, "before"),
    (12, 1, 1, "last"),
    (20, 2, 2, "last"),
    (11, 13, None, "before"),
    (14, 1, 1, "before"),
    (31, 1, 1, "last"),
    (12, 4, 2, "last"),
    (11, 3, 2, "last"),
    (14, 2, 2, "before"),
    (12, 9, None, "last"),
    (11, 5, 1, "before"),
    (20, 3, 1, "last"),
    (12, 3, 1, "before"),
    (11, 6, 2, "last"),
    (14, 4, 1, "last"),
)

# After the fill a lane's next block lies 3 to 5 descriptors on in the stream, as the lanes free in turn, and 4 to 7
# on from a lane's second block of the fill. A chain block's Qm differs from those of the blocks 3 to 5 before it,
# and from the block before it in the fill, and where a width is left, from those 6 and 7 before it.
CHAIN_QM = (2, 6, 4, 8)
CHAIN_LANE_STEPS = (3, 4, 5)
CHAIN_FAR_STEPS = (6, 7)

# Beats that a chain block takes at least. Blocks of about the same length free the lanes in turn, and each takes
# far longer than the ingest of a block, so that the next block of a lane is in before the current one ends.
CHAIN_BEATS = 640


def turbo_cut_chain(case):
    """Long turbo blocks with cut buffers back to back in every lane, each ending on or just after a wrapping beat."""
    pick = random.Random(16)
    widths = []
    for index, (rows, cut, wanted, end) in enumerate(CHAIN_BLOCKS):
        scored = []
        for k, f, column, buffer in column_cut_choices(rows, 4):
            ncb = 32 * rows + 2 * rows * column + cut
            scored.append((sum(bit is not None for bit in buffer[ncb - cut:ncb]), k, f, ncb))
        if wanted == FEWEST:
            wanted = min(score[0] for score in scored)
        if wanted is not None:
            scored = [score for score in scored if score[0] == wanted]
        _, k, f, ncb = pick.choice(scored)

        # end the block on its wrapping beat or one beat after it
        taken = {widths[index - step] for step in CHAIN_LANE_STEPS if step <= index}
        if index < 8 and index % 2:
            taken.add(widths[index - 1])
        far = {widths[index - step] for step in CHAIN_FAR_STEPS if step <= index}
        free = [qm for qm in CHAIN_QM[index % 4:] + CHAIN_QM[:index % 4] if qm not in taken]
        qm = ([qm for qm in free if qm not in far] or free)[0]
        widths.append(qm)
        rv = index % 4
        e = chain_e(k, f, ncb, rv, qm, end, CHAIN_BEATS * beat_width(qm))
        case.lte(k, e=e, rv=rv, qm=qm, f=f, ncb=ncb, first=index % 4 == 0)


CASES = {
    "workload": (workload, 101),
    "lte_sweep": (lte_sweep, 102),
    "nr_sweep": (nr_sweep, 103),
    "qm_mix": (qm_mix, 104),
    "malformed": (malformed, 105),
    "latency": (latency, 106),
    "short": (short, 107),
    "nr_short_prefix": (nr_short_prefix, 108),
    "turbo_short_rate": (turbo_short_rate, 109),
    "nr_prefix_mid": (nr_prefix_mid, 110),
    "nr_wide": (nr_wide, 111),
    "queue_full": (queue_full, 112),
    "nr_ingest_disable": (nr_ingest_disable, 113),
    "turbo_column_cut": (turbo_column_cut, 114),
    "latency_column_cut": (latency_column_cut, 106),
    "turbo_cut_refill": (turbo_cut_refill, 115),
    "turbo_cut_chain": (turbo_cut_chain, 116),
    "turbo_cut_sweep": (turbo_cut_sweep, 117),
}


def build_case(name):
    """The case's builder and the expected results of its descriptors."""
    function, seed = CASES[name]
    case = CaseBuilder(seed)
    function(case)
    results = subsystem.run(case.beats)
    checks = [result.checks for result in results]
    if checks != case.expected_checks:
        raise ValueError(f"{name}: model checks {checks} differ from the planned {case.expected_checks}")
    return case, results


# Cases that the lane testbench also takes, every accepted block in order into one lane
LANE_CASES = ("workload", "lte_sweep", "nr_sweep", "qm_mix", "malformed", "latency", "short", "turbo_short_rate",
              "nr_wide", "latency_column_cut")


def lane_files(beats):
    """Text of the lane vector files of a case."""
    return lane.case_files(lane.lane_blocks(beats))


def write_lane_case(name, beats):
    directory = os.path.join(LANE_DIR, name)
    os.makedirs(directory, exist_ok=True)
    counts = {}
    for file, lines in lane_files(beats).items():
        with open(os.path.join(directory, file), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        counts[file] = len(lines) - 1
    print(f"{os.path.relpath(directory, ROOT)}: "
          + ", ".join(f"{key} {value}" for key, value in counts.items()))


def build(name):
    """Beats and expected results of one case."""
    case, results = build_case(name)
    return case.beats, results


def refill_lines(refills):
    """Text of refills.hex: a count line, then the descriptor index of each refill."""
    return [f"{len(refills):0{REFILL_DIGITS}x}"] + [f"{index:0{REFILL_DIGITS}x}" for index in refills]


def summary(beats, results):
    accepted = [r for r in results if not r.dropped]
    return {
        "descriptors": len(results),
        "dropped": len(results) - len(accepted),
        "length_errors": sum(r.length_error for r in accepted),
        "input_beats": len(beats),
        "output_beats": sum(-(-r.desc.e // beat_width(r.desc.qm)) for r in accepted),
        "words": sum(len(r.words) for r in accepted),
    }


def main(names):
    for name in names or CASES:
        case, results = build_case(name)
        beats = case.beats
        directory = os.path.join(CASES_DIR, name)
        hexfiles.write_case(directory, beats, results)
        with open(os.path.join(directory, "refills.hex"), "w") as handle:
            handle.write("\n".join(refill_lines(case.refills)) + "\n")
        counts = summary(beats, results)
        counts["refills"] = len(case.refills)
        print(f"{os.path.relpath(directory, ROOT)}: "
              + ", ".join(f"{key} {value}" for key, value in counts.items()))
        if name in LANE_CASES:
            write_lane_case(name, beats)


if __name__ == "__main__":
    main(sys.argv[1:])
