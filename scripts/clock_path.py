#!/usr/bin/env python3
"""Clock paths of the latest registers, level by level, with locations and wires from the final layouts."""

import argparse
import collections
import json
import os
import re
import sys

from layout_files import LayoutError, read_placements

CELL = re.compile(r"^(.*?)_ASAP7_75t_(R|L|SL)$")
LEVEL_NAMES = {"top": "top tree", "boundary": "partition clock pin", "partition": "partition tree"}


class TraceError(Exception):
    pass


def read_report(path):
    """Traced pins of the timing session, by trace, port first."""
    traces = collections.OrderedDict()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TraceError("cannot read %s: %s" % (path, error))
    groups = collections.OrderedDict()
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "group" and len(fields) == 6:
            groups[fields[1]] = {"sinks": int(fields[2]), "earliest": float(fields[3]), "median": float(fields[4]),
                                 "latest": float(fields[5])}
            continue
        if fields[0] != "pin" or len(fields) != 11:
            raise TraceError("%s: unexpected line: %s" % (path, line))
        label, pin, owner, cell, direction, edge, arrival, slew, net, fanout = fields[1:]
        traces.setdefault(label, []).append({
            "pin": pin, "owner": owner, "cell": cell, "direction": direction, "edge": edge,
            "arrival": float(arrival), "slew": float(slew), "net": net, "fanout": int(fanout)})
    if not traces or not groups:
        raise TraceError("%s holds no traced pin or no sink groups" % path)
    return groups, traces


def split_name(name, partitions):
    """Partition instance that holds a hierarchical name (None at the top), and the name inside it."""
    head, _, tail = name.partition("/")
    if tail and head in partitions:
        return head, tail
    return None, name


def place(partition_place, die, x, y):
    """Location of a point of a partition in the top's frame."""
    master, origin_x, origin_y, orientation = partition_place
    width, height = die[2] - die[0], die[3] - die[1]
    x, y = x - die[0], y - die[1]
    if orientation in ("FN", "S"):
        x = width - x
    if orientation in ("FS", "S"):
        y = height - y
    return origin_x + x, origin_y + y


def decorate(traces, flow, top):
    """Add level, location and wire length to each traced pin, from the final DEF of each level."""
    top_def = os.path.join(flow, top, "final.def")
    print("clock_path: reading the partitions' places from %s" % top_def, flush=True)
    top_layout = read_placements(top_def)
    partitions = {name: entry for name, entry in top_layout["components"].items()
                  if not CELL.match(entry[0]) and os.path.isdir(os.path.join(flow, entry[0]))}
    if not partitions:
        raise TraceError("%s places no partition of %s" % (top_def, flow))

    # Collect the nets of each level that the traces cross
    nets = collections.defaultdict(set)
    for pins in traces.values():
        for item in pins:
            partition, local = split_name(item["net"], partitions)
            nets[partitions[partition][0] if partition else top].add(local)
    layouts = {}
    for level, names in nets.items():
        path = os.path.join(flow, level, "final.def")
        print("clock_path: reading %d nets of %s from %s" % (len(names), level, path), flush=True)
        layouts[level] = read_placements(path, names)

    for label, pins in traces.items():
        for index, item in enumerate(pins):
            partition, local = split_name(item["net"], partitions)
            level = partitions[partition][0] if partition else top
            route = layouts[level]["routes"][local]
            item["wire_um"] = sum(route["length"].values())
            item["layers"] = route["length"]
            owner_partition, owner_local = split_name(item["owner"], partitions)
            item["level"] = "partition" if owner_partition else "top"
            if item["cell"] == "port":
                x, y = layouts[top]["ports"].get(item["pin"], (None, None))
            else:
                layout = layouts[partitions[owner_partition][0] if owner_partition else top]
                if owner_local not in layout["components"]:
                    raise TraceError("no placed instance %s in the final layout" % item["owner"])
                x, y = layout["components"][owner_local][1:3]
                if owner_partition:
                    x, y = place(partitions[owner_partition], layout["die"], x, y)
            item["x"], item["y"] = x, y

            # The first partition pin takes the boundary hop, on both sides' wires
            previous = pins[index - 1] if index else None
            if previous and item["level"] == "partition" and previous["level"] == "top":
                item["level"] = "boundary"
                item["wire_um"] += previous["wire_um"]
            item["delay"] = item["arrival"] - previous["arrival"] if previous else 0.0
            item["kind"] = "wire" if item["direction"] == "input" else "cell"
    return traces


