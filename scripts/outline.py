#!/usr/bin/env python3
"""Starting utilization of the partitions and widths of the top's plain channels, from their layouts."""

import argparse
import itertools
import os
import sys

from layout_files import PHYSICAL_CLASSES, LayoutError, read_def, read_lef

TURNED = ("E", "W", "FE", "FW")


def utilization(path, masters):
    """Cells and macros over the core, which the rows of the floorplan fill."""
    design = read_def(path)
    if not design["rows"]:
        raise LayoutError("%s has no rows" % path)
    boxes = []
    for site, x, y, length in design["rows"]:
        if site not in masters:
            raise LayoutError("%s: site %s is in no LEF" % (path, site))
        boxes.append((x, y, x + length, y + masters[site][1]))
    core = [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]
    cells = macros = 0.0
    for name, master, *_ in design["components"]:
        if master not in masters:
            raise LayoutError("%s: %s is a %s, which no LEF describes" % (path, name, master))
        width, height, kind = masters[master]
        if kind.startswith(PHYSICAL_CLASSES):
            continue
        if kind.startswith("CORE"):
            cells += width * height
        else:
            macros += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return cells, macros, core, core_area


def partition_boxes(path, masters, partitions):
    boxes = {}
    for name, master, x, y, orient in read_def(path)["components"]:
        if master in partitions:
            if master not in masters or x is None:
                raise LayoutError("%s: partition %s of %s is not placed or has no LEF" % (path, name, master))
            width, height = masters[master][:2]
            if orient in TURNED:
                width, height = height, width
            # Round to the database grid, so that abutting partitions don't read as overlapping in floating point
            boxes[name] = tuple(round(value, 4) for value in (x, y, x + width, y + height))
    return boxes


def channels(boxes):
    """Gaps between two partitions that face each other with no third one between them, by axis."""
    found = []
    for (first, a), (second, b) in itertools.combinations(sorted(boxes.items()), 2):
        for axis in (0, 1):
            across = 1 - axis
            low, high = max(a[across], b[across]), min(a[across + 2], b[across + 2])
            if high <= low:
                continue
            left, right = (a, b) if a[axis] < b[axis] else (b, a)
            gap = right[axis] - left[axis + 2]
            if gap < 0:
                raise LayoutError("%s and %s overlap" % (first, second))
            span = [0, 0, 0, 0]
            span[axis], span[axis + 2], span[across], span[across + 2] = left[axis + 2], right[axis], low, high
            between = [name for name, c in boxes.items() if name not in (first, second)
                       and c[0] < span[2] and c[2] > span[0] and c[1] < span[3] and c[3] > span[1]]
            if not between:
                found.append((first, second, "north-south" if axis == 0 else "east-west", gap, high - low))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="folder of the levels' results")
    parser.add_argument("--partitions", nargs="+", required=True, help="LEVEL=TARGET_PERCENT")
    parser.add_argument("--stage", required=True, help="layout of the floorplan with the scan flip-flops in")
    parser.add_argument("--band", type=float, required=True, help="points that utilization may stray from its target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--channel-limit", type=float, required=True, help="widest plain channel, um")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and partition LEFs")
    args = parser.parse_args()

    verdicts = []

    def judge(text, passed):
        print("outline: %s -> %s" % (text, "PASS" if passed else "FAIL"))
        verdicts.append(passed)

    try:
        masters = read_lef(args.lef)
    except LayoutError as error:
        judge("LEF: %s" % error, False)
        masters = {}

    # Starting utilization of each partition
    targets = dict(item.split("=") for item in args.partitions)
    for level, target in targets.items() if masters else []:
        path = os.path.join(args.flow, level, args.stage + ".def")
        print("outline: reading %s" % path)
        try:
            cells, macros, core, core_area = utilization(path, masters)
        except LayoutError as error:
            judge("%s: %s" % (level, error), False)
            continue
        percent = 100.0 * (cells + macros) / core_area
        print("outline: %s core %.2f x %.2f um, %.1f um2 of cells and %.1f um2 of macros in %.1f um2"
              % (level, core[2] - core[0], core[3] - core[1], cells, macros, core_area))
        judge("%s starting utilization %.1f%% within %g points of %s%%" % (level, percent, args.band, target),
              abs(percent - float(target)) <= args.band)

    # Plain channels between the partitions at the top
    path = os.path.join(args.flow, args.top, "final.def")
    print("outline: reading %s" % path)
    try:
        boxes = partition_boxes(path, masters, targets) if masters else {}
        if len(boxes) < 2:
            raise LayoutError("%s places %d partitions" % (path, len(boxes)))
        for name, box in sorted(boxes.items()):
            print("outline: %s at (%.3f, %.3f) to (%.3f, %.3f)" % (name, *box))
        found = channels(boxes)
        if not found:
            raise LayoutError("no channels between the partitions of %s" % path)
        for first, second, direction, gap, length in found:
            if gap == 0:
                print("outline: %s and %s abut (side running %s, over %.1f um)" % (first, second, direction, length))
                continue
            judge("channel running %s between %s and %s %.3f um wide, over %.1f um, <= %g um"
                  % (direction, first, second, gap, length, args.channel_limit), gap <= args.channel_limit)
    except LayoutError as error:
        judge("%s: %s" % (args.top, error), False)

    failed = verdicts.count(False)
    print("outline: %d passed, %d failed" % (len(verdicts) - failed, failed))
    return 1 if failed or not verdicts else 0


if __name__ == "__main__":
    sys.exit(main())
