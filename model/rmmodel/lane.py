"""Lane partition view of a beat stream."""

from dataclasses import dataclass

from . import lte, nr
from .descriptor import check_bits, decode, expected_data_beats, lte_rows
from .ingest import parse
from .layout import block_conflicts
from .packing import beat_width
from .params import header_word, read_params

PACKED_ROWS = 10

# read parameter fields of blocks.hex, low bit first
PARAM_FIELDS = (
    ("start_pos", 120),
    ("filler_start", 15),
    ("filler_end", 15),
    ("e", 18),
    ("ncb", 15),
    ("tag", 6),
    ("mode", 2),
    ("qm", 4),
    ("rows", 8),
    ("pitch_log2", 4),
    ("null_v01", 7),
    ("dummy", 5),
    ("k0_col", 7),
    ("conflicts", 4),
    ("packed", 1),
)


@dataclass
class LaneBlock:
    desc: object
    params: dict
    words: list
    beats: list

    @property
    def packed(self):
        return self.desc.is_lte and lte_rows(self.desc.k) <= PACKED_ROWS


def data_words(beats):
    """Data words of each accepted block, padded or cut to the expected count as the top does."""
    blocks = []
    state = "descriptor0"
    beat0 = None
    payload = []
    desc = None
    for beat in beats:
        if state == "descriptor0":
            if beat.user:
                beat0 = beat.data
                state = "descriptor1"
        elif state == "descriptor1":
            if beat.user:
                desc = decode(beat0, beat.data)
                payload = []
                state = "data"
        else:
            payload.append(beat.data)
            if beat.last:
                if not check_bits(desc):
                    expected = expected_data_beats(desc)
                    blocks.append(payload[:expected] + [0] * max(expected - len(payload), 0))
                state = "descriptor0"
    return blocks


def selected_bits(desc, stream):
    """Selected bits of a block in output order f, before scrambling."""
    if desc.is_lte:
        return lte.rate_match(stream, desc)
    return nr.rate_match(stream, desc)


def emit_beats(desc, bits):
    """Beats of b bits as the lane emits them: (data, bits, first, last)."""
    width = beat_width(desc.qm)
    count = -(-len(bits) // width)
    beats = []
    for index in range(count):
        chunk = bits[index * width:(index + 1) * width]
        data = 0
        for position, bit in enumerate(chunk):
            data |= bit << position
        beats.append((data, len(chunk), index == 0, index == count - 1))
    return beats


def lane_blocks(beats):
    """Every accepted block of a beat stream as one lane sees and emits it, in order."""
    accepted = [block for block in parse(beats) if not block.dropped]
    words = data_words(beats)
    blocks = []
    for block, data in zip(accepted, words):
        desc = block.desc
        params = dict(read_params(desc))
        params["conflicts"] = block_conflicts(desc)
        params["packed"] = int(desc.is_lte and lte_rows(desc.k) <= PACKED_ROWS)
        lane_words = [(header_word(desc), True, False)]
        lane_words += [(word, False, index == len(data) - 1) for index, word in enumerate(data)]
        blocks.append(LaneBlock(desc, params, lane_words,
                                emit_beats(desc, selected_bits(desc, block.stream))))
    return blocks


def param_value(params):
    value = 0
    shift = 0
    for name, width in PARAM_FIELDS:
        field = params.get(name, 0)
        if field >> width:
            raise ValueError(f"read parameter {name} = {field} exceeds {width} bits")
        value |= field << shift
        shift += width
    return value


def word_value(word):
    data, header, last = word
    return (int(header) << 65) | (int(last) << 64) | data


def beat_value(beat, tag):
    data, bits, first, last = beat
    return (tag << 14) | (int(last) << 13) | (int(first) << 12) | (bits << 8) | data


INGEST_DIGITS = 17
PARAM_DIGITS = 58
BEAT_DIGITS = 5


def _lines(values, digits):
    values = list(values)
    return [f"{len(values):0{digits}x}"] + [f"{value:0{digits}x}" for value in values]


def case_files(blocks):
    """Text of each lane vector file, keyed by file name."""
    return {
        "ingest.hex": _lines((word_value(w) for b in blocks for w in b.words), INGEST_DIGITS),
        "params.hex": _lines((param_value(b.params) for b in blocks), PARAM_DIGITS),
        "emit.hex": _lines((beat_value(beat, b.desc.tag) for b in blocks for beat in b.beats), BEAT_DIGITS),
    }
