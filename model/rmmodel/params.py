"""Per-block read parameters of the parameter unit."""

from . import lte, nr
from .descriptor import lte_rows
from .packing import word_count


def pitch_log2(rows):
    return max((rows - 1).bit_length(), 1)


def lte_read_params(desc):
    rows = lte_rows(desc.k)
    dummy = lte.dummy_count(desc.k)
    return {
        "rows": rows,
        "pitch_log2": pitch_log2(rows),
        "null_v01": dummy + desc.f,
        "dummy": dummy,
        "k0_col": lte.k0(desc.rv, desc.ncb, rows) // rows,
    }


def header_word(desc):
    word = desc.mode | desc.ncb << 26
    if not desc.is_lte:
        return word
    params = lte_read_params(desc)
    return (word
            | params["rows"] << 2
            | params["pitch_log2"] << 10
            | params["dummy"] << 14
            | params["null_v01"] << 19)


def nr_position_of(desc, index):
    """Position in d of the selected bit with e-index index (closed form)."""
    filler_start, filler_end = nr.filler_range(desc.k, desc.f, desc.zc)
    filler = filler_end - filler_start
    cycle = desc.ncb - filler
    start = nr.k0(desc.mode, desc.rv, desc.ncb, desc.zc)

    # rank the first readable position at or after k0
    if start < filler_start:
        rank = start
    elif start < filler_end:
        rank = filler_start
    else:
        rank = start - filler

    # step forward and map the rank back to a position
    rank = (rank + index) % cycle
    return rank if rank < filler_start else rank + filler


def nr_start_positions(desc):
    column = desc.e // desc.qm
    return [nr_position_of(desc, i * column) for i in range(desc.qm)]


def nr_read_params(desc):
    filler_start, filler_end = nr.filler_range(desc.k, desc.f, desc.zc)
    field = 0
    for i, position in enumerate(nr_start_positions(desc)):
        field |= position << (15 * i)
    return {
        "start_pos": field,
        "filler_start": filler_start,
        "filler_end": filler_end,
    }


def read_params(desc):
    """The block_* fields that the top sends to a lane for this block."""
    params = {
        "mode": desc.mode,
        "qm": desc.qm,
        "e": desc.e,
        "ncb": desc.ncb,
        "tag": desc.tag,
        "words": word_count(desc.e, desc.qm),
    }
    if desc.is_lte:
        params.update(lte_read_params(desc))
    else:
        params.update(nr_read_params(desc))
    return params
