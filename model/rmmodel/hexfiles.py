"""Bench vector files."""

import os

from .layout import block_conflicts

INPUT_DIGITS = 17
EXPECT_DIGITS = 23
BLOCKS_DIGITS = 16
CHECKS_DIGITS = 3


def word_value(word):
    return (word.user << 73) | (word.keep << 65) | (int(word.last) << 64) | word.data


def block_value(result):
    desc = result.desc
    conflicts = 0 if result.dropped else block_conflicts(desc)
    return ((int(result.dropped) << 60)
            | (desc.mode << 58)
            | (desc.qm << 54)
            | (desc.tag << 48)
            | (len(result.words) << 32)
            | (int(desc.first) << 31)
            | (desc.rv << 29)
            | (conflicts << 18)
            | desc.e)


def check_value(result):
    return (int(result.length_error) << 8) | result.checks


def _lines(values, digits):
    values = list(values)
    return [f"{len(values):0{digits}x}"] + [f"{value:0{digits}x}" for value in values]


def case_files(beats, results):
    """Text of each file of a case, keyed by file name."""
    return {
        "input.hex": _lines((beat.value for beat in beats), INPUT_DIGITS),
        "expect.hex": _lines((word_value(w) for r in results for w in r.words), EXPECT_DIGITS),
        "blocks.hex": _lines((block_value(r) for r in results), BLOCKS_DIGITS),
        "checks.hex": _lines((check_value(r) for r in results), CHECKS_DIGITS),
    }


def write_case(directory, beats, results):
    os.makedirs(directory, exist_ok=True)
    counts = {}
    for name, lines in case_files(beats, results).items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        counts[name] = len(lines) - 1
    return counts


def read_values(path):
    """Values of a vector file, checked against its count line."""
    with open(path) as handle:
        values = [int(line, 16) for line in handle if line.strip()]
    if values[0] != len(values) - 1:
        raise ValueError(f"{path}: count {values[0]} but {len(values) - 1} entries")
    return values[1:]
