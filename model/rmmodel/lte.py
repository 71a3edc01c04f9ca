"""LTE turbo rate matching."""

from .descriptor import lte_rows
from .selection import select

# 3GPP TS 36.212, section 5.1.4.1.1, Table 5.1.4-1
PERMUTATION = (0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30,
               1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31)
COLUMNS = 32


def dummy_count(k):
    return COLUMNS * lte_rows(k) - (k + 4)


def subblock_interleave(stream, index, rows, permutation=PERMUTATION):
    """Interleave one stream of d (None marks NULL) into v of 32 * rows bits."""
    size = COLUMNS * rows
    y = [None] * (size - len(stream)) + list(stream)
    v = []
    for column in range(COLUMNS):
        for row in range(rows):
            position = permutation[column] + COLUMNS * row
            if index == 2:
                position = (position + 1) % size
            v.append(y[position])
    return v


def mark_filler(stream, filler):
    return [None] * filler + list(stream[filler:])


def circular_buffer(d0, d1, d2, k, filler, permutation=PERMUTATION):
    rows = lte_rows(k)
    v0 = subblock_interleave(mark_filler(d0, filler), 0, rows, permutation)
    v1 = subblock_interleave(mark_filler(d1, filler), 1, rows, permutation)
    v2 = subblock_interleave(d2, 2, rows, permutation)
    w = list(v0)
    for bit1, bit2 in zip(v1, v2):
        w.append(bit1)
        w.append(bit2)
    return w


def k0(rv, ncb, rows):
    return rows * (2 * -(-ncb // (8 * rows)) * rv + 2)


def split_streams(stream_bits, k):
    """Split the interleaved triplet stream into d0, d1 and d2."""
    length = k + 4
    return tuple([stream_bits[3 * n + i] for n in range(length)] for i in range(3))


def rate_match(stream_bits, desc, permutation=PERMUTATION):
    d0, d1, d2 = split_streams(stream_bits, desc.k)
    w = circular_buffer(d0, d1, d2, desc.k, desc.f, permutation)
    rows = lte_rows(desc.k)
    return select(w, k0(desc.rv, desc.ncb, rows) % desc.ncb, desc.ncb, desc.e)
