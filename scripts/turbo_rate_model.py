#!/usr/bin/env python3
"""Cycle model of the LTE beat path in short turbo blocks: the selector as built and three alternatives"""


def perm(c):
    return int(f"{c:05b}"[::-1], 2)


def block(k, f, ncb, rv=0):
    rows = (k + 4 + 31) // 32
    nd = 32 * rows - (k + 4)
    null01 = nd + f
    # null map of each stream, index r * 32 + P(c) in y order -> v order
    def v_null(stream, c, r):
        if stream < 2:
            return 32 * r + perm(c) < null01
        return (perm(c) + 32 * r + 1) % (32 * rows) < nd
    # w-order list of positions with their null flag
    w = []
    for c in range(32):
        for r in range(rows):
            w.append(v_null(0, c, r))
    for c in range(32):
        for r in range(rows):
            w.append(v_null(1, c, r))
            w.append(v_null(2, c, r))
    w = w[:ncb]
    k0 = rows * (2 * -(-ncb // (8 * rows)) * rv + 2)
    # columns in walk order from k0: (start position, length), v0 columns of R, interlaced of 2R
    columns = []
    position = 0
    while position < len(w):
        width = rows if position < 32 * rows else 2 * rows
        columns.append((position, min(width, len(w) - position)))
        position += width
    first = next(i for i, (p, _) in enumerate(columns) if p == k0 % len(w))
    order = columns[first:] + columns[:first]
    counts = [sum(1 for i in range(p, p + n) if not w[i]) for p, n in order]
    return rows, w, k0, counts


def run_columns(counts, e, per_cycle_columns, walk_per_cycle, queue_depth):
    """Planner pops up to per_cycle_columns crossings a cycle; walker emits walk_per_cycle columns a cycle."""
    beats = -(-e // 8)
    queue = []
    walk = 0
    total = len(counts)
    remaining = 0
    cycle = 0
    done = 0
    bits_left = e
    need = min(8, bits_left)
    while done < beats:
        # planner
        crossings = 0
        while remaining < need and crossings < per_cycle_columns and queue:
            need -= remaining
            remaining = queue.pop(0)
            crossings += 1
        if remaining >= need:
            remaining -= need
            bits_left -= min(8, bits_left)
            done += 1
            need = min(8, bits_left)
        else:
            need -= remaining
            remaining = 0
        # walker fills the queue, one column (empty or not) a step
        for _ in range(walk_per_cycle):
            if len(queue) >= queue_depth:
                break
            count = counts[walk % total]
            walk += 1
            if count:
                queue.append(count)
        cycle += 1
    return beats, cycle


def run_window(w, k0, e, window):
    """Contiguous positions at pitch R; each cycle scans up to window w-positions for the beat's bits."""
    beats = -(-e // 8)
    position = k0
    cycle = 0
    done = 0
    bits_left = e
    need = min(8, bits_left)
    while done < beats:
        for _ in range(window):
            if need == 0:
                break
            if not w[position % len(w)]:
                need -= 1
            position += 1
        if need == 0:
            bits_left -= min(8, bits_left)
            done += 1
            need = min(8, bits_left)
        cycle += 1
    return beats, cycle


def cases():
    for rows in range(2, 12):
        k = max(40, 32 * (rows - 1))
        for f in (0, min(63, k - 1)):
            positions = 3 * (k + 4) - 2 * f
            yield rows, k, f, 96 * rows, 16 * -(-positions // 8)
    yield 2, 40, 32, 64, 104


def main():
    # Columns: the planner and walk as built (X = 1), X crossings and steps a cycle, a window of W positions
    # at a pitch of R, and a block compacted once
    header = f"{'R':>2} {'K':>4} {'F':>2} {'Ncb':>4} {'E':>5} {'bits/col':>8} {'today':>6} {'X=2':>5} {'X=3':>5} {'X=4':>5} {'W=16':>5} {'W=32':>5} {'W=64':>5} {'pack':>5}"
    print(header)
    for rows, k, f, ncb, e in cases():
        _, w, k0, counts = block(k, f, ncb)
        figures = []
        for x in (1, 2, 3, 4):
            beats, cycles = run_columns(counts, e, x, x, x + 1)
            figures.append(min(1.0, beats / cycles))
        for window in (16, 32, 64):
            beats, cycles = run_window(w, k0, e, window)
            figures.append(min(1.0, beats / cycles))
        # A compacted block is read like an NR buffer without filler, one beat a cycle; cache refill is not modelled
        figures.append(1.0)
        per_column = sum(counts) / len(counts)
        print(f"{rows:2d} {k:4d} {f:2d} {ncb:4d} {e:5d} {per_column:8.2f} " + " ".join(f"{v:5.2f}" for v in figures))

if __name__ == "__main__":
    main()
