#!/usr/bin/env python3
"""Data slews from two extractions of one layout, pin by pin."""

import argparse
import statistics
import sys


def read_slews(path):
    """Pin to (net, slew in ps) from a table that eco/slews.tcl wrote."""
    slews = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit("slew_compare: %s:%d cannot be read: %r" % (path, number, line))
            try:
                slews[fields[0]] = (fields[1], float(fields[2]))
            except ValueError:
                sys.exit("slew_compare: %s:%d has no slew: %r" % (path, number, line))
    if not slews:
        sys.exit("slew_compare: %s holds no pin" % path)
    return slews


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--own", required=True, help="slews from the ECO's extraction")
    parser.add_argument("--signoff", required=True, help="slews from sign-off's extraction")
    parser.add_argument("--limit", type=float, required=True, help="data slew limit in ps")
    parser.add_argument("--worst", type=int, default=8)
    args = parser.parse_args()

    own = read_slews(args.own)
    signoff = read_slews(args.signoff)

    # Compare the pins that both tables hold, and name those that only one holds
    common = sorted(set(own) & set(signoff))
    if not common:
        sys.exit("slew_compare: %s: the two tables share no pin" % args.name)
    only = len(set(own) ^ set(signoff))
    differences = [(signoff[pin][1] - own[pin][1], pin) for pin in common]
    values = [difference for difference, _ in differences]
    differences.sort(reverse=True)

    # Take the pins near the limit apart, since those decide where the ECO stops
    near = [difference for difference, pin in differences if max(own[pin][1], signoff[pin][1]) > args.limit - 15]
    own_over = sum(own[pin][1] > args.limit for pin in common)
    signoff_over = sum(signoff[pin][1] > args.limit for pin in common)
    own_worst = max(common, key=lambda pin: own[pin][1])
    signoff_worst = max(common, key=lambda pin: signoff[pin][1])

    print("slew_compare: %s, %d pins compared, %d in one table only" % (args.name, len(common), only))
    print("slew_compare: %s, sign-off less own: mean %+.2f ps, deviation %.2f ps, worst %+.2f ps, least %+.2f ps"
          % (args.name, statistics.mean(values), statistics.pstdev(values), max(values), min(values)))
    if near:
        print("slew_compare: %s, %d pins within 15 ps of %g ps: mean %+.2f ps, worst %+.2f ps"
              % (args.name, len(near), args.limit, statistics.mean(near), max(near)))
    print("slew_compare: %s, worst own %.2f ps at %s, worst sign-off %.2f ps at %s"
          % (args.name, own[own_worst][1], own_worst, signoff[signoff_worst][1], signoff_worst))
    print("slew_compare: %s, pins over %g ps: own %d, sign-off %d" % (args.name, args.limit, own_over, signoff_over))
    print("slew_compare: %s, largest differences: pin net own sign-off" % args.name)
    for difference, pin in differences[:args.worst]:
        print("  %+7.2f  %s  %s  %.2f  %.2f" % (difference, pin, own[pin][0], own[pin][1], signoff[pin][1]))


if __name__ == "__main__":
    main()
