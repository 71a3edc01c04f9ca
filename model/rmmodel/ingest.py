"""Ingest beat stream."""

from dataclasses import dataclass

from .descriptor import check_bits, decode, encode, expected_data_beats, stream_length

BEAT_BITS = 64


@dataclass(frozen=True)
class Beat:
    data: int
    last: bool = False
    user: bool = False

    @property
    def value(self):
        return (int(self.user) << 65) | (int(self.last) << 64) | self.data


def lte_stream(d0, d1, d2):
    """Interleave the three turbo outputs as triplets d0_k, d1_k, d2_k."""
    stream = []
    for triplet in zip(d0, d1, d2):
        stream.extend(triplet)
    return stream


def bits_to_words(bits):
    words = []
    for start in range(0, len(bits), BEAT_BITS):
        word = 0
        for position, bit in enumerate(bits[start:start + BEAT_BITS]):
            word |= bit << position
        words.append(word)
    return words


def words_to_bits(words):
    return [(word >> position) & 1 for word in words for position in range(BEAT_BITS)]


def descriptor_beats(desc):
    beat0, beat1 = encode(desc)
    return [Beat(beat0, user=True), Beat(beat1, user=True)]


def data_beats(stream_bits, padding):
    """Data beats of a stream; padding supplies the bits past its end in the last beat."""
    spare = -len(stream_bits) % BEAT_BITS
    tail = list(padding[:spare])
    tail += [0] * (spare - len(tail))
    words = bits_to_words(list(stream_bits) + tail)
    return [Beat(word, last=index == len(words) - 1) for index, word in enumerate(words)]


def block_beats(desc, stream_bits, padding=(), beat_count=None, extra_words=()):
    """Descriptor and data beats of one block.

    beat_count below the expected count ends the block early, and extra_words
    appends beats past the expected count, to give a length error.
    """
    data = data_beats(stream_bits, padding)
    if beat_count is not None:
        data = data[:beat_count]
    data = [Beat(beat.data) for beat in data] + [Beat(word) for word in extra_words]
    data[-1] = Beat(data[-1].data, last=True)
    return descriptor_beats(desc) + data


@dataclass
class IngestedBlock:
    desc: object
    checks: int
    received_beats: int
    stream: list
    length_error: bool

    @property
    def dropped(self):
        return self.checks != 0


def parse(beats):
    """Split a beat stream into blocks as the ingest steering does."""
    blocks = []
    state = "descriptor0"
    beat0 = None
    desc = None
    payload = []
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
                blocks.append(_finish(desc, payload))
                state = "descriptor0"
    if state != "descriptor0":
        raise ValueError("beat stream ends inside a block")
    return blocks


def _finish(desc, payload):
    checks = check_bits(desc)
    if checks:
        return IngestedBlock(desc, checks, len(payload), [], False)

    # pad a short block with zeros and drop beats past the expected count
    expected = expected_data_beats(desc)
    words = payload[:expected] + [0] * max(expected - len(payload), 0)
    stream = words_to_bits(words)[:stream_length(desc)]
    return IngestedBlock(desc, 0, len(payload), stream, len(payload) != expected)
