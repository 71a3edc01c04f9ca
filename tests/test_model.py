"""Descriptor, ingest and packing checks."""

import random

import pytest

from rmmodel import descriptor, ingest, packing, params, subsystem
from rmmodel.descriptor import MODE_BG1, MODE_BG2, MODE_LTE, Descriptor, check_bits, decode, encode

GOOD_LTE = Descriptor(mode=MODE_LTE, k=104, f=0, e=400, rv=0, qm=2, ncb=384, c_init=5, tag=1)
GOOD_NR = Descriptor(mode=MODE_BG1, k=352, f=10, e=600, rv=1, qm=4, ncb=1056, zc=16, c_init=9, tag=2)


def test_descriptor_round_trip():
    rng = random.Random(41)
    for _ in range(200):
        desc = Descriptor(mode=rng.randrange(4), k=rng.randrange(1 << 14), f=rng.randrange(1 << 14),
                          e=rng.randrange(1 << 18), rv=rng.randrange(4), qm=rng.randrange(16),
                          ncb=rng.randrange(1 << 15), zc=rng.randrange(1 << 9),
                          c_init=rng.getrandbits(31), first=bool(rng.getrandbits(1)), tag=rng.randrange(64))
        assert decode(*encode(desc)) == desc


def test_descriptor_field_positions():
    beat0, beat1 = encode(Descriptor(mode=2, k=1, f=1, e=1, rv=1, qm=1, ncb=1, zc=1, c_init=1,
                                     first=True, tag=1))
    assert beat0 == (2 | 1 << 2 | 1 << 4 | 1 << 18 | 1 << 32 | 1 << 50 | 1 << 52 | 1 << 56)
    assert beat1 == (1 | 1 << 16 | 1 << 32)
    assert decode(beat0 | 1 << 3 | 3 << 62, beat1 | 1 << 15 | 1 << 31 | 1 << 63) == decode(beat0, beat1)
    with pytest.raises(ValueError):
        encode(Descriptor(mode=0, k=1 << 14, f=0, e=1, rv=0, qm=2, ncb=1))


@pytest.mark.parametrize("change, bit", [
    (dict(mode=3), descriptor.CHECK_MODE),
    (dict(qm=3, e=402), descriptor.CHECK_QM),
    (dict(qm=0), descriptor.CHECK_QM),
    (dict(e=402, qm=4), descriptor.CHECK_E),
    (dict(e=1, qm=2), descriptor.CHECK_E),
    (dict(e=0), descriptor.CHECK_E),
    (dict(k=100), descriptor.CHECK_K),
    (dict(k=32, ncb=128), descriptor.CHECK_K),
    (dict(f=64), descriptor.CHECK_F),
    (dict(ncb=127), descriptor.CHECK_NCB),
    (dict(ncb=385), descriptor.CHECK_NCB),
])
def test_lte_checks_one_at_a_time(change, bit):
    assert check_bits(GOOD_LTE) == 0
    fields = {**GOOD_LTE.__dict__, **change}
    assert check_bits(Descriptor(**fields)) == bit


@pytest.mark.parametrize("change, bit", [
    (dict(k=350), descriptor.CHECK_K),
    (dict(f=320), descriptor.CHECK_F),
    (dict(ncb=351), descriptor.CHECK_NCB),
    (dict(ncb=1057), descriptor.CHECK_NCB),
    (dict(mode=MODE_BG2, k=160, ncb=800), 0),
    (dict(mode=MODE_BG2, k=160, ncb=801), descriptor.CHECK_NCB),
    (dict(zc=17, k=374, ncb=1122), descriptor.CHECK_ZC),
    (dict(zc=1, k=22, f=0, ncb=66), descriptor.CHECK_ZC),
])
def test_nr_checks_one_at_a_time(change, bit):
    assert check_bits(GOOD_NR) == 0
    fields = {**GOOD_NR.__dict__, **change}
    assert check_bits(Descriptor(**fields)) == bit


def test_nr_buffer_limit():
    desc = Descriptor(mode=MODE_BG1, k=8448, f=0, e=8, rv=0, qm=2, ncb=25344, zc=384)
    assert check_bits(desc) == 0


def test_transport_block_offset():
    tracker = descriptor.TransportBlockOffset()
    sizes = [(True, 100), (False, 50), (False, 7), (True, 10), (False, 3)]
    offsets = [tracker.next(Descriptor(mode=0, k=40, f=0, e=e, rv=0, qm=2, ncb=192, first=first))
               for first, e in sizes]
    assert offsets == [0, 100, 150, 0, 10]

    tracker.total = (1 << 24) - 4
    assert tracker.next(Descriptor(mode=0, k=40, f=0, e=10, rv=0, qm=2, ncb=192)) == (1 << 24) - 4
    assert tracker.total == 6


def test_dropped_descriptor_keeps_offset():
    rng = random.Random(42)
    first = Descriptor(**{**GOOD_LTE.__dict__, "first": True})
    bad = Descriptor(**{**GOOD_LTE.__dict__, "first": True, "mode": 3})
    beats = []
    for desc in (first, bad, GOOD_LTE):
        stream = [rng.getrandbits(1) for _ in range(descriptor.stream_length(GOOD_LTE))]
        beats += ingest.block_beats(desc, stream)
    results = subsystem.run(beats)
    assert [r.offset for r in results] == [0, None, 400]
    assert results[1].words == []


