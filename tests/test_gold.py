"""Gold sequence checks."""

import random

import pytest

from rmmodel import gold

# 3GPP TS 38.211, section 5.2.1 and TS 36.211, section 7.2
NC = 1600


def reference_sequence(c_init, length):
    """Length-31 Gold sequence written out directly from the standard's recurrences."""
    total = NC + length + 31
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(total - 31):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + NC] + x2[n + NC]) % 2 for n in range(length)]


def test_constants():
    assert gold.NC == NC
    assert gold.X1_TAPS == (0, 3)
    assert gold.X2_TAPS == (0, 1, 2, 3)


@pytest.mark.parametrize("c_init", [0, 1, 0x5A5A5A5, 0x7FFFFFFF, 12345])
def test_sequence_matches_recurrence(c_init):
    reference = reference_sequence(c_init, 3000)
    assert gold.sequence(c_init, 0, 3000) == reference
    assert gold.sequence(c_init, 1234, 500) == reference[1234:1734]


def test_jump_ahead_equals_stepping():
    rng = random.Random(31)
    for taps in (gold.X1_TAPS, gold.X2_TAPS):
        for _ in range(20):
            state = rng.getrandbits(31) or 1
            count = rng.randrange(0, 40000)
            assert gold.advance(state, taps, count) == gold.advance_by_stepping(state, taps, count)
    for start in (0, 1, 7, 8191, 30000):
        assert gold.sequence(99, start, 64) == gold.sequence_by_stepping(99, start, 64)


def test_matrix_power_composes():
    left = gold.matrix_power(gold.X2_TAPS, 1000)
    right = gold.matrix_power(gold.X2_TAPS, 2345)
    assert gold.multiply(left, right) == gold.matrix_power(gold.X2_TAPS, 3345)


def test_wrong_jump_matrix_is_rejected():
    matrices = gold.power_matrices(gold.X1_TAPS, 4)
    wrong = list(matrices[3])
    wrong[5] ^= 1
    state = 0x1234567
    assert gold.apply(matrices[3], state) == gold.advance_by_stepping(state, gold.X1_TAPS, 8)
    assert gold.apply(wrong, state) != gold.advance_by_stepping(state, gold.X1_TAPS, 8)


@pytest.mark.parametrize("taps", [gold.X1_TAPS, gold.X2_TAPS])
def test_maximal_period(taps):
    period = (1 << 31) - 1
    assert gold.matrix_power(taps, period) == gold.identity()
    assert gold.step_matrix(taps) != gold.identity()


def test_scramble_offset():
    bits = [1, 0, 1, 1, 0, 0, 1, 0] * 20
    whole = gold.scramble(bits + bits, 777, 500)
    assert whole[len(bits):] == gold.scramble(bits, 777, 500 + len(bits))
    assert gold.scramble(gold.scramble(bits, 777, 9), 777, 9) == bits
