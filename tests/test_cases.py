"""Generated bench vector checks."""

import os

import pytest

import gen_cases
from rmmodel import descriptor, gold, hexfiles, lane, lte, subsystem
from rmmodel.descriptor import MODE_BG1, lte_rows
from rmmodel.ingest import Beat
from rmmodel.layout import block_conflicts, nr_start_words, start_read_conflicts
from rmmodel.packing import beat_width, keep_mask, pack

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
# Keep each case small enough that the bench's runs together stay within the sign-off command's 40 s
MAX_OUTPUT_BEATS = 60000

# Cases that only a make rate target runs, outside the sign-off benches
RATE_ONLY_CASES = ("turbo_column_cut", "turbo_cut_refill", "turbo_cut_sweep")

# The sweep runs keep the mapper port closed until eight blocks are in. A lane's first block must outlast the
# beats that the output partition can take while the port is closed, or the lane frees and takes a third block.
FILL_BLOCKS = 8
FILL_HOLD_BEATS = 64


@pytest.fixture(scope="module")
def built():
    return {name: gen_cases.build(name) for name in gen_cases.CASES}


def read_case(name):
    return {file: hexfiles.read_values(os.path.join(CASES_DIR, name, file))
            for file in ("input.hex", "expect.hex", "blocks.hex", "checks.hex")}


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_files_are_current(built, name):
    beats, results = built[name]
    for file, lines in hexfiles.case_files(beats, results).items():
        with open(os.path.join(CASES_DIR, name, file)) as handle:
            assert handle.read().split() == lines, f"{name}/{file} is stale: run model/gen_cases.py"


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_refills_are_current(name):
    case, _ = gen_cases.build_case(name)
    with open(os.path.join(CASES_DIR, name, "refills.hex")) as handle:
        assert handle.read().split() == gen_cases.refill_lines(case.refills), f"{name}/refills.hex is stale"


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_files_reproduce_from_input(name):
    files = read_case(name)
    beats = [Beat(v & (2 ** 64 - 1), bool(v >> 64 & 1), bool(v >> 65 & 1)) for v in files["input.hex"]]
    assert all(v >> 66 == 0 for v in files["input.hex"])
    results = subsystem.run(beats)
    assert [hexfiles.word_value(w) for r in results for w in r.words] == files["expect.hex"]
    assert [hexfiles.block_value(r) for r in results] == files["blocks.hex"]


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_block_records_match_words(name):
    files = read_case(name)
    words = iter(files["expect.hex"])
    for index, record in enumerate(files["blocks.hex"]):
        dropped, tag, count = record >> 60 & 1, record >> 48 & 0x3F, record >> 32 & 0xFFFF
        qm, e = record >> 54 & 0xF, record & 0x3FFFF
        conflicts = record >> 18 & 0xF
        assert tag == index % 64
        assert record >> 22 & 0x7F == 0
        if dropped:
            assert count == 0 and conflicts == 0
            continue
        assert conflicts < qm
        block = [next(words) for _ in range(count)]
        users = [w >> 73 for w in block]
        sizes = [u & 0x7F for u in users]
        assert sum(sizes) == e
        assert sizes[0] == min(e, 2 * beat_width(qm))
        assert [u >> 9 & 0x3F for u in users] == [tag] * count
        assert [u >> 7 & 3 for u in users] == [0] * count
        assert [u >> 15 for u in users] == [1] + [0] * (count - 1)
        assert [w >> 64 & 1 for w in block] == [0] * (count - 1) + [1]
        assert [w >> 65 & 0xFF for w in block] == [keep_mask(n) for n in sizes]
    assert next(words, None) is None


@pytest.mark.parametrize("name", [name for name in gen_cases.CASES if name not in RATE_ONLY_CASES])
def test_case_size(built, name):
    beats, results = built[name]
    assert gen_cases.summary(beats, results)["output_beats"] <= MAX_OUTPUT_BEATS


def test_workload_keeps_lanes_busy(built):
    _, results = built["workload"]
    assert len(results) == 24
    for result in results:
        desc = result.desc
        assert desc.mode == MODE_BG1 and desc.qm in (2, 4, 8)
        assert desc.e >= 4 * 8 * (desc.ncb / 64 + 2)
    assert sum(r.desc.first for r in results) >= 3


