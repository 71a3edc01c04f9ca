#!/usr/bin/env python3
"""Hold buffers of a level grouped by the points that their paths start and end at."""

import argparse
import collections
import re
import sys

from hold_buffers import Level, NetlistError, classify, read_lef, read_netlist
from layout_files import PHYSICAL_CLASSES, buffer_role

INDEX = re.compile(r"\[\d+\]")


def point_group(level, point, depth):
    """Group of a start or end point: a port bus, a macro pin bus, or a register's module and pin."""
    name, pin = point
    if name == "port":
        return "port " + INDEX.sub("", pin)
    if level.is_block(name):
        return "%s/%s" % (INDEX.sub("[*]", name), INDEX.sub("", pin))
    module = name.rsplit(".", 1)[0] if "." in name else "(top)"
    module = ".".join(INDEX.sub("[*]", module).split(".")[:depth])
    return module if pin in ("Q", "QN") else "%s/%s" % (module, pin)


def points_group(level, points, depth):
    """One name for a set of points: their single group, the two of them, or a count where there are more."""
    groups = sorted({point_group(level, point, depth) for point in points})
    if len(groups) <= 2:
        return " + ".join(groups)
    return "%d groups, first %s" % (len(groups), groups[0])


def read_table(path):
    table = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise NetlistError("cannot read %s: %s" % (path, error))
    if not lines or not lines[0].startswith("# hold groups"):
        raise NetlistError("%s is no table of hold groups" % path)
    for line in lines[1:]:
        mode, start, end, count, area = line.split("\t")
        table[mode, start, end] = (int(count), float(area))
    return lines[0], table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"], help="clock ports, the core clock first")
    parser.add_argument("--depth", type=int, default=2, help="module levels of a register that name its group")
    parser.add_argument("--build", required=True, help="name of the build for the table")
    parser.add_argument("--table", required=True, help="write the groups to this file")
    parser.add_argument("--base", help="table of another build to compare with")
    parser.add_argument("--min-count", type=int, default=10, help="smallest group or change to print alone")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        print("hold_groups: reading %s" % args.netlist, flush=True)
        ports, instances = read_netlist(args.netlist, masters)
        base = read_table(args.base) if args.base else None
    except NetlistError as error:
        print("hold_groups: FAIL %s" % error)
        return 1
    level = Level(ports, instances, masters, args.clocks)
    buffers = [name for name, (master, pins) in instances.items() if buffer_role(name, master) == "hold"]
    cell_area = sum(masters[master][0] for master, pins in instances.values()
                    if masters[master][1].startswith("CORE") and not masters[master][1].startswith(PHYSICAL_CLASSES))
    if not buffers or not cell_area:
        print("hold_groups: FAIL %s has no hold buffers or no cell area" % args.netlist)
        return 1
    print("hold_groups: %d hold buffers among %d instances, %.1f um2 of cells" % (
        len(buffers), len(instances), cell_area), flush=True)

    # Group every buffer by its mode, start points and end points
    counts = collections.Counter()
    areas = collections.Counter()
    unclassified = []
    for index, buffer in enumerate(buffers):
        if index and index % 1000 == 0:
            print("hold_groups: %d of %d buffers grouped" % (index, len(buffers)), flush=True)
        result = classify(level, buffer)
        if result is None:
            unclassified.append(buffer)
            continue
        mode, kind, starts, ends = result
        key = (mode, points_group(level, starts, args.depth), points_group(level, ends, args.depth))
        counts[key] += 1
        areas[key] += masters[instances[buffer][0]][0]
    if unclassified:
        print("hold_groups: FAIL %d hold buffers reach no register or port: %s" % (
            len(unclassified), ", ".join(unclassified[:5])))
        return 1

    # Write the table and print it, largest group first
    total_area = sum(areas.values())
    heading = "# hold groups of %s: %d buffers, %.2f um2 of %.1f um2 cell area, %.2f%%" % (
        args.build, len(buffers), total_area, cell_area, 100.0 * total_area / cell_area)
    with open(args.table, "w") as out:
        out.write(heading + "\n")
        for key in sorted(counts, key=lambda key: -areas[key]):
            out.write("%s\t%s\t%s\t%d\t%.3f\n" % (*key, counts[key], areas[key]))
    print("hold_groups: " + heading[2:])
    row = "hold_groups: %-6s %-40s %-44s %6s %8s %6s"
    print(row % ("mode", "start", "end", "count", "area um2", "share"))
    rest = [0, 0.0, 0]
    for key in sorted(counts, key=lambda key: -areas[key]):
        if counts[key] < args.min_count:
            rest = [rest[0] + counts[key], rest[1] + areas[key], rest[2] + 1]
            continue
        print(row % (key[0], key[1][:40], key[2][:44], counts[key], "%.2f" % areas[key],
                     "%.2f%%" % (100.0 * areas[key] / cell_area)))
    print(row % ("", "%d smaller groups" % rest[2], "", rest[0], "%.2f" % rest[1], "%.2f%%" % (100.0 * rest[1] / cell_area)))
    for mode in sorted({key[0] for key in counts}):
        count = sum(value for key, value in counts.items() if key[0] == mode)
        area = sum(value for key, value in areas.items() if key[0] == mode)
        print(row % (mode, "all", "", count, "%.2f" % area, "%.2f%%" % (100.0 * area / cell_area)))
    print("hold_groups: wrote %s" % args.table)

    # Compare with the other build, group by group
    if base:
        base_heading, base_table = base
        print("\nhold_groups: against %s" % base_heading[2:])
        keys = set(base_table) | set(counts)
        changes = sorted(keys, key=lambda key: -abs(areas.get(key, 0.0) - base_table.get(key, (0, 0.0))[1]))
        row = "hold_groups: %-6s %-40s %-44s %6s %6s %7s %8s"
        print(row % ("mode", "start", "end", "base", "this", "change", "area um2"))
        rest = [0, 0, 0.0, 0]
        for key in changes:
            before = base_table.get(key, (0, 0.0))
            change = counts.get(key, 0) - before[0]
            if abs(change) < args.min_count:
                rest = [rest[0] + before[0], rest[1] + counts.get(key, 0), rest[2] + areas.get(key, 0.0) - before[1],
                        rest[3] + 1]
                continue
            print(row % (key[0], key[1][:40], key[2][:44], before[0], counts.get(key, 0), "%+d" % change,
                         "%+.2f" % (areas.get(key, 0.0) - before[1])))
        print(row % ("", "%d groups of smaller change" % rest[3], "", rest[0], rest[1], "%+d" % (rest[1] - rest[0]),
                     "%+.2f" % rest[2]))
        for mode in sorted({key[0] for key in keys}):
            values = [sum(value[0] for key, value in base_table.items() if key[0] == mode),
                      sum(value for key, value in counts.items() if key[0] == mode)]
            area = (sum(value for key, value in areas.items() if key[0] == mode)
                    - sum(value[1] for key, value in base_table.items() if key[0] == mode))
            print(row % (mode, "all", "", values[0], values[1], "%+d" % (values[1] - values[0]), "%+.2f" % area))
    return 0


if __name__ == "__main__":
    sys.exit(main())
