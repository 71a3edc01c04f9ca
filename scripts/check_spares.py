#!/usr/bin/env python3
"""Spare cell groups of a placed level: count, share of the cells, reach, ties and places."""

import argparse
import math
import re
import sys

import numpy

SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ WEIGHT \d+)?\s+\+ (PLACED|FIXED|COVER) "
                       r"\( (-?\d+) (-?\d+) \) (\S+) ;$")


class LayoutError(Exception):
    pass


def read_lef_sizes(paths):
    """Width, height and signal input pins of every cell and macro, by name."""
    sizes = {}
    inputs = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if match:
                sizes.setdefault(name, (float(match[1]), float(match[2])))
            pins = set()
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                if re.search(r"DIRECTION\s+INPUT", pin_body) and not re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    pins.add(pin)
            inputs.setdefault(name, pins)
    if not sizes:
        raise LayoutError("no cell sizes in %s" % " ".join(paths))
    return sizes, inputs


def read_def(path):
    """Components with master, place and orientation, and the nets of the spare cells."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not units or not section or not nets:
        raise LayoutError("%s: no units, components or nets" % path)
    units = float(units[1])
    components = {}
    for record in re.split(r";\s*\n", section[2]):
        record = " ".join(record.split())
        if not record:
            continue
        match = COMPONENT.match(record + " ;")
        if not match:
            raise LayoutError("%s: unreadable component '%s'" % (path, record[:120]))
        name, master, status, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, status, int(x) / units, int(y) / units, orient)
    if len(components) != int(section[1]):
        raise LayoutError("%s: %d components read, %s declared" % (path, len(components), section[1]))
    spare_nets = {}
    for block in re.split(r"\n\s*- ", "\n" + nets[1])[1:]:
        name = block.split()[0].replace("\\", "")
        pins = re.findall(r"\( (\S+) (\S+) \)", block.split(" + ")[0])
        if name.startswith("spare_") or any(inst.startswith("spare_") for inst, pin in pins):
            spare_nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return components, spare_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--level", required=True, help="level name for the report")
    parser.add_argument("--reference", help="earlier layout of the level, whose spares must stand unchanged")
    parser.add_argument("--group", required=True, help="the level's group: member and master names in turn")
    parser.add_argument("--reach", type=float, default=25.0, help="farthest a cell may lie from a whole group, um")
    parser.add_argument("--share", nargs=2, type=float, default=(1.0, 2.0), help="band of the spare share, %%")
    args = parser.parse_args()
    group_members = tuple(args.group.split()[0::2])

    faults = []
    try:
        print("check_spares: %s reading %s" % (args.level, args.def_file), flush=True)
        sizes, inputs = read_lef_sizes(args.lef)
        components, spare_nets = read_def(args.def_file)
        unknown = sorted({c[0] for c in components.values()} - set(sizes))
        if unknown:
            raise LayoutError("%d masters have no LEF size, such as %s" % (len(unknown), unknown[:3]))

        # Sort the standard cells into spares by group, and the cells that need a group in reach
        groups = {}
        cells = []
        spares = 0
        standard = 0
        for name, (master, status, x, y, orient) in components.items():
            width, height = sizes[master]
            if height > 1.0 or master.startswith(PHYSICAL):
                continue
            standard += 1
            match = SPARE_NAME.match(name)
            if match:
                spares += 1
                groups.setdefault((int(match[1]), int(match[2])), {})[match[3]] = (x + width / 2, y + height / 2)
            else:
                cells.append((name, x + width / 2, y + height / 2))
        whole = {key: members for key, members in groups.items() if set(members) == set(group_members)}
        for key in sorted(set(groups) - set(whole)):
            missing = sorted(set(group_members) - set(groups[key]))
            faults.append("group spare_%d_%d is not whole: it lacks %s" % (key + (", ".join(missing),)))
        if not whole:
            raise LayoutError("no whole spare group in %s" % args.def_file)
        share = 100.0 * spares / standard
        print("check_spares: %s %d whole groups of %d, %d spare cells, %.2f%% of %d placed cells"
              % (args.level, len(whole), len(groups), spares, share, standard), flush=True)
        if not args.share[0] <= share <= args.share[1]:
            faults.append("spare share %.2f%% is outside %g%% to %g%%" % (share, *args.share))

        # Reach of each cell: the farthest member of its nearest whole group
        members = numpy.array([[whole[key][member] for member in group_members] for key in sorted(whole)])
        places = numpy.array([(x, y) for name, x, y in cells])
        worst = 0.0
        worst_cell = None
        for start in range(0, len(places), 2048):
            chunk = places[start:start + 2048]
            distance = numpy.hypot(chunk[:, None, None, 0] - members[None, :, :, 0],
                                   chunk[:, None, None, 1] - members[None, :, :, 1]).max(axis=2).min(axis=1)
            index = int(distance.argmax())
            if distance[index] > worst:
                worst = float(distance[index])
                worst_cell = cells[start + index]
        print("check_spares: %s worst reach %.1f um from %s at (%.2f, %.2f) um, over %d cells"
              % (args.level, worst, worst_cell[0], worst_cell[1], worst_cell[2], len(cells)), flush=True)
        if worst > args.reach:
            faults.append("cell %s at (%.2f, %.2f) um lies %.1f um from the nearest whole group, over %g um"
                          % (worst_cell + (worst, args.reach)))

        # Ties: each group's inputs on its own TIELO net, and no spare pin on another net
        for key in sorted(groups):
            prefix = "spare_%d_%d_" % key
            low = spare_nets.get(prefix + "low")
            if low is None:
                faults.append("group %s has no tie net" % prefix[:-1])
                continue
            outside = [inst for inst, pin in low if not inst.startswith(prefix)]
            expected = {(prefix + "tielo", "L")}
            for member in group_members:
                name = prefix + member
                if member != "tiehi" and name in components:
                    expected |= {(name, pin) for pin in inputs.get(components[name][0], ())}
            if outside or set(low) != expected:
                open_pins = sorted(expected - set(low))
                faults.append("group %s tie net holds %s%s" % (
                    prefix[:-1], " ".join("%s/%s" % p for p in low),
                    ", and not %s" % " ".join("%s/%s" % p for p in open_pins) if open_pins else ""))
        for net, pins in spare_nets.items():
            if not SPARE_NAME.match(net) or not net.endswith("_low"):
                faults.append("spare pins on net %s: %s" % (net, " ".join("%s/%s" % p for p in pins
                                                                       if p[0].startswith("spare_"))))
        print("check_spares: %s tie nets of %d groups checked" % (args.level, len(groups)), flush=True)

        # Metal-revision bits: both tie cells of each bit, side by side in one row
        pairs = 0
        for name, record in sorted(components.items()):
            if not name.endswith("u_bit.u_high"):
                continue
            partner = components.get(name[:-len("high")] + "low")
            if partner is None:
                faults.append("revision cell %s has no low half" % name)
                continue
            width = sizes[record[0]][0] if record[2] < partner[2] else sizes[partner[0]][0]
            if record[3] != partner[3] or abs(abs(record[2] - partner[2]) - width) > 0.001:
                faults.append("revision cells %s and its low half stand apart: (%.3f, %.3f) and (%.3f, %.3f)"
                              % ((name,) + record[2:4] + partner[2:4]))
            pairs += 1
        lows = sum(1 for name in components if name.endswith("u_bit.u_low"))
        if lows != pairs:
            faults.append("%d low revision cells for %d high ones" % (lows, pairs))
        if pairs:
            print("check_spares: %s %d metal-revision bits, each pair side by side" % (args.level, pairs), flush=True)

        # Places against the reference layout
        if args.reference:
            reference, _ = read_def(args.reference)
            changed = 0
            for name, record in reference.items():
                if not SPARE_NAME.match(name) and not name.endswith(("u_bit.u_high", "u_bit.u_low")):
                    continue
                now = components.get(name)
                if now is None:
                    faults.append("held cell %s is gone" % name)
                elif now[0] != record[0] or now[2:] != record[2:]:
                    faults.append("held cell %s changed from %s at (%.3f, %.3f) %s to %s at (%.3f, %.3f) %s"
                                  % ((name,) + record[:1] + record[2:] + now[:1] + now[2:]))
                else:
                    continue
                changed += 1
            new = [name for name in components if SPARE_NAME.match(name) and name not in reference]
            if new:
                faults.append("%d spares are not in %s, such as %s" % (len(new), args.reference, new[:3]))
            fixed = [name for name in components if SPARE_NAME.match(name) and components[name][1] != "FIXED"]
            if fixed:
                faults.append("%d spares are not fixed, such as %s" % (len(fixed), fixed[:3]))
            print("check_spares: %s %d spare and revision cells moved, resized or removed against %s"
                  % (args.level, changed, args.reference), flush=True)
    except (LayoutError, OSError, ValueError, KeyError) as error:
        faults.append(str(error))

    for fault in faults:
        print("check_spares: FAIL %s %s" % (args.level, fault))
    if faults:
        sys.exit(1)
    print("check_spares: PASS %s" % args.level)


if __name__ == "__main__":
    main()
