#!/usr/bin/env python3
"""Cells that the layout flow adds to a level, by kind, stage and net group"""

import argparse
import collections
import os
import re
import sys

from hold_buffers import Level, NetlistError, read_lef, read_netlist
from layout_files import HOLD_BUFFER_NAME

# Names that the flow's steps give the cells they add
KINDS = [
    ("clock trunk", re.compile(r"^clkbuf_(trunk|tap|delay)_")),
    ("clock tree", re.compile(r"^clk(buf|load)")),
    ("hold buffer", HOLD_BUFFER_NAME),
    ("port buffer", re.compile(r"^(input|output)\d+$")),
    ("repeater", re.compile(r"^(rebuffer|load_slew|max_length|wire|split)\d+$")),
    ("logic rebuilt", re.compile(r"^remap\d+$")),
]
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
REGISTER_SCOPE = re.compile(r"^(u_\w+)")


def kind_of(name, master):
    if master.startswith("TIE"):
        return "tie"
    for kind, pattern in KINDS:
        if pattern.match(name):
            return kind
    return "synthesis"


def point_label(level, point):
    """Name a path's end by a top port, a partition pin or the unit that holds the register."""
    name, pin = point
    if name == "port":
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    if level.is_block(name):
        return "%s.%s" % (re.sub(r"\d+$", "*", name), re.sub(r"\[\d+\]$", "", pin))
    scope = REGISTER_SCOPE.match(name)
    return scope[1] if scope else "top logic"


def family(label):
    """Fold a label's bus pins to their family (emit_*, block_*, m_axis_*), keeping single pins whole."""
    match = re.match(r"^(.*?\b|port )((emit|block|ingest|[ms]_axis|apb)_)\w+$", label)
    return match[1] + match[2] + "*" if match else label


def chain_ends(level, buffer):
    """Driver and loads of the buffer chain that a repeater stands in, past every other buffer."""
    def is_repeater(name):
        return name != "port" and BUFFER_MASTER.match(level.instances[name][0]) and not level.is_block(name)

    net = level.instances[buffer][1]["A"]
    source = None
    for _ in range(1000):
        driver = level.drivers.get(net)
        if driver is None or not is_repeater(driver[0]):
            source = driver
            break
        net = level.instances[driver[0]][1]["A"]
    loads = set()
    queue = [level.instances[buffer][1]["Y"]]
    seen = set(queue)
    while queue:
        for load in level.loads.get(queue.pop(), []):
            if is_repeater(load[0]):
                out = level.instances[load[0]][1]["Y"]
                if out not in seen:
                    seen.add(out)
                    queue.append(out)
            else:
                loads.add(load)
    return source, loads


def group_of(level, buffer):
    """Net group of a repeater: the bus family at its partition pin or port end, else the units it joins."""
    source, loads = chain_ends(level, buffer)
    if source is None:
        return "undriven"
    if source[0] != "port" and not level.is_block(source[0]) and not level.is_register(source[0]):
        starts = level.startpoints(level.instances[buffer][1]["A"])
        source = min(starts, key=lambda point: (point[0] != "port" and not level.is_block(point[0]), point)) \
            if starts else source
    ends = {family(point_label(level, load)) for load in loads}
    start = family(point_label(level, source))
    boundary = sorted(end for end in ends if end.startswith("port ") or "." in end)
    if "." in start or start.startswith("port"):
        return "%s -> %s" % (start, ", ".join(boundary) if boundary else "top logic")
    if boundary:
        return "top logic -> %s" % ", ".join(boundary)
    return "top logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="the synthesized netlist")
    parser.add_argument("--stages", nargs="+", required=True, help="stage netlists in flow order, the final one last")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs and the partitions' abstracts")
    parser.add_argument("--groups", type=int, default=25, help="net groups to list")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        netlists = {}
        for path in [args.synth] + args.stages:
            print("cell_origins: reading %s" % path, flush=True)
            netlists[path] = read_netlist(path, masters)
    except NetlistError as error:
        print("cell_origins: FAIL %s" % error)
        return 1
    final = args.stages[-1]
    ports, instances = netlists[final]
    level = Level(ports, instances, masters, ["clk", "pclk"])

    # Find the first stage whose netlist holds each cell of the final one
    order = [args.synth] + args.stages
    stage_names = ["synthesis"] + [os.path.splitext(os.path.basename(path))[0] for path in args.stages]
    added = {}
    for name in instances:
        for path, stage in zip(order, stage_names):
            if name in netlists[path][1]:
                added[name] = stage
                break

    # Count the cells by kind and by the stage that added them
    table = collections.Counter()
    cells = [name for name, (master, pins) in instances.items() if not level.is_block(name)]
    for name in cells:
        table[kind_of(name, instances[name][0]), added[name]] += 1
    print("cell_origins: %d cells synthesized, %d in %s" % (
        sum(1 for master, pins in netlists[args.synth][1].values() if masters[master][1].startswith("CORE")),
        len(cells), final))
    kinds = ["synthesis", "tie", "logic rebuilt", "port buffer", "repeater", "clock tree", "clock trunk", "hold buffer"]
    print("cell_origins: %-14s" % "kind" + "".join("%16s" % stage for stage in stage_names) + "%8s" % "total")
    for kind in kinds:
        counts = [table[kind, stage] for stage in stage_names]
        print("cell_origins: %-14s" % kind + "".join("%16d" % count for count in counts) + "%8d" % sum(counts))
    print("cell_origins: %-14s" % "all" + "".join(
        "%16d" % sum(table[kind, stage] for kind in kinds) for stage in stage_names) + "%8d" % len(cells))

    # Group the repeaters and port buffers by the nets they drive
    groups = collections.defaultdict(collections.Counter)
    for name in cells:
        if kind_of(name, instances[name][0]) in ("repeater", "port buffer"):
            groups[group_of(level, name)][added[name]] += 1
    print("cell_origins: repeaters and port buffers by net group, by the stage that added them")
    print("cell_origins: %-58s" % "net group" + "".join("%16s" % stage for stage in stage_names[1:]) + "%8s" % "total")
    ranked = sorted(groups.items(), key=lambda item: -sum(item[1].values()))
    for group, counts in ranked[:args.groups]:
        print("cell_origins: %-58s" % group[:58] + "".join("%16d" % counts[stage] for stage in stage_names[1:])
              + "%8d" % sum(counts.values()))
    rest = collections.Counter()
    for group, counts in ranked[args.groups:]:
        rest.update(counts)
    if rest:
        print("cell_origins: %-58s" % ("%d other groups" % (len(ranked) - args.groups))
              + "".join("%16d" % rest[stage] for stage in stage_names[1:]) + "%8d" % sum(rest.values()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
