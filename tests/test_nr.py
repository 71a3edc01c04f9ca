"""NR rate-matching checks."""

import random

import pytest

from rmmodel import layout, nr
from rmmodel.descriptor import MODE_BG1, MODE_BG2, Descriptor, check_bits, is_lifting_size
from rmmodel.params import nr_position_of, nr_read_params, nr_start_positions
from rmmodel.selection import selection_order


def nr_descriptor(mode, zc, e, rv, qm, ncb=None, f=0):
    k = (22 if mode == MODE_BG1 else 10) * zc
    n = (66 if mode == MODE_BG1 else 50) * zc
    return Descriptor(mode=mode, k=k, f=f, e=e, rv=rv, qm=qm, ncb=ncb or n, zc=zc)


def random_descriptor(rng):
    mode = rng.choice((MODE_BG1, MODE_BG2))
    zc = rng.choice([z for z in range(2, 385) if is_lifting_size(z)])
    k = (22 if mode == MODE_BG1 else 10) * zc
    n = (66 if mode == MODE_BG1 else 50) * zc
    qm = rng.choice((2, 4, 6, 8))
    desc = Descriptor(mode=mode, k=k, f=rng.randrange(0, k - 2 * zc), e=qm * rng.randrange(1, 4000),
                      rv=rng.randrange(4), qm=qm, ncb=rng.randrange(k, min(n, 25344) + 1), zc=zc)
    assert check_bits(desc) == 0
    return desc


# 3GPP TS 38.212, section 5.4.2.1, Table 5.4.2.1-2
@pytest.mark.parametrize("mode, numerators", [(MODE_BG1, (0, 17, 33, 56)), (MODE_BG2, (0, 13, 25, 43))])
def test_k0_full_buffer(mode, numerators):
    for zc in (2, 15, 64, 384):
        n = (66 if mode == MODE_BG1 else 50) * zc
        for rv in range(4):
            assert nr.k0(mode, rv, n, zc) == numerators[rv] * zc


@pytest.mark.parametrize("mode, zc, ncb, rv, expected", [
    (MODE_BG1, 352, 19202, 1, 14 * 352),
    (MODE_BG1, 352, 19202, 2, 27 * 352),
    (MODE_BG1, 352, 19202, 3, 46 * 352),
    (MODE_BG2, 96, 3009, 3, 26 * 96),
    (MODE_BG2, 8, 80, 1, 16),
])
def test_k0_limited_buffer(mode, zc, ncb, rv, expected):
    assert nr.k0(mode, rv, ncb, zc) == expected


def test_lifting_sizes():
    sizes = [z for z in range(0, 400) if is_lifting_size(z)]
    assert len(sizes) == 51
    assert sizes[:10] == [2, 3, 4, 5, 6, 7, 8, 9, 10, 11]
    assert 17 not in sizes and 384 in sizes and 352 in sizes


def test_bit_interleaver_example():
    assert nr.bit_interleave([0, 1, 2, 3, 4, 5], 2) == [0, 3, 1, 4, 2, 5]
    assert nr.bit_interleave(list(range(8)), 4) == [0, 2, 4, 6, 1, 3, 5, 7]


def test_bit_interleaver_inverse():
    rng = random.Random(21)
    for qm in (2, 4, 6, 8):
        e_bits = [rng.getrandbits(1) for _ in range(qm * 37)]
        assert nr.bit_deinterleave(nr.bit_interleave(e_bits, qm), qm) == e_bits
        assert sorted(nr.bit_interleave(list(range(qm * 5)), qm)) == list(range(qm * 5))


def test_selection_skips_filler_and_repeats():
    rng = random.Random(22)
    for _ in range(60):
        desc = random_descriptor(rng)
        labels = list(range(desc.ncb))
        selected = nr.select_bits(labels, desc)
        start, end = nr.filler_range(desc.k, desc.f, desc.zc)
        assert len(selected) == desc.e
        assert all(not start <= p < end for p in selected)
        readable = desc.ncb - desc.f
        for index in range(readable, desc.e):
            assert selected[index] == selected[index - readable]


def test_start_positions_closed_form():
    rng = random.Random(23)
    for _ in range(60):
        desc = random_descriptor(rng)
        buffer = nr.circular_buffer(list(range(desc.ncb)), desc)
        order = selection_order(buffer, nr.k0(desc.mode, desc.rv, desc.ncb, desc.zc), desc.ncb)
        column = desc.e // desc.qm
        walked = [order[(i * column) % len(order)] for i in range(desc.qm)]
        assert nr_start_positions(desc) == walked
        for index in rng.sample(range(desc.e), 20):
            assert nr_position_of(desc, index) == order[index % len(order)]


def test_k0_inside_filler():
    desc = nr_descriptor(MODE_BG1, 16, 600, 1, 6, f=70)
    start, end = nr.filler_range(desc.k, desc.f, desc.zc)
    assert start <= nr.k0(desc.mode, desc.rv, desc.ncb, desc.zc) < end
    assert nr_start_positions(desc)[0] == end


def test_wrap_of_pointer_one():
    desc = nr_descriptor(MODE_BG1, 352, 38006, 0, 2, ncb=19202)
    assert nr_start_positions(desc) == [0, 19003]
    beat = 19003 + 49 * 4
    assert [nr_position_of(desc, beat + t) for t in range(4)] == [19199, 19200, 19201, 0]


def test_start_word_macros():
    crowded = nr_descriptor(MODE_BG1, 64, 1536, 0, 8)
    words = layout.nr_start_words(crowded)
    assert words == [0, 3, 6, 9, 12, 15, 18, 21]
    assert [layout.nr_word_macro(w) for w in words] == [0, 3, 3, 3, 3, 2, 2, 2]
    assert layout.start_read_conflicts(words) == 3

    stride = nr_descriptor(MODE_BG1, 384, 16384, 2, 8)
    macros = [layout.nr_word_macro(w) for w in layout.nr_start_words(stride)]
    assert macros.count(3) == 7
    assert layout.block_conflicts(stride) == 6


def test_read_params_fields():
    desc = nr_descriptor(MODE_BG2, 8, 200, 1, 2, ncb=80, f=50)
    params = nr_read_params(desc)
    assert (params["filler_start"], params["filler_end"]) == (14, 64)
    assert params["start_pos"] & 0x7FFF == 64
    assert params["start_pos"] >> 15 == nr_position_of(desc, 100)
