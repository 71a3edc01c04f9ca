#!/usr/bin/env python3
"""Compare an ECO's layout with the layout that it started from: frozen cells in place, and the share touched."""

import argparse
import re
import sys

from layout_files import PHYSICAL_CLASSES, LayoutError, read_def, read_lef

FLIP_FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q"}


def read_nets(path):
    """Connections of every net in a DEF file: name to a list of (instance, pin), PIN for a port."""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise LayoutError("%s has no nets" % path)
    nets = {}
    for block in section[1].split("\n    - ")[1:]:
        head = re.split(r"\s\+\s|;", block, maxsplit=1)[0]
        name = head.split()[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return nets


def clock_cells(nets, masters_by_instance, clock_ports, pattern):
    """Instances of the clock network: buffers, inverters and gates reached from the clock ports."""
    by_pin = {}
    for name, pins in nets.items():
        for instance, pin in pins:
            by_pin[(instance, pin)] = name
    queue = [name for name, pins in nets.items() if any(inst == "PIN" and pin in clock_ports for inst, pin in pins)]
    seen, cells = set(queue), set()
    while queue:
        for instance, pin in nets[queue.pop()]:
            master = masters_by_instance.get(instance)
            if instance == "PIN" or master is None or not pattern.match(master) or pin in OUTPUT_PINS:
                continue
            cells.add(instance)
            for output in OUTPUT_PINS:
                net = by_pin.get((instance, output))
                if net and net not in seen:
                    seen.add(net)
                    queue.append(net)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, help="DEF of the layout that the ECO started from")
    parser.add_argument("--eco", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and partition LEFs")
    parser.add_argument("--clock-ports", nargs="+", default=["clk"])
    parser.add_argument("--clock-cells", default=r"^(BUF|INV|CKINV|HB|ICG)", help="masters that a clock tree uses")
    parser.add_argument("--limit", type=float, required=True, help="largest share of added and moved instances, %%")
    args = parser.parse_args()
    name = args.level
    faults = []

    # Read both layouts, leaving out fillers and taps
    try:
        masters = read_lef(args.lef)
        layouts = {}
        for side, path in (("start", args.start), ("eco", args.eco)):
            print("eco_compare: %s reading %s" % (name, path))
            components = {}
            for instance, master, x, y, orient in read_def(path)["components"]:
                if master not in masters:
                    raise LayoutError("%s: %s is a %s, which no LEF describes" % (path, instance, master))
                if not masters[master][2].startswith(PHYSICAL_CLASSES):
                    components[instance] = (master, x, y, orient)
            layouts[side] = components
        nets = read_nets(args.start)
    except (LayoutError, OSError) as error:
        print("eco_compare: %s: %s -> FAIL" % (name, error))
        return 1
    start, eco = layouts["start"], layouts["eco"]

    # Find the frozen cells of the start: flip-flops and clock gates, the clock tree's cells and the macros
    tree = clock_cells(nets, {inst: record[0] for inst, record in start.items()}, set(args.clock_ports),
                       re.compile(args.clock_cells))
    frozen = {}
    for instance, (master, *_) in start.items():
        if not masters[master][2].startswith("CORE"):
            frozen[instance] = "macro"
        elif FLIP_FLOP.match(master):
            frozen[instance] = "register"
        elif instance in tree:
            frozen[instance] = "clock cell"
    print("eco_compare: %s %d instances at the start, %d frozen (%d clock cells)"
          % (name, len(start), len(frozen), len(tree)))

    # Sort the instances into added, removed, moved, resized and re-Vt'd
    added = sorted(set(eco) - set(start))
    removed = sorted(set(start) - set(eco))
    moved, resized, revt = [], [], []
    for instance in sorted(set(start) & set(eco)):
        old, new = start[instance], eco[instance]
        if old[1:] != new[1:]:
            moved.append(instance)
        if old[0] != new[0]:
            same_size = FLAVOUR.sub("", old[0]) == FLAVOUR.sub("", new[0])
            (revt if same_size else resized).append(instance)

    # Hold the frozen cells: none moved, removed or changed
    for instance in removed:
        if instance in frozen:
            faults.append("%s %s removed" % (frozen[instance], instance))
    for instance in moved:
        if instance in frozen:
            faults.append("%s %s moved from (%s, %s) %s to (%s, %s) %s"
                          % (frozen[instance], instance, *start[instance][1:], *eco[instance][1:]))
    for instance in resized + revt:
        if instance in frozen:
            faults.append("%s %s changed from %s to %s" % (frozen[instance], instance, start[instance][0],
                                                           eco[instance][0]))
    for kind, names in (("moved", moved), ("resized", resized), ("re-Vt'd", revt), ("removed", removed)):
        for instance in names[:10]:
            print("eco_compare: %s %s %s (%s)" % (name, kind, instance, eco.get(instance, start.get(instance))[0]))
    for fault in faults[:20]:
        print("eco_compare: %s %s" % (name, fault))

    # Report the counts and hold the share of added and moved instances
    share = 100.0 * (len(added) + len(moved)) / len(start)
    print("eco_compare: %s added %d, moved %d, resized %d, re-Vt'd %d, removed %d" %
          (name, len(added), len(moved), len(resized), len(revt), len(removed)))
    print("eco_compare: %s touched (resized, re-Vt'd, added or moved) %.2f%% of %d instances" %
          (name, 100.0 * (len(added) + len(moved) + len(resized) + len(revt)) / len(start), len(start)))
    verdicts = [
        ("%s frozen cells moved, removed or changed %d <= 0" % (name, len(faults)), not faults),
        ("%s added and moved %.2f%% <= %g%%" % (name, share, args.limit), share <= args.limit),
    ]
    for text, passed in verdicts:
        print("eco_compare: %s -> %s" % (text, "PASS" if passed else "FAIL"))
    return 0 if all(passed for _, passed in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