def test_word_counts():
    assert packing.word_beat_groups(1) == [1]
    assert packing.word_beat_groups(2) == [2]
    assert packing.word_beat_groups(3) == [2, 1]
    assert packing.word_beat_groups(10) == [2, 8]
    assert packing.word_beat_groups(11) == [2, 8, 1]
    for e, qm, words in [(8, 2, 1), (16, 2, 1), (18, 2, 2), (132, 2, 3), (66, 6, 3), (12, 6, 1)]:
        assert packing.word_count(e, qm) == words


@pytest.mark.parametrize("e, qm, sizes", [
    (132, 2, [16, 64, 52]),
    (66, 6, [12, 48, 6]),
    (72, 6, [12, 48, 12]),
    (5, 4, [5]),
    (200, 8, [16, 64, 64, 56]),
])
def test_packing_bit_counts(e, qm, sizes):
    rng = random.Random(e)
    bits = [rng.getrandbits(1) for _ in range(e)]
    words = packing.pack(bits, qm, tag=33, lane=2)
    assert [w.bits for w in words] == sizes
    assert [w.keep for w in words] == [packing.keep_mask(n) for n in sizes]
    assert [w.last for w in words] == [False] * (len(sizes) - 1) + [True]
    assert [w.first for w in words] == [True] + [False] * (len(sizes) - 1)
    assert all(w.tag == 33 and w.lane == 2 for w in words)
    unpacked = [(w.data >> i) & 1 for w in words for i in range(w.bits)]
    assert unpacked == bits
    assert all(w.data >> w.bits == 0 for w in words)


def test_keep_marks_touched_bytes():
    assert packing.keep_mask(1) == 0x01
    assert packing.keep_mask(8) == 0x01
    assert packing.keep_mask(9) == 0x03
    assert packing.keep_mask(52) == 0x7F
    assert packing.keep_mask(64) == 0xFF


def test_lte_stream_order():
    d0, d1, d2 = [1, 0], [0, 1], [1, 1]
    assert ingest.lte_stream(d0, d1, d2) == [1, 0, 1, 0, 1, 1]


def test_padding_is_ignored():
    rng = random.Random(43)
    stream = [rng.getrandbits(1) for _ in range(descriptor.stream_length(GOOD_NR))]
    plain = subsystem.run(ingest.block_beats(GOOD_NR, stream, padding=[0] * 63))
    padded = subsystem.run(ingest.block_beats(GOOD_NR, stream, padding=[1] * 63))
    assert plain[0].words == padded[0].words


def test_length_errors():
    rng = random.Random(44)
    stream = [rng.getrandbits(1) for _ in range(descriptor.stream_length(GOOD_NR))]
    expected = descriptor.expected_data_beats(GOOD_NR)
    short = ingest.parse(ingest.block_beats(GOOD_NR, stream, beat_count=expected - 3))[0]
    assert short.length_error and short.received_beats == expected - 3
    assert short.stream[:64 * (expected - 3)] == stream[:64 * (expected - 3)]
    assert not any(short.stream[64 * (expected - 3):])

    long = ingest.parse(ingest.block_beats(GOOD_NR, stream, extra_words=[2 ** 64 - 1] * 2))[0]
    assert long.length_error and long.stream == stream
    exact = ingest.parse(ingest.block_beats(GOOD_NR, stream))[0]
    assert not exact.length_error and exact.stream == stream


def test_stray_beats_and_descriptor_last():
    rng = random.Random(45)
    stream = [rng.getrandbits(1) for _ in range(descriptor.stream_length(GOOD_LTE))]
    block = ingest.block_beats(GOOD_LTE, stream)
    block[1] = ingest.Beat(block[1].data, last=True, user=True)
    stray = ingest.Beat(0xFFFF, last=True)
    beats = [stray, block[0], stray] + block[1:] + [stray]
    parsed = ingest.parse(beats)
    assert len(parsed) == 1
    assert parsed[0].stream == stream and not parsed[0].length_error


def test_read_params_word_count():
    assert params.read_params(GOOD_NR)["words"] == packing.word_count(600, 4)
    assert params.header_word(GOOD_LTE) == (0 | 4 << 2 | 2 << 10 | 20 << 14 | 20 << 19 | 384 << 26)


def test_header_word_fields():
    # Check the smallest turbo and NR blocks, whose N_D + F and Ncb fill the upper fields
    short_lte = Descriptor(mode=MODE_LTE, k=40, f=0, e=120, rv=0, qm=2, ncb=192, c_init=1, tag=3)
    assert params.header_word(short_lte) == 0x0000000300A50408
    short_nr = Descriptor(mode=MODE_BG2, k=40, f=0, e=120, rv=0, qm=2, ncb=200, zc=4, c_init=1, tag=4)
    assert params.header_word(short_nr) == 0x0000000320000002
    assert params.header_word(short_nr) >> 41 == 0