def summary(pins):
    """Delay spent in the top's tree, at the partition boundary and inside the partition."""
    spent = collections.OrderedDict((level, 0.0) for level in LEVEL_NAMES)
    for item in pins[1:]:
        spent[item["level"]] += item["delay"]
    return spent


def short_cell(cell):
    found = CELL.match(cell)
    return "%s %s" % (found[1], found[2]) if found else cell


def print_trace(label, pins, out):
    sink = pins[-1]
    out.write("trace %s: %s at %.1f ps, %d pins\n" % (label, sink["pin"], sink["arrival"], len(pins)))
    out.write("  %-20s %-48s %-14s %16s %4s %7s %7s %7s %8s %6s\n" % (
        "level", "pin", "cell", "x, y um", "fo", "wire um", "wire ps", "cell ps", "arrival", "slew"))
    for item in pins:
        location = "-" if item["x"] is None else "%.1f, %.1f" % (item["x"], item["y"])
        wire = item["delay"] if item["kind"] == "wire" else None
        cell = item["delay"] if item["kind"] == "cell" else None
        out.write("  %-20s %-48s %-14s %16s %4s %7s %7s %7s %8.1f %6.1f\n" % (
            LEVEL_NAMES[item["level"]], item["pin"][-48:], short_cell(item["cell"]), location,
            item["fanout"] if item["direction"] != "input" else "",
            "%.1f" % item["wire_um"] if item["direction"] != "input" or item["level"] == "boundary" else "",
            "%.1f" % wire if wire is not None and item is not pins[0] else "",
            "%.1f" % cell if cell is not None and item is not pins[0] else "",
            item["arrival"], item["slew"]))
    spent = summary(pins)
    out.write("  summary: " + ", ".join("%s %.1f ps" % (LEVEL_NAMES[level], value) for level, value in spent.items())
              + ", port %.1f ps, sink %.1f ps\n" % (pins[0]["arrival"], sink["arrival"]))
    stages = sum(1 for item in pins if item["direction"] == "output" and item["cell"] != "port")
    wires = sum(item["delay"] for item in pins[1:] if item["kind"] == "wire")
    cells = sum(item["delay"] for item in pins[1:] if item["kind"] == "cell")
    out.write("  cells on the path %d, cell delay %.1f ps, wire delay %.1f ps\n\n" % (stages, cells, wires))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the timing session's traced pins")
    parser.add_argument("--flow", required=True, help="folder of the levels' final results")
    parser.add_argument("--top", required=True)
    parser.add_argument("--build", required=True, help="name of the build for the heading")
    parser.add_argument("--json", help="write the decorated traces here, for the comparison")
    args = parser.parse_args()

    try:
        print("clock_path: reading %s" % args.report, flush=True)
        groups, traces = read_report(args.report)
        traces = decorate(traces, args.flow, args.top)
    except (TraceError, LayoutError) as error:
        print("clock_path: FAIL %s" % error)
        return 1
    if "latest" not in traces:
        print("clock_path: FAIL %s holds no trace of the latest sink" % args.report)
        return 1

    sys.stdout.write("clock_path: build %s, slow corner, func mode\n\n" % args.build)
    print("Sinks of each partition and of the top's own registers, ps")
    print("  %-10s %6s %9s %9s %9s" % ("group", "sinks", "earliest", "median", "latest"))
    for group, figures in groups.items():
        print("  %-10s %6d %9.1f %9.1f %9.1f" % (group, figures["sinks"], figures["earliest"], figures["median"],
                                                 figures["latest"]))
    print()
    for label, pins in traces.items():
        print_trace(label, pins, sys.stdout)
    if args.json:
        with open(args.json, "w") as out:
            json.dump({"build": args.build, "groups": groups, "traces": traces}, out, indent=1)
        print("clock_path: wrote %s" % args.json)
    return 0


if __name__ == "__main__":
    sys.exit(main())
