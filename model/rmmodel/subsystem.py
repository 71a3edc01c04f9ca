"""Whole-subsystem behaviour at the ports."""

from dataclasses import dataclass

from . import gold, lte, nr
from .descriptor import TransportBlockOffset
from .ingest import parse
from .packing import pack


@dataclass
class BlockResult:
    desc: object
    checks: int
    offset: int
    length_error: bool
    words: list

    @property
    def dropped(self):
        return self.checks != 0


def output_bits(desc, stream, offset):
    """Scrambled bits of one block in f order."""
    if desc.is_lte:
        selected = lte.rate_match(stream, desc)
    else:
        selected = nr.rate_match(stream, desc)
    return gold.scramble(selected, desc.c_init, offset)


def run(beats):
    """Expected result of every descriptor of a beat stream, in input order."""
    offsets = TransportBlockOffset()
    results = []
    for block in parse(beats):
        if block.dropped:
            results.append(BlockResult(block.desc, block.checks, None, False, []))
            continue
        offset = offsets.next(block.desc)
        bits = output_bits(block.desc, block.stream, offset)
        words = pack(bits, block.desc.qm, block.desc.tag)
        results.append(BlockResult(block.desc, 0, offset, block.length_error, words))
    return results
