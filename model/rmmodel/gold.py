"""Gold sequence and scrambling."""

# 3GPP TS 38.211, section 5.2.1 (and TS 36.211, section 7.2)
NC = 1600
LENGTH = 31
X1_TAPS = (0, 3)
X2_TAPS = (0, 1, 2, 3)
X1_INIT = 1
STATE_MASK = (1 << LENGTH) - 1


def _tap_mask(taps):
    mask = 0
    for tap in taps:
        mask |= 1 << tap
    return mask


def step(state, taps):
    """Advance x(n .. n+30) (bit i holds x(n+i)) by one position."""
    feedback = bin(state & _tap_mask(taps)).count("1") & 1
    return (state >> 1) | (feedback << (LENGTH - 1))


def advance_by_stepping(state, taps, count):
    mask = _tap_mask(taps)
    for _ in range(count):
        feedback = bin(state & mask).count("1") & 1
        state = (state >> 1) | (feedback << (LENGTH - 1))
    return state


def step_matrix(taps):
    """One step as a 31 x 31 GF(2) matrix, stored as its columns."""
    return [step(1 << column, taps) for column in range(LENGTH)]


def apply(matrix, vector):
    result = 0
    column = 0
    while vector:
        if vector & 1:
            result ^= matrix[column]
        vector >>= 1
        column += 1
    return result


def multiply(left, right):
    return [apply(left, column) for column in right]


def identity():
    return [1 << column for column in range(LENGTH)]


def power_matrices(taps, bits):
    """Matrices M^(2^i) for i < bits, one per exponent bit of a jump."""
    matrices = [step_matrix(taps)]
    for _ in range(1, bits):
        matrices.append(multiply(matrices[-1], matrices[-1]))
    return matrices


def matrix_power(taps, count):
    result = identity()
    matrices = power_matrices(taps, max(count.bit_length(), 1))
    for bit, matrix in enumerate(matrices):
        if (count >> bit) & 1:
            result = multiply(matrix, result)
    return result


_POWER_CACHE = {}


def advance(state, taps, count):
    """Jump ahead by count positions, one matrix step per set exponent bit."""
    if taps not in _POWER_CACHE or len(_POWER_CACHE[taps]) < count.bit_length():
        _POWER_CACHE[taps] = power_matrices(taps, max(count.bit_length(), 32))
    matrices = _POWER_CACHE[taps]
    for bit in range(count.bit_length()):
        if (count >> bit) & 1:
            state = apply(matrices[bit], state)
    return state


def block_states(c_init, offset):
    """States of x1 and x2 at position NC + offset."""
    x1 = advance(X1_INIT, X1_TAPS, NC + offset)
    x2 = advance(c_init & STATE_MASK, X2_TAPS, NC + offset)
    return x1, x2


def sequence_from_states(x1, x2, length):
    mask1 = _tap_mask(X1_TAPS)
    mask2 = _tap_mask(X2_TAPS)
    top = LENGTH - 1
    bits = []
    for _ in range(length):
        bits.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((bin(x1 & mask1).count("1") & 1) << top)
        x2 = (x2 >> 1) | ((bin(x2 & mask2).count("1") & 1) << top)
    return bits


def sequence(c_init, start, length):
    """Bits c(start) .. c(start + length - 1) of the scrambling sequence."""
    x1, x2 = block_states(c_init, start)
    return sequence_from_states(x1, x2, length)


def sequence_by_stepping(c_init, start, length):
    x1 = advance_by_stepping(X1_INIT, X1_TAPS, NC + start)
    x2 = advance_by_stepping(c_init & STATE_MASK, X2_TAPS, NC + start)
    return sequence_from_states(x1, x2, length)


def scramble(bits, c_init, offset):
    return [bit ^ c for bit, c in zip(bits, sequence(c_init, offset, len(bits)))]
