#!/usr/bin/env python3
"""SLVT share of the cells and hold-buffer share of the cell area at each level, from its final layout."""

import argparse
import os
import re
import sys

from layout_files import PHYSICAL_CLASSES, LayoutError, buffer_role, read_def, read_lef, unescape

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def measure(path, masters):
    """Count the level's cells by threshold flavour, the area of all cells and of the hold buffers, and list the
    buffers that no known step names."""
    cells = {"R": 0, "L": 0, "SL": 0}
    area = hold_area = 0.0
    holds = branches = blocks = 0
    unknown = []
    for name, master, *_ in read_def(path)["components"]:
        if master not in masters:
            raise LayoutError("%s: %s is a %s, which no LEF describes" % (path, name, master))
        width, height, kind = masters[master]
        if kind.startswith(PHYSICAL_CLASSES):
            continue
        if not kind.startswith("CORE"):
            blocks += 1
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            raise LayoutError("%s: %s is a %s, of no known threshold flavour" % (path, name, master))
        cells[flavour[1]] += 1
        area += width * height
        name = unescape(name)
        role = buffer_role(name, master)
        if role == "hold":
            holds += 1
            hold_area += width * height
            if name.startswith("branch_"):
                branches += 1
        elif role == "unknown":
            unknown.append(name)
    return cells, area, holds, hold_area, branches, unknown, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="folder of the levels' final results")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs of every flavour, macros and partitions")
    parser.add_argument("--slvt-limit", type=float, required=True, help="largest SLVT share of cells, %%")
    parser.add_argument("--hold-limit", type=float, required=True,
                        help="hold-buffer share of cell area must stay under this, %%")
    args = parser.parse_args()

    verdicts = []

    def judge(text, passed):
        print("cell_mix: %s -> %s" % (text, "PASS" if passed else "FAIL"))
        verdicts.append(passed)

    try:
        masters = read_lef(args.lef)
    except LayoutError as error:
        judge("LEF: %s" % error, False)
        masters = None

    for level in args.levels if masters else []:
        path = os.path.join(args.flow, level, "final.def")
        print("cell_mix: reading %s" % path)
        try:
            cells, area, holds, hold_area, branches, unknown, blocks = measure(path, masters)
        except LayoutError as error:
            judge("%s: %s" % (level, error), False)
            continue
        total = sum(cells.values())
        if not total or area <= 0:
            judge("%s: no standard cells in %s" % (level, path), False)
            continue
        print("cell_mix: %s %d cells (RVT %d, LVT %d, SLVT %d) of %.1f um2, %d macros and partitions"
              % (level, total, cells["R"], cells["L"], cells["SL"], area, blocks))
        print("cell_mix: %s %d hold buffers of %.1f um2, %d of them on port branches" % (
            level, holds, hold_area, branches))
        slvt = 100.0 * cells["SL"] / total
        judge("%s SLVT share %.2f%% <= %g%%" % (level, slvt, args.slvt_limit), slvt <= args.slvt_limit)
        share = 100.0 * hold_area / area
        judge("%s hold-buffer share of cell area %.2f%% < %g%%" % (level, share, args.hold_limit),
              share < args.hold_limit)

        # Fail a buffer that no known step names, since it may pad hold uncounted
        judge("%s buffers that no known step names: %d%s" % (
            level, len(unknown), " (%s)" % ", ".join(unknown[:5]) if unknown else ""), not unknown)

    failed = verdicts.count(False)
    print("cell_mix: %d passed, %d failed" % (len(verdicts) - failed, failed))
    return 1 if failed or not verdicts else 0


if __name__ == "__main__":
    sys.exit(main())
