"""Lane buffer layout."""

from .lte import PERMUTATION, COLUMNS
from .params import lte_read_params, nr_start_positions

MACROS_PER_SET = 4


def nr_word_macro(word):
    return (word + (word >> 2)) & 3


def nr_word_address(word):
    return word >> 2


def nr_start_words(desc):
    return [position >> 6 for position in nr_start_positions(desc)]


def start_read_conflicts(words):
    """Start reads beyond one on the most loaded macro, since the macros read in parallel."""
    per_macro = [0] * MACROS_PER_SET
    for word in words:
        per_macro[nr_word_macro(word)] += 1
    return max(max(per_macro) - 1, 0)


def block_conflicts(desc):
    """Start-read conflicts of a block: LTE streams each start on their own macro."""
    if desc.is_lte:
        return 0
    return start_read_conflicts(nr_start_words(desc))


def lte_null(stream, column, row, rows, null_v01, dummy):
    """NULL test of logical column and row of v0, v1 or v2."""
    if stream < 2:
        return COLUMNS * row + PERMUTATION[column] < null_v01
    return (PERMUTATION[column] + COLUMNS * row + 1) % (COLUMNS * rows) < dummy


def lte_storage(stream_bits, desc):
    """Bit images of v0, v1 and v2 as the lane writes them (address c * pitch + r)."""
    params = lte_read_params(desc)
    rows = params["rows"]
    pitch = 1 << params["pitch_log2"]
    dummy = params["dummy"]
    length = desc.k + 4
    images = []
    for stream in range(3):
        y = [0] * dummy + [stream_bits[3 * n + stream] for n in range(length)]
        image = [0] * (COLUMNS * pitch)
        for column in range(COLUMNS):
            for row in range(rows):
                if stream < 2:
                    source = PERMUTATION[column] + COLUMNS * row
                elif column < COLUMNS - 1:
                    source = PERMUTATION[column] + 1 + COLUMNS * row
                else:
                    source = COLUMNS * row
                image[column * pitch + row] = y[source]
        images.append(image)
    return images


def lte_select_from_storage(images, desc):
    """Selection over the stored images, with the NULL rule and the v2 column 31 rotation."""
    params = lte_read_params(desc)
    rows = params["rows"]
    pitch = 1 << params["pitch_log2"]
    ncb = desc.ncb
    column_size = COLUMNS * rows

    def locate(position):
        if position < column_size:
            return 0, position // rows, position % rows
        interlaced = position - column_size
        return 1 + (interlaced & 1), (interlaced >> 1) // rows, (interlaced >> 1) % rows

    # walk from k0 column, wrapping at Ncb
    selected = []
    position = params["k0_col"] * rows
    while len(selected) < desc.e:
        stream, column, row = locate(position)
        if not lte_null(stream, column, row, rows, params["null_v01"], params["dummy"]):
            stored_row = row
            if stream == 2 and column == COLUMNS - 1:
                stored_row = (row + 1) % rows
            selected.append(images[stream][column * pitch + stored_row])
        position = (position + 1) % ncb
    return selected
