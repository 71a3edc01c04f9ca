#!/usr/bin/env python3
"""Emit rate of each block in a bench run"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from rmmodel import hexfiles  # noqa: E402
from rmmodel.descriptor import MODE_BG1, MODE_LTE, lte_rows  # noqa: E402
from rmmodel.ingest import Beat, parse  # noqa: E402
from rmmodel.packing import beat_width  # noqa: E402

# Longest time from a block's last data beat to the first read of its buffer, by mode
INGEST_TO_READ = {"LTE": 112, "NR": 12}

# NR blocks from this E on are summed up apart from the shorter ones
LONG_E = 8000

BLOCK_LINE = re.compile(r"^block (\d+): descriptor (\d+), tag (\d+), mode (\d+), K (\d+), E (\d+), lane (\d+), "
                        r"words (\d+) to (\d+), port stalls (\d+)$")
VERDICT_PASS = re.compile(r"^BENCH PASS$")
VERDICT_FAIL = re.compile(r"^BENCH FAIL (\d+) errors in ")
RATE_FAIL = re.compile(r"^BENCH FAIL cycle \d+: rate: ")
LATENCY_LINE = re.compile(r"^(LTE|NR) block tag (\d+), Qm (\d+), E (\d+), lane (\d+), (\d+) start-read conflicts: "
                          r"first read on set (\d+) (-?\d+) cycles after the last data beat, "
                          r"first word (\d+) cycles from it \(limit (\d+)\)$")
NO_READ_LINE = re.compile(r"^(LTE|NR) block tag \d+, .* start-read conflicts: no first read found$")


def read_blocks(case_dir):
    values = hexfiles.read_values(os.path.join(case_dir, "input.hex"))
    beats = [Beat(value & (2 ** 64 - 1), bool(value >> 64 & 1), bool(value >> 65 & 1)) for value in values]
    return parse(beats)


def measured_blocks(ingested):
    """Accepted blocks that the latency run times, the last of each transport block."""
    accepted = [block for block in ingested if not block.dropped]
    return [block for index, block in enumerate(accepted)
            if index + 1 == len(accepted) or accepted[index + 1].desc.first]


def describe(desc):
    if desc.mode == MODE_LTE:
        return f"LTE K {desc.k} F {desc.f} Ncb {desc.ncb} rv {desc.rv} Qm {desc.qm} E {desc.e}"
    graph = "BG1" if desc.mode == MODE_BG1 else "BG2"
    return f"{graph} Zc {desc.zc} F {desc.f} Ncb {desc.ncb} rv {desc.rv} Qm {desc.qm} E {desc.e}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="bench log of a run with +show_blocks")
    parser.add_argument("--case", required=True, help="case folder that the run read")
    parser.add_argument("--limit", type=int, default=3, help="cycles over beats less two that a block may take")
    parser.add_argument("--status", help="file that holds the simulator's exit status")
    parser.add_argument("--exempt-rows", type=int, default=0,
                        help="turbo blocks below this many rows are not held to the rate (0, the default, holds every "
                             "block)")
    args = parser.parse_args()

    # Read the case and the log
    problems = []
    ingested = read_blocks(args.case)
    accepted = sum(1 for block in ingested if not block.dropped)
    with open(args.log) as handle:
        lines = [line.rstrip("\n") for line in handle]
    blocks = [match for match in map(BLOCK_LINE.match, lines) if match]
    bench_errors = None
    for line in lines:
        if VERDICT_PASS.match(line):
            bench_errors = 0
        elif VERDICT_FAIL.match(line):
            bench_errors = int(VERDICT_FAIL.match(line).group(1))
    rate_lines = sum(1 for line in lines if RATE_FAIL.match(line))

    # Fail on an assertion or $error of the RTL, which the bench's own verdict does not count, and on a
    # simulator that stopped with an error
    error_lines = [line for line in lines if line.startswith("ERROR:")]
    if error_lines:
        problems.append(f"the simulator printed {len(error_lines)} errors, the first: {error_lines[0]}")
    if args.status:
        status = open(args.status).read().strip()
        if status != "0":
            problems.append(f"the simulator exited with status {status}")
    print(f"block_rate: {len(blocks)} blocks in {args.log}, {accepted} descriptors in {args.case}")
    if bench_errors is None:
        problems.append("the log holds no verdict of the bench")
    if not blocks:
        problems.append("the log lists no blocks (was +show_blocks given?)")

    # Measure each block from its first to its last word
    checked = 0
    over = 0
    worst = None
    lowest = None
    groups = {}
    for match in blocks:
        number, index, tag, mode, k, e, lane, first, last, stalls = map(int, match.groups())
        if index >= len(ingested):
            problems.append(f"block {number}: descriptor {index} is not in the case")
            continue
        desc = ingested[index].desc
        if (desc.mode, desc.k, desc.e) != (mode, k, e):
            problems.append(f"block {number}: mode {mode}, K {k}, E {e} differ from descriptor {index} of the case")
            continue
        beats = -(-desc.e // beat_width(desc.qm))
        label = f"descriptor {index:3d}, tag {tag:2d}, lane {lane}: {describe(desc)}, {beats} beats"
        if desc.mode == MODE_LTE and lte_rows(desc.k) < args.exempt_rows:
            print(f"{label}, exempt as a short turbo block")
            continue
        if stalls != 0 or last <= first:
            problems.append(f"block {number} (tag {tag}): words {first} to {last} with {stalls} port stalls, "
                            f"not measurable")
            continue
        span = last - first
        excess = span - (beats - 2)
        checked += 1
        worst = excess if worst is None else max(worst, excess)
        rate = (beats - 2) / span
        lowest = rate if lowest is None else min(lowest, rate)
        verdict = "over" if excess > args.limit else "ok"
        if excess > args.limit:
            over += 1
        print(f"{label}, {span} cycles first to last word, {rate:.2f} beats a cycle, {excess} over ({verdict})")
        if desc.mode != MODE_LTE:
            group = groups.setdefault((desc.qm, desc.k - desc.f - 2 * desc.zc, desc.e >= LONG_E), [0, 0, None])
            group[0] += 1
            group[1] += excess > args.limit
            group[2] = excess if group[2] is None else max(group[2], excess)

    # Check each timed block's first word against its limit, and its first read against the ingest bound
    timed = [match for match in map(LATENCY_LINE.match, lines) if match]
    unread = sum(1 for line in lines if NO_READ_LINE.match(line))
    late = 0
    worst_latency = None
    worst_margin = None
    slow_reads = 0
    for match in timed:
        mode, tag = match.group(1), int(match.group(2))
        after_data, latency, limit = int(match.group(8)), int(match.group(9)), int(match.group(10))
        worst_latency = latency if worst_latency is None else max(worst_latency, latency)
        worst_margin = latency - limit if worst_margin is None else max(worst_margin, latency - limit)
        if latency > limit:
            late += 1
        bound = INGEST_TO_READ[mode]
        if after_data > bound:
            slow_reads += 1
            print(f"block_rate: {mode} tag {tag}: first read {after_data} cycles after the last data beat, "
                  f"bound {bound}")
    expected = len(measured_blocks(ingested))
    if len(timed) + unread != expected:
        problems.append(f"{len(timed) + unread} blocks timed for latency, {expected} expected from the case")
    if unread:
        problems.append(f"{unread} blocks without a first read of their buffer")
    if late:
        problems.append(f"{late} blocks missed their latency, worst {worst_latency} cycles from the first read, "
                        f"{worst_margin} over the limit")
    if slow_reads:
        problems.append(f"{slow_reads} blocks read their buffer later after the last data beat than the specification "
                        f"allows")

    # Account for every error of the bench
    if bench_errors is not None and bench_errors > over + late + unread:
        problems.append(f"the bench counts {bench_errors} errors, of which at most {over} are rate misses and "
                        f"{late + unread} latency misses")
    if bench_errors is not None and rate_lines > over:
        problems.append(f"the bench printed {rate_lines} rate failures, this check finds {over}")
    if len(blocks) != accepted:
        problems.append(f"{len(blocks)} blocks in the log, {accepted} accepted descriptors in the case")

    # Sum up NR blocks by Qm, bits before the filler and length
    for (qm, run, long_block), (count, count_over, group_worst) in sorted(groups.items()):
        length = f"E >= {LONG_E}" if long_block else f"E < {LONG_E}"
        print(f"block_rate: NR Qm {qm}, run of {run} before the filler, {length}: {count_over} of {count} blocks over, "
              f"worst {group_worst} cycles over")

    print(f"block_rate: {checked} blocks checked, {over} more than {args.limit} cycles over their beats less two, "
          f"worst {worst}")
    print(f"FIGURE rate_blocks_checked {checked}")
    print(f"FIGURE rate_blocks_over {over}")
    print(f"FIGURE rate_worst_cycles_over {worst if worst is not None else 'none'}")
    print(f"FIGURE rate_lowest_beats_per_cycle {f'{lowest:.2f}' if lowest is not None else 'none'}")
    print(f"block_rate: {len(timed)} blocks timed from the first read, {late} over their limit, "
          f"worst {worst_latency} cycles")
    print(f"FIGURE rate_latency_blocks_over {late}")
    print(f"FIGURE rate_latency_worst_cycles {worst_latency if worst_latency is not None else 'none'}")
    for problem in problems:
        print(f"block_rate: {problem}")
    if problems or over or checked == 0:
        print("RATE FAIL")
        return 1
    print("RATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