def test_latency_has_crowded_starts(built):
    _, results = built["latency"]
    nr_blocks = [r.desc for r in results if r.desc.is_nr]
    conflicts = [start_read_conflicts(nr_start_words(desc)) for desc in nr_blocks if desc.qm == 8]
    assert max(conflicts) >= 3
    assert all(block_conflicts(r.desc) == 0 for r in results if r.desc.is_lte)
    assert any(d.e == 16384 and d.rv == 2 and d.qm == 8 for d in nr_blocks)
    assert {r.desc.qm for r in results if r.desc.is_lte} == {2, 4, 6, 8}
    assert {d.qm for d in nr_blocks} == {2, 4, 6, 8}


def test_latency_reads_v0_alone_in_both_sets(built):
    _, results = built["latency"]
    positions = [index for index, r in enumerate(results)
                 if r.desc.is_lte and 320 <= r.desc.k <= 344 and r.desc.ncb == 32 * lte_rows(r.desc.k)]
    assert {index % 2 for index in positions} == {0, 1}


@pytest.mark.parametrize("name", ["lte_sweep", "nr_sweep"])
def test_sweep_fills_every_lane(name):
    case, results = gen_cases.build_case(name)
    assert case.refills == sorted(set(case.refills))
    for start in [0] + case.refills:
        group = results[start:start + FILL_BLOCKS]
        assert len(group) == FILL_BLOCKS
        assert all(not r.dropped for r in group)
        for first in range(0, FILL_BLOCKS, 2):
            desc = group[first].desc
            assert -(-desc.e // beat_width(desc.qm)) >= FILL_HOLD_BEATS


@pytest.mark.parametrize("name", [name for name in gen_cases.CASES
                                  if name not in ("lte_sweep", "nr_sweep", "queue_full", "nr_ingest_disable")])
def test_only_sweeps_refill(name):
    case, _ = gen_cases.build_case(name)
    assert case.refills == []


# The apb run sends the group after the refill point of queue_full into idle lanes, again and again. Eight
# descriptors must arrive before the parameter unit releases the first, so each block has one data beat.
@pytest.mark.parametrize("name", ["queue_full", "nr_ingest_disable"])
def test_queue_full_burst(name):
    case, results = gen_cases.build_case(name)
    assert len(case.refills) == 1
    group = results[case.refills[0]:]
    assert len(group) == FILL_BLOCKS
    assert all(not r.dropped and r.desc.is_nr for r in group)
    assert all(-(-r.desc.ncb // 64) == 1 for r in group)
    assert len({r.desc.tag for r in group}) == FILL_BLOCKS


# The apb run clears CONTROL bit 0 while this case's traffic runs and reads STATUS bit 4 400 cycles later, so
# every block of the traffic is an NR block of at least 200 data beats and at most a full buffer
LONG_NR_BEATS = (200, 396)


def test_nr_ingest_disable_sends_long_nr_blocks():
    case, results = gen_cases.build_case("nr_ingest_disable")
    traffic = results[:case.refills[0]]
    assert len(traffic) == len(gen_cases.LONG_NR_SHAPES)
    for result in traffic:
        desc = result.desc
        assert desc.is_nr and not result.dropped and not result.length_error
        assert LONG_NR_BEATS[0] <= descriptor.expected_data_beats(desc) <= LONG_NR_BEATS[1]
    assert {r.desc.qm for r in traffic} == {2, 4, 6, 8}


def column_cut(desc):
    """Cut c = (Ncb - 32 R) mod 2 R of a turbo block and the non-null bits of its cut column."""
    rows = lte_rows(desc.k)
    cut = (desc.ncb - 32 * rows) % (2 * rows)
    zeros = [0] * (desc.k + 4)
    buffer = lte.circular_buffer(zeros, zeros, zeros, desc.k, desc.f)
    return cut, sum(bit is not None for bit in buffer[desc.ncb - cut:desc.ncb])


def test_turbo_column_cut_covers_every_cut(built):
    _, results = built["turbo_column_cut"]
    assert all(r.desc.first and not r.dropped for r in results)
    turbo = [r.desc for r in results if r.desc.is_lte]
    assert all(lte_rows(desc.k) >= 11 for desc in turbo)
    assert {desc.qm for desc in turbo} == {2, 4, 6, 8}
    assert {desc.rv for desc in turbo} == set(range(4))
    for reported in ((416, 592, 3312), (416, 511, 5676), (968, 1923, 9906)):
        assert any((desc.k, desc.ncb, desc.e) == reported for desc in turbo)
    cuts = {}
    for desc in turbo:
        cut, bits = column_cut(desc)
        cuts.setdefault(lte_rows(desc.k), set()).add((cut, bits))
        assert desc.e >= 2 * gen_cases.lte_positions(desc.k, desc.f, desc.ncb)
    for rows, _ in gen_cases.COLUMN_CUT_ROWS:
        assert {cut for cut, _ in cuts[rows]} == set(range(1, 2 * rows))
        assert {cut for cut, bits in cuts[rows] if bits == 0} >= {1, 2, 3}
        assert {cut for cut, bits in cuts[rows] if bits == 1} >= {1, 2, 3, 4, 5}
    for rows in gen_cases.COLUMN_CUT_SAMPLED_ROWS:
        assert {(1, 1), (2, 0)} <= cuts[rows]
        assert {cut for cut, _ in cuts[rows]} >= {1, 2, 2 * rows - 2, 2 * rows - 1}


def test_latency_column_cut_starts_with_latency(built):
    beats, results = built["latency_column_cut"]
    latency_beats, latency_results = built["latency"]
    assert beats[:len(latency_beats)] == latency_beats
    assert [r.words for r in results[:len(latency_results)]] == [r.words for r in latency_results]
    added = [r.desc for r in results[len(latency_results):]]
    assert added and all(desc.is_lte and desc.first and lte_rows(desc.k) >= 11 for desc in added)
    assert all(column_cut(desc)[1] < 8 for desc in added)


def test_turbo_cut_refill_cuts_column_zero(built):
    _, results = built["turbo_cut_refill"]
    assert all(r.desc.first and not r.dropped for r in results)
    turbo = [r.desc for r in results if r.desc.is_lte]
    for f, ncb, rv, qm, e in gen_cases.CUT_REFILL_BLOCKS:
        assert any((desc.f, desc.ncb, desc.rv, desc.qm, desc.e) == (f, ncb, rv, qm, e) for desc in turbo)
    assert all(desc.k == 320 and 32 * 11 < desc.ncb < 34 * 11 for desc in turbo)
    assert {(desc.f, desc.ncb, desc.rv) for desc in turbo} == {(f, ncb, rv) for f in (62, 63)
                                                               for ncb in (356, 357, 358) for rv in range(4)}
    assert {desc.qm for desc in turbo} == {2, 4, 8}
    for desc in turbo:
        passes = desc.e / gen_cases.lte_positions(desc.k, desc.f, desc.ncb)
        assert 20 <= passes <= 40 + 1


def test_turbo_cut_sweep_cuts_column_zero(built):
    _, results = built["turbo_cut_sweep"]
    assert all(r.desc.first and not r.dropped for r in results)
    turbo = [r.desc for r in results if r.desc.is_lte]
    assert len(results) == 93 and len(turbo) == 92
    assert all(desc.k == 320 and 353 <= desc.ncb <= 358 and desc.e % desc.qm == 0 for desc in turbo)

    # the case ends on the long blocks, in their order
    long_blocks = turbo[-len(gen_cases.CUT_SWEEP_LONG_BLOCKS):]
    turbo = turbo[:-len(gen_cases.CUT_SWEEP_LONG_BLOCKS)]
    for desc, (f, ncb, rv, qm, passes) in zip(long_blocks, gen_cases.CUT_SWEEP_LONG_BLOCKS):
        assert (desc.f, desc.ncb, desc.rv, desc.qm) == (f, ncb, rv, qm)
        positions = gen_cases.lte_positions(desc.k, desc.f, desc.ncb)
        assert passes >= 40 and passes * positions <= desc.e < passes * positions + qm
        assert desc.e < 2 ** 18

    # the sweep before them
    for f, ncb, rv, qm, e in gen_cases.CUT_SWEEP_BLOCKS:
        assert any((desc.f, desc.ncb, desc.rv, desc.qm, desc.e) == (f, ncb, rv, qm, e) for desc in turbo)
    grid = {(f, ncb) for f in (62, 63) for ncb in range(353, 359)}
    every_rv = {(f, ncb, rv) for f, ncb in grid for rv in range(4)}
    assert {(desc.f, desc.ncb, desc.rv) for desc in turbo if desc.qm == 8} == every_rv
    for qm in (6, 4, 2):
        assert {(desc.f, desc.ncb) for desc in turbo if desc.qm == qm} == grid
        assert {desc.rv for desc in turbo if desc.qm == qm} == set(range(4))
    for desc in turbo:
        passes = desc.e / gen_cases.lte_positions(desc.k, desc.f, desc.ncb)
        assert 20 <= passes <= 30 + 1


def test_turbo_cut_chain_ends_on_wrapping_beats(built):
    _, results = built["turbo_cut_chain"]
    assert len(results) == len(gen_cases.CHAIN_BLOCKS)
    assert all(r.desc.is_lte and not r.dropped for r in results)
    descs = [r.desc for r in results]
    cuts = [column_cut(desc) for desc in descs]
    assert {bits for _, bits in cuts} >= {1, 2}
    assert {lte_rows(desc.k) for desc in descs} >= {11, 12, 14, 20, 31}
    assert {desc.qm for desc in descs} == {2, 4, 6, 8}

    # every block's last wrap falls on its last beat or the one before it
    ends = set()
    for desc, (_, _, _, end) in zip(descs, gen_cases.CHAIN_BLOCKS):
        beats = -(-desc.e // beat_width(desc.qm))
        last = beats - 1 if end == "last" else beats - 2
        assert max(gen_cases.wrap_beats(desc.k, desc.f, desc.ncb, desc.rv, desc.qm, desc.e)) == last
        assert beats >= gen_cases.CHAIN_BEATS
        ends.add(end)
    assert ends == {"last", "before"}

    # blocks that can follow each other in a lane differ in cut and Qm
    for index, desc in enumerate(descs):
        steps = list(gen_cases.CHAIN_LANE_STEPS) + ([1] if index < 8 and index % 2 else [])
        for step in steps:
            if step <= index:
                other = descs[index - step]
                assert desc.qm != other.qm
                assert (lte_rows(desc.k), cuts[index][0]) != (lte_rows(other.k), cuts[index - step][0])


def test_malformed_covers_every_check(built):
    _, results = built["malformed"]
    dropped_bits = {r.checks for r in results if r.dropped}
    assert dropped_bits == {1 << bit for bit in range(7)}
    assert sum(r.length_error for r in results) == 4


def test_turbo_short_rate_covers_short_sizes(built):
    _, results = built["turbo_short_rate"]
    assert all(r.desc.first and not r.dropped for r in results)
    short_blocks = [r.desc for r in results if r.desc.is_lte and lte_rows(r.desc.k) < 11]
    for k in gen_cases.SHORT_TURBO_SIZES:
        rows = lte_rows(k)
        largest = min(63, k - 1)
        blocks = [desc for desc in short_blocks if desc.k == k]
        assert {desc.qm for desc in blocks} == {2, 4, 6}
        for corner in ((0, 96 * rows), (largest, 96 * rows), (0, 32 * rows), (largest, 32 * rows)):
            assert {desc.rv for desc in blocks if (desc.f, desc.ncb) == corner} == set(range(4))
        assert any(0 < desc.f < largest and 32 * rows < desc.ncb < 96 * rows for desc in blocks)
    assert {desc.k for desc in short_blocks} == set(gen_cases.SHORT_TURBO_SIZES)
    assert all(desc.e > gen_cases.lte_positions(desc.k, desc.f, desc.ncb) for desc in short_blocks)


def test_short_turbo_latency_blocks():
    case = gen_cases.CaseBuilder(1)
    gen_cases.short_turbo_latency(case)
    descs = [r.desc for r in subsystem.run(case.beats)]
    assert 12 <= len(descs) <= 20
    assert all(desc.is_lte and desc.first for desc in descs)
    sparse = [desc for desc in descs if desc.k == 40 and desc.f == 39 and desc.ncb < 96 * lte_rows(40)]
    assert {desc.qm for desc in sparse} == {2, 4, 6}
    assert {desc.rv for desc in sparse} == set(range(4))
    for k in (288, 312):
        assert {desc.f for desc in descs if desc.k == k} == {0, 63}


def read_lane_case(name):
    return {file: hexfiles.read_values(os.path.join(CASES_DIR, "lane", name, file))
            for file in ("ingest.hex", "params.hex", "emit.hex")}


@pytest.mark.parametrize("name", gen_cases.LANE_CASES)
def test_lane_files_are_current(built, name):
    beats, _ = built[name]
    for file, lines in gen_cases.lane_files(beats).items():
        with open(os.path.join(CASES_DIR, "lane", name, file)) as handle:
            assert handle.read().split() == lines, f"lane/{name}/{file} is stale: run model/gen_cases.py"


def test_lane_cases_are_listed():
    assert sorted(os.listdir(os.path.join(CASES_DIR, "lane"))) == sorted(gen_cases.LANE_CASES)


@pytest.mark.parametrize("name", gen_cases.LANE_CASES)
def test_lane_files_are_consistent(built, name):
    _, results = built[name]
    accepted = [r for r in results if not r.dropped]
    files = read_lane_case(name)
    assert len(files["params.hex"]) == len(accepted)

    # one header per block, then its data words, the last one marked
    headers = [index for index, value in enumerate(files["ingest.hex"]) if value >> 65 & 1]
    assert len(headers) == len(accepted)
    for number, start in enumerate(headers):
        stop = headers[number + 1] if number + 1 < len(headers) else len(files["ingest.hex"])
        marks = [value >> 64 & 3 for value in files["ingest.hex"][start:stop]]
        assert marks == [2] + [0] * (stop - start - 2) + [1]
        assert stop - start - 1 == descriptor.expected_data_beats(accepted[number].desc)

    # beats of b bits with the block's tag, the last one short
    beats = iter(files["emit.hex"])
    for result, record in zip(accepted, files["params.hex"]):
        desc = result.desc
        assert record >> 183 & 0x3F == desc.tag
        width = beat_width(desc.qm)
        count = -(-desc.e // width)
        block = [next(beats) for _ in range(count)]
        assert [value >> 14 for value in block] == [desc.tag] * count
        flags = [value >> 12 & 3 for value in block]
        assert flags == ([1] + [0] * (count - 2) + [2] if count > 1 else [3])
        sizes = [value >> 8 & 0xF for value in block]
        assert sizes[:-1] == [width] * (count - 1) and sum(sizes) == desc.e
        assert all(value & 0xFF < 1 << size for value, size in zip(block, sizes))
    assert next(beats, None) is None


@pytest.mark.parametrize("name", gen_cases.LANE_CASES)
def test_lane_beats_give_the_mapper_words(built, name):
    """Scrambled and packed, the lane's beats give the subsystem's words of each block."""
    beats, results = built[name]
    accepted = [r for r in results if not r.dropped]
    for result, block in zip(accepted, lane.lane_blocks(beats)):
        bits = [data >> position & 1 for data, size, _, _ in block.beats for position in range(size)]
        scrambled = gold.scramble(bits, result.desc.c_init, result.offset)
        assert pack(scrambled, result.desc.qm, result.desc.tag) == result.words


def test_lane_fields_reach_their_top_bits():
    """Every bit of E and of each pointer's start that a legal block can set is set in some lane vector."""
    largest_start = descriptor.nr_columns(MODE_BG1) * 384 - 1
    e_bits = set(range(1, 18))  # E is a multiple of an even Qm
    start_bits = set(range(largest_start.bit_length()))
    seen_e = 0
    seen_starts = [0] * 8
    for name in gen_cases.LANE_CASES:
        for record in read_lane_case(name)["params.hex"]:
            seen_e |= record >> 150 & (1 << 18) - 1
            for pointer in range(8):
                seen_starts[pointer] |= record >> 15 * pointer & (1 << 15) - 1
    assert {bit for bit in range(18) if seen_e >> bit & 1} >= e_bits
    for pointer, seen in enumerate(seen_starts):
        missing = {bit for bit in start_bits if not seen >> bit & 1}
        assert not missing, f"pointer {pointer} never starts with bits {sorted(missing)} set"
