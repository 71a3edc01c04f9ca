#!/usr/bin/env python3
"""Worst data slew of a level: its net, driver, loads and route, from the timing session and the final layout."""

import argparse
import math
import os
import sys

from layout_files import LayoutError, read_placements


class TraceError(Exception):
    pass


def read_report(path):
    """Worst pins, driver, loads, capacitances, net and path lines of the timing session."""
    result = {"worst": [], "loads": [], "capacitance": {}, "path": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TraceError("cannot read %s: %s" % (path, error))
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "worst":
            result["worst"].append((float(fields[1]), fields[2]))
        elif fields[0] in ("driver", "load"):
            entry = {"pin": fields[1], "owner": fields[2], "cell": fields[3]}
            if fields[3] != "port":
                entry.update(hold=fields[4] == "1", slew=float(fields[5]), input_slew=float(fields[6]))
            else:
                entry.update(hold=False, slew=float(fields[5]), input_slew=0.0)
            if fields[0] == "driver":
                result["driver"] = entry
            else:
                result["loads"].append(entry)
        elif fields[0] == "capacitance":
            result["capacitance"][fields[1]] = float(fields[2])
        elif fields[0] == "net":
            result["net"], result["fanout"] = fields[1], int(fields[2])
        elif fields[0] == "path":
            result["path"].append(fields[1] if len(fields) > 1 else "")
    for key in ("driver", "net"):
        if key not in result:
            raise TraceError("%s has no %s line" % (path, key))
    if not result["worst"] or len(result["capacitance"]) != 3:
        raise TraceError("%s has no worst pins or no capacitances" % path)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the timing session's report")
    parser.add_argument("--def", dest="layout", required=True, help="the level's final DEF")
    parser.add_argument("--build", required=True, help="name of the build for the heading")
    parser.add_argument("--path-lines", type=int, default=80, help="lines of the paths through the pin to print")
    args = parser.parse_args()

    try:
        print("data_slew: reading %s" % args.report, flush=True)
        trace = read_report(args.report)
        print("data_slew: reading the net %s from %s" % (trace["net"], args.layout), flush=True)
        layout = read_placements(args.layout, [trace["net"]])
    except (TraceError, LayoutError) as error:
        print("data_slew: FAIL %s" % error)
        return 1
    route = layout["routes"][trace["net"]]

    def location(entry):
        if entry["cell"] == "port":
            return layout["ports"].get(entry["pin"])
        found = layout["components"].get(entry["owner"])
        if found is None:
            raise TraceError("no placed instance %s in %s" % (entry["owner"], args.layout))
        return found[1:3]

    try:
        places = {entry["pin"]: location(entry) for entry in [trace["driver"]] + trace["loads"]}
    except TraceError as error:
        print("data_slew: FAIL %s" % error)
        return 1

    print("data_slew: build %s, level %s, slow corner, func mode\n" % (
        args.build, os.path.basename(os.path.dirname(args.layout))))
    print("Worst data slews")
    for slew, pin in trace["worst"]:
        print("  %7.1f ps  %s" % (slew, pin))

    driver = trace["driver"]
    print("\nNet %s: fanout %d, wire %.1f um (%s)" % (
        trace["net"], trace["fanout"], sum(route["length"].values()),
        ", ".join("%s %.1f" % item for item in sorted(route["length"].items()))))
    print("  capacitance: pins %.2f fF, wire %.2f fF, total %.2f fF" % (
        trace["capacitance"]["pin"], trace["capacitance"]["wire"], trace["capacitance"]["total"]))
    xs = [place[0] for place in places.values() if place]
    ys = [place[1] for place in places.values() if place]
    print("  pins span %.1f x %.1f um, the route spans %s" % (
        max(xs) - min(xs), max(ys) - min(ys),
        "%.1f x %.1f um from (%.1f, %.1f) to (%.1f, %.1f)" % (route["box"][2] - route["box"][0],
                                                            route["box"][3] - route["box"][1], *route["box"])
        if route["box"] else "nothing: the net has no route"))

    print("\n  %-6s %-40s %-22s %-5s %16s %8s %9s %8s" % (
        "role", "pin", "cell", "hold", "x, y um", "dist um", "slew ps", "in slew"))
    driver_place = places[driver["pin"]]
    for role, entry in [("driver", driver)] + [("load", load) for load in trace["loads"]]:
        place = places[entry["pin"]]
        distance = abs(place[0] - driver_place[0]) + abs(place[1] - driver_place[1]) if place and driver_place else math.nan
        print("  %-6s %-40s %-22s %-5s %16s %8.1f %9.1f %8s" % (
            role, entry["pin"][-40:], entry["cell"], "yes" if entry["hold"] else "no",
            "%.2f, %.2f" % place if place else "-", distance, entry["slew"],
            "%.1f" % entry["input_slew"] if role == "driver" else ""))

    print("\nPaths through the worst pin, slow corner")
    for line in trace["path"][:args.path_lines]:
        print("  " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
