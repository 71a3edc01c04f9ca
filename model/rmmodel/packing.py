"""Emit beats and mapper words."""

from dataclasses import dataclass

FIRST_WORD_BEATS = 2
WORD_BEATS = 8


@dataclass(frozen=True)
class Word:
    data: int
    keep: int
    last: bool
    user: int

    @property
    def bits(self):
        return self.user & 0x7F

    @property
    def lane(self):
        return (self.user >> 7) & 0x3

    @property
    def tag(self):
        return (self.user >> 9) & 0x3F

    @property
    def first(self):
        return bool(self.user >> 15)


def beat_width(qm):
    return 6 if qm == 6 else 8


def beats(bits, qm):
    width = beat_width(qm)
    return [bits[i:i + width] for i in range(0, len(bits), width)]


def word_beat_groups(beat_count):
    """Beat counts of the words of a block: two, then eight, then the rest."""
    groups = []
    remaining = beat_count
    limit = FIRST_WORD_BEATS
    while remaining > 0:
        groups.append(min(limit, remaining))
        remaining -= groups[-1]
        limit = WORD_BEATS
    return groups


def word_count(e, qm):
    return len(word_beat_groups(-(-e // beat_width(qm))))


def keep_mask(bit_count):
    return (1 << ((bit_count + 7) // 8)) - 1


def user_field(bit_count, lane, tag, first):
    return bit_count | (lane << 7) | (tag << 9) | (int(first) << 15)


def pack(bits, qm, tag, lane=0):
    """Pack a block's scrambled bits LSB first into mapper words."""
    block_beats = beats(bits, qm)
    words = []
    index = 0
    for group in word_beat_groups(len(block_beats)):
        word_bits = [bit for beat in block_beats[index:index + group] for bit in beat]
        index += group
        data = 0
        for position, bit in enumerate(word_bits):
            data |= bit << position
        words.append(Word(
            data=data,
            keep=keep_mask(len(word_bits)),
            last=index == len(block_beats),
            user=user_field(len(word_bits), lane, tag, not words),
        ))
    return words
