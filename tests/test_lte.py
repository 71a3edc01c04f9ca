"""LTE rate-matching checks."""

import random

import pytest

from rmmodel import layout, lte
from rmmodel.descriptor import Descriptor, lte_rows
from rmmodel.params import lte_read_params


def bit_reverse(value, width):
    return int(format(value, f"0{width}b")[::-1], 2)


def permutation_matches_bit_reversal(permutation):
    return len(permutation) == 32 and all(permutation[j] == bit_reverse(j, 5) for j in range(32))


def null_geometry_matches(k, filler, permutation=lte.PERMUTATION):
    """Compare the NULLs of w with the closed form used by the lane's selector."""
    rows = lte_rows(k)
    stream = [1] * (k + 4)
    w = lte.circular_buffer(stream, stream, stream, k, filler, permutation)
    dummy = lte.dummy_count(k)
    column_size = 32 * rows
    for position, bit in enumerate(w):
        if position < column_size:
            stream_index, column, row = 0, position // rows, position % rows
        else:
            offset = position - column_size
            stream_index = 1 + offset % 2
            column, row = (offset // 2) // rows, (offset // 2) % rows
        expected = layout.lte_null(stream_index, column, row, rows, dummy + filler, dummy)
        if (bit is None) != expected:
            return False
    return True


def lte_descriptor(k, f, e, rv, qm, ncb=None):
    return Descriptor(mode=0, k=k, f=f, e=e, rv=rv, qm=qm, ncb=ncb or 96 * lte_rows(k))


# 3GPP TS 36.212, section 5.1.4.1.1, Table 5.1.4-1 as typed into the model
def test_permutation_is_the_table():
    assert lte.PERMUTATION[:8] == (0, 16, 8, 24, 4, 20, 12, 28)
    assert lte.PERMUTATION[16:24] == (1, 17, 9, 25, 5, 21, 13, 29)
    assert sorted(lte.PERMUTATION) == list(range(32))
    assert permutation_matches_bit_reversal(lte.PERMUTATION)


def test_wrong_permutation_entry_is_rejected():
    wrong = list(lte.PERMUTATION)
    wrong[1], wrong[3] = wrong[3], wrong[1]
    assert not permutation_matches_bit_reversal(wrong)
    assert not null_geometry_matches(40, 0, wrong)


@pytest.mark.parametrize("k, rows, dummy", [(40, 2, 20), (104, 4, 20), (248, 8, 4), (512, 17, 28),
                                            (1024, 33, 28), (3072, 97, 28), (6144, 193, 28)])
def test_geometry(k, rows, dummy):
    assert lte_rows(k) == rows
    assert lte.dummy_count(k) == dummy


# 3GPP TS 36.212, section 5.1.4.1.2, k0 for K = 6144 with the full buffer
@pytest.mark.parametrize("rv, expected", [(0, 386), (1, 5018), (2, 9650), (3, 14282)])
def test_k0_full_buffer(rv, expected):
    assert lte.k0(rv, 18528, 193) == expected


@pytest.mark.parametrize("k", [40, 104, 248, 512, 1024, 3072, 6144, 1000, 6000])
@pytest.mark.parametrize("filler", [0, 1, 17, 63])
def test_null_geometry_closed_form(k, filler):
    assert null_geometry_matches(k, filler)


def test_null_counts():
    for k in (40, 248, 6144):
        for filler in (0, 40):
            stream = [0] * (k + 4)
            rows = lte_rows(k)
            w = lte.circular_buffer(stream, stream, stream, k, filler)
            dummy = lte.dummy_count(k)
            v0, rest = w[:32 * rows], w[32 * rows:]
            assert sum(b is None for b in v0) == dummy + filler
            assert sum(b is None for b in rest[0::2]) == dummy + filler
            assert sum(b is None for b in rest[1::2]) == dummy


def test_second_parity_offset():
    k = 40
    rows = lte_rows(k)
    dummy = lte.dummy_count(k)
    stream = list(range(k + 4))
    v2 = lte.subblock_interleave(stream, 2, rows)
    y = [None] * dummy + stream
    for column in range(32):
        for row in range(rows):
            expected = y[(lte.PERMUTATION[column] + 32 * row + 1) % (32 * rows)]
            assert v2[column * rows + row] == expected
    assert v2[-1] is None
    assert v2[-2] == y[32]


def test_selection_count_and_nulls():
    rng = random.Random(11)
    for _ in range(40):
        k = 8 * rng.randrange(5, 769)
        rows = lte_rows(k)
        filler = rng.randrange(0, min(64, k))
        ncb = rng.randrange(32 * rows, 96 * rows + 1)
        rv = rng.randrange(4)
        e = rng.randrange(1, 3 * ncb)
        labels = list(range(k + 4))
        w = lte.circular_buffer(labels, [x + 10000 for x in labels], [x + 20000 for x in labels], k, filler)
        start = lte.k0(rv, ncb, rows)
        assert start < ncb
        selected = lte.select(w, start, ncb, e)
        assert len(selected) == e
        assert None not in selected

        # repetition follows the non-NULL count of the buffer
        readable = sum(b is not None for b in w[:ncb])
        for index in range(readable, e):
            assert selected[index] == selected[index - readable]


def test_storage_layout_selection_equals_reference():
    rng = random.Random(12)
    for _ in range(25):
        k = 8 * rng.randrange(5, 769)
        rows = lte_rows(k)
        desc = lte_descriptor(k, rng.randrange(0, min(64, k)), 2 * rng.randrange(1, 20000),
                              rng.randrange(4), 2, rng.randrange(32 * rows, 96 * rows + 1))
        stream = [rng.getrandbits(1) for _ in range(3 * (k + 4))]
        images = layout.lte_storage(stream, desc)
        assert layout.lte_select_from_storage(images, desc) == lte.rate_match(stream, desc)


def test_read_params():
    params = lte_read_params(lte_descriptor(6144, 63, 12000, 3, 8))
    assert params == {"rows": 193, "pitch_log2": 8, "null_v01": 91, "dummy": 28, "k0_col": 74}
    assert lte_read_params(lte_descriptor(40, 0, 100, 0, 2))["pitch_log2"] == 1
    assert lte_read_params(lte_descriptor(104, 0, 100, 0, 2))["pitch_log2"] == 2
