"""NR LDPC rate matching."""

from .descriptor import nr_columns
from .selection import select

# 3GPP TS 38.212, section 5.4.2.1, Table 5.4.2.1-2, numerators of k0 by rv
K0_NUMERATORS = {
    1: (0, 17, 33, 56),
    2: (0, 13, 25, 43),
}


def k0(mode, rv, ncb, zc):
    numerator = K0_NUMERATORS[mode][rv]
    return (numerator * ncb // (nr_columns(mode) * zc)) * zc


def filler_range(k, filler, zc):
    return k - filler - 2 * zc, k - 2 * zc


def circular_buffer(d, desc):
    start, end = filler_range(desc.k, desc.f, desc.zc)
    buffer = list(d[:desc.ncb])
    for position in range(start, end):
        buffer[position] = None
    return buffer


def bit_interleave(e_bits, qm):
    """Row-column interleaver of 3GPP TS 38.212, section 5.4.2.2."""
    length = len(e_bits)
    if length % qm:
        raise ValueError("E is not a multiple of Qm")
    column = length // qm
    f_bits = [0] * length
    for i in range(qm):
        for j in range(column):
            f_bits[i + j * qm] = e_bits[i * column + j]
    return f_bits


def bit_deinterleave(f_bits, qm):
    length = len(f_bits)
    column = length // qm
    e_bits = [0] * length
    for i in range(qm):
        for j in range(column):
            e_bits[i * column + j] = f_bits[i + j * qm]
    return e_bits


def select_bits(stream_bits, desc):
    buffer = circular_buffer(stream_bits, desc)
    start = k0(desc.mode, desc.rv, desc.ncb, desc.zc)
    return select(buffer, start, desc.ncb, desc.e)


def rate_match(stream_bits, desc):
    return bit_interleave(select_bits(stream_bits, desc), desc.qm)
