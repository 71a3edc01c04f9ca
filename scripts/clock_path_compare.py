#!/usr/bin/env python3
"""Clock paths of two builds side by side, stage by stage and level by level."""

import argparse
import difflib
import json
import re
import sys

from clock_path import LEVEL_NAMES, short_cell


def stages(pins):
    """One stage for each cell on the path: its input and output pin, with the wire into it."""
    result = []
    index = 0
    while index < len(pins):
        item = pins[index]
        following = pins[index + 1] if index + 1 < len(pins) else None
        stage = {"level": item["level"], "name": item["owner"] if item["cell"] != "port" else item["pin"],
                 "cell": item["cell"], "x": item["x"], "y": item["y"], "wire_ps": 0.0, "cell_ps": 0.0,
                 "arrival": item["arrival"], "slew": item["slew"], "fanout": item["fanout"], "wire_um": item["wire_um"]}
        if item["direction"] == "input" and item["cell"] != "port":
            stage["wire_ps"] = item["delay"]
            if following and following["owner"] == item["owner"] and following["direction"] == "output":
                stage.update(cell_ps=following["delay"], arrival=following["arrival"], slew=following["slew"],
                             fanout=following["fanout"], wire_um=following["wire_um"])
                index += 1
            else:
                stage["fanout"] = None
        result.append(stage)
        index += 1
    return result


def align(left, right):
    """Pairs of stages of the two builds, matched by their names with the numbers taken out."""
    keys = [[re.sub(r"\d+", "#", stage["name"]) for stage in side] for side in (left, right)]
    pairs = []
    for tag, low, high, other_low, other_high in difflib.SequenceMatcher(None, *keys, autojunk=False).get_opcodes():
        ones, twos = left[low:high], right[other_low:other_high]
        if tag in ("equal", "replace"):
            count = min(len(ones), len(twos))
            pairs += list(zip(ones[:count], twos[:count]))
            ones, twos = ones[count:], twos[count:]
        pairs += [(one, None) for one in ones] + [(None, two) for two in twos]
    return pairs


def spent(pins):
    totals = dict((level, 0.0) for level in LEVEL_NAMES)
    for item in pins[1:]:
        totals[item["level"]] += item["delay"]
    return totals


def stage_text(stage):
    if stage is None:
        return " " * 62
    location = "-" if stage["x"] is None else "%.0f,%.0f" % (stage["x"], stage["y"])
    return "%-22s %-10s %8s %3s %5.1f %5.1f %6.1f" % (
        stage["name"][-22:], short_cell(stage["cell"]).replace("_ASAP7_75t", "")[:10], location,
        "" if stage["fanout"] is None else stage["fanout"], stage["wire_ps"], stage["cell_ps"], stage["arrival"])


def compare(label, before, after, names, out):
    first, second = before["traces"][label], after["traces"][label]
    out.write("trace %s\n  %s: %s at %.1f ps\n  %s: %s at %.1f ps\n" % (
        label, names[0], first[-1]["pin"], first[-1]["arrival"], names[1], second[-1]["pin"], second[-1]["arrival"]))

    # Print the stages of each level side by side
    heading = "%-22s %-10s %8s %3s %5s %5s %6s" % ("cell", "master", "x,y um", "fo", "wire", "cell", "arr")
    out.write("  %-20s %s | %s | %6s\n" % ("level", heading, heading, "change"))
    for level in LEVEL_NAMES:
        left = [stage for stage in stages(first) if stage["level"] == level]
        right = [stage for stage in stages(second) if stage["level"] == level]
        for one, two in align(left, right):
            change = ""
            if one and two:
                change = "%+6.1f" % ((two["wire_ps"] + two["cell_ps"]) - (one["wire_ps"] + one["cell_ps"]))
            out.write("  %-20s %s | %s | %6s\n" % (LEVEL_NAMES[level], stage_text(one), stage_text(two), change))

    # Print the delay of each level and the counts of its cells
    totals = [spent(first), spent(second)]
    out.write("  %-20s %10s %10s %8s %14s\n" % ("summary", names[0], names[1], "change", "cells"))
    for level in LEVEL_NAMES:
        counts = [sum(1 for stage in stages(pins) if stage["level"] == level and stage["cell_ps"])
                  for pins in (first, second)]
        out.write("  %-20s %10.1f %10.1f %+8.1f %6d -> %d\n" % (
            LEVEL_NAMES[level], totals[0][level], totals[1][level], totals[1][level] - totals[0][level], *counts))
    for kind in ("wire", "cell"):
        values = [sum(item["delay"] for item in pins[1:] if item["kind"] == kind) for pins in (first, second)]
        out.write("  %-20s %10.1f %10.1f %+8.1f\n" % (kind + " delay", values[0], values[1], values[1] - values[0]))
    out.write("  %-20s %10.1f %10.1f %+8.1f\n\n" % ("sink arrival", first[-1]["arrival"], second[-1]["arrival"],
                                                   second[-1]["arrival"] - first[-1]["arrival"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="decorated traces of the first build (clock_path.py --json)")
    parser.add_argument("after", help="decorated traces of the second build")
    args = parser.parse_args()

    try:
        builds = [json.load(open(path)) for path in (args.before, args.after)]
    except (OSError, ValueError) as error:
        print("clock_path_compare: FAIL %s" % error)
        return 1
    names = [build["build"] for build in builds]
    labels = [label for label in builds[0]["traces"] if label in builds[1]["traces"]]
    if "latest" not in labels:
        print("clock_path_compare: FAIL no trace of the latest sink in both builds")
        return 1
    print("clock_path_compare: %s against %s, %d traces in both" % (names[0], names[1], len(labels)))
    print("clock_path_compare: per stage, wire is the delay of the wire into the cell and cell its own, in ps\n")
    print("Sinks of each partition and of the top's own registers, ps")
    print("  %-10s %21s   %21s   %s" % ("group", names[0] + " median, latest", names[1] + " median, latest", "change"))
    for group in builds[0].get("groups", {}):
        one, two = builds[0]["groups"][group], builds[1].get("groups", {}).get(group)
        if two is None:
            continue
        print("  %-10s %10.1f %10.1f   %10.1f %10.1f   %+6.1f %+6.1f" % (
            group, one["median"], one["latest"], two["median"], two["latest"], two["median"] - one["median"],
            two["latest"] - one["latest"]))
    print()
    for label in labels:
        compare(label, builds[0], builds[1], names, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
