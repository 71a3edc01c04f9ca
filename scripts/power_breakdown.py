#!/usr/bin/env python3
"""Power breakdown of a partition's sign-off run"""

import argparse
import collections
import json
import math
import os
import re
import sys

OUTPUT_PINS = {"Y", "YN", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLASSES = [
    ("macro clock buffers", re.compile(r"^clkbuf_macro")),
    ("clock tree", re.compile(r"^clkbuf|^clkload|^cts")),
    ("clock gates", re.compile(r"^clockgate|\.u_icg$")),
    ("hold buffers", re.compile(r"^hold")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|split|wire|max_length|remap)")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("spares", re.compile(r"^spare")),
    ("fill and taps", re.compile(r"^(FILLER|TAP|PHY|DECAP)")),
]


def fail(message):
    print("power_breakdown: FAIL: %s" % message, flush=True)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail("missing file %s" % path)
    return path


def read_instances(path):
    rows = []
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("unexpected header in %s: %s" % (path, header))
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("line %d of %s has %d fields" % (number, path, len(fields)))
            rows.append((fields[0], fields[1], *[float(value) for value in fields[2:]]))
    if not rows:
        fail("no instances in %s" % path)
    return rows


def read_activity(path, names):
    """Toggle density (per second) and duty of the named pins"""
    found = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as script:
        for line in script:
            match = pattern.match(line.strip())
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            if name in names:
                found[name] = (float(match.group(2)), float(match.group(3)))
    missing = [name for name in names if name not in found]
    if missing:
        fail("no activity for %s" % ", ".join(missing[:4]))
    return found


def clock_pin_energy(path, pin):
    """Internal energy of one edge of a macro clock pin, in pJ, from the macro's Liberty"""
    text = open(need(path)).read()
    start = text.find("pin(%s)" % pin)
    if start < 0:
        start = text.find("pin (%s)" % pin)
    if start < 0:
        fail("no pin %s in %s" % (pin, path))
    block = text[start:text.find("pin(", start + 4)]
    energies = []
    for kind in ("rise_power", "fall_power"):
        match = re.search(kind + r"\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", block)
        if not match:
            fail("no %s on pin %s in %s" % (kind, pin, path))
        energies.append(max(float(value) for value in match.group(1).split(",")))
    return energies


def read_netlist(path):
    """Instances of a flat netlist with their pins' nets"""
    instances = {}
    text = open(need(path)).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        cell = match.group(1)
        if cell in ("wire", "input", "output", "assign", "inout"):
            continue
        name = match.group(2).strip().lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]*)\s*\)", match.group(3)):
            net = net.strip().lstrip("\\")
            if net:
                pins[pin] = net
        instances[name] = (cell, pins)
    if not instances:
        fail("no instances read from %s" % path)
    return instances


def classify(name):
    for label, pattern in CLASSES:
        if pattern.search(name):
            return label
    return None


def assign_units(instances):
    """Unit of every cell: its own hierarchy, else that of the nearest register it feeds, else that of its driver"""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append(name)
    unit = {}
    frontier = collections.deque()
    for name in sorted(instances):
        if "." in name and classify(name) is None:
            unit[name] = name.split(".")[0]
            frontier.append(name)
    while frontier:
        name = frontier.popleft()
        for pin, net in sorted(instances[name][1].items()):
            if pin in OUTPUT_PINS:
                continue
            driver = drivers.get(net)
            if driver and driver not in unit and classify(driver) in (None, "repair buffers", "hold buffers",
                                                                     "port buffers"):
                unit[driver] = unit[name]
                frontier.append(driver)
    frontier = collections.deque(sorted(unit))
    while frontier:
        name = frontier.popleft()
        for pin, net in sorted(instances[name][1].items()):
            if pin not in OUTPUT_PINS:
                continue
            for load in loads.get(net, []):
                if load not in unit and classify(load) in (None, "repair buffers", "hold buffers", "port buffers"):
                    unit[load] = unit[name]
                    frontier.append(load)
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the configuration's folder of a sign-off run")
    parser.add_argument("--netlist", required=True, help="the layout's netlist, for each cell's unit")
    parser.add_argument("--macro-mw", type=float, required=True, help="the limits' power of a macro, in mW")
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--period-ns", type=float, default=1.0)
    parser.add_argument("--gated", action="store_true", help="the macros' clock pins are already gated")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()

    # Read the run's figures, table and activity
    print("power_breakdown: reading %s" % args.signoff, flush=True)
    report = json.load(open(need(os.path.join(args.signoff, "report.json"))))
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"):
        if key not in figures:
            fail("no figure %s in the run's report" % key)
    total = figures["power_mw"]
    window_ns = figures["workload_ns"]
    cycles = window_ns / args.period_ns
    rows = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    print("power_breakdown: %d instances, window %.0f ns (%.0f cycles)" % (len(rows), window_ns, cycles), flush=True)

    # Group by the run's classes
    result = {"total_mw": total, "window_ns": window_ns, "groups": {}, "kinds": {}, "classes": {}, "units": {},
              "macros": []}
    print("\nGroups (the sign-off command's)")
    for key in ("clock", "sequential", "combinational", "macro"):
        value = figures["%s_power_mw" % key]
        result["groups"][key] = value
        print("  %-14s %8.2f mW  %5.1f%%" % (key, value, 100 * value / total))
    print("Kinds")
    for key in ("internal", "switching", "leakage"):
        value = figures["%s_power_mw" % key]
        result["kinds"][key] = value
        print("  %-14s %8.2f mW  %5.1f%%" % (key, value, 100 * value / total))
    macros = [row for row in rows if row[1] == args.macro]
    fixed = args.macro_mw * len(macros)
    print("  %-14s %8.2f mW  %5.1f%%  (%d macros at %.1f mW, beside the table)" % (
        "macros' own", fixed, 100 * fixed / total, len(macros), args.macro_mw))

    # Macro clock pins against each macro's reads and writes
    lib = os.path.join(args.signoff, "power", "macro0.lib")
    energy = {pin: clock_pin_energy(lib, pin) for pin in ("rclk", "wclk")}
    names = []
    for row in macros:
        names += ["%s.%s" % (row[0], pin) for pin in ("rclk", "wclk", "ren_in", "wen_in")]
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"), names)
    print("\nMacro clock pins (%.3f / %.3f pJ an edge on rclk, %.3f / %.3f on wclk)" % (
        *energy["rclk"], *energy["wclk"]))
    print("  %-36s %7s %7s %9s %9s %9s %9s" % ("macro", "reads", "writes", "rclk mW", "wclk mW", "gated mW",
                                              "saves mW"))
    pins_now = pins_gated = 0.0
    for row in sorted(macros):
        name = row[0]
        read_cycles = activity[name + ".ren_in"][1] * cycles
        write_cycles = activity[name + ".wen_in"][1] * cycles
        now = {}
        for pin in ("rclk", "wclk"):
            edges_per_s = activity["%s.%s" % (name, pin)][0]
            now[pin] = edges_per_s * sum(energy[pin]) / 2 * 1e-12 * 1e3
        gated = (read_cycles * sum(energy["rclk"]) + write_cycles * sum(energy["wclk"])) * 1e-12 / (
            window_ns * 1e-9) * 1e3
        if args.gated:
            gated = now["rclk"] + now["wclk"]
        pins_now += now["rclk"] + now["wclk"]
        pins_gated += gated
        result["macros"].append({"macro": name, "reads": round(read_cycles), "writes": round(write_cycles),
                                 "rclk_mw": now["rclk"], "wclk_mw": now["wclk"], "gated_mw": gated})
        print("  %-36s %7.0f %7.0f %9.3f %9.3f %9.3f %9.3f" % (name, read_cycles, write_cycles, now["rclk"],
                                                              now["wclk"], gated, now["rclk"] + now["wclk"] - gated))
    print("  %-36s %7s %7s %19.3f %9.3f %9.3f" % ("all", "", "", pins_now, pins_gated, pins_now - pins_gated))
    result["macro_clock_pins_mw"] = pins_now
    result["macro_clock_pins_gated_mw"] = pins_gated

    # Attribute every cell to a class and a unit
    print("\npower_breakdown: reading %s" % args.netlist, flush=True)
    instances = read_netlist(args.netlist)
    unit = assign_units(instances)
    classes = collections.Counter()
    class_count = collections.Counter()
    units = collections.Counter()
    unit_count = collections.Counter()
    unplaced = 0
    for name, cell, internal, switching, leakage, watts in rows:
        if cell == args.macro:
            label = "macros"
        else:
            label = classify(name) or ("registers" if "." in name else "logic")
        classes[label] += watts * 1e3
        class_count[label] += 1
        owner = unit.get(name)
        if owner is None:
            owner = {"clock tree": "(clock tree)", "macro clock buffers": "(clock tree)", "clock gates": "(clock tree)", "spares": "(spares)",
                     "fill and taps": "(fill and taps)"}.get(label)
        if owner is None:
            owner = "(not traced)"
            unplaced += 1
        units[owner] += watts * 1e3
        unit_count[owner] += 1
    classes["macros"] += fixed
    units["u_buffer"] += fixed
    print("Classes of cells (macros with their own %.1f mW)" % fixed)
    for label, value in classes.most_common():
        result["classes"][label] = value
        print("  %-16s %7d %8.3f mW  %5.1f%%" % (label, class_count[label], value, 100 * value / total))
    print("Units (cells without a name take the unit of the nearest register that they feed)")
    for label, value in units.most_common():
        result["units"][label] = value
        print("  %-16s %7d %8.3f mW  %5.1f%%" % (label, unit_count[label], value, 100 * value / total))
    summed = sum(units.values())
    if not math.isclose(summed, total, rel_tol=0.01):
        fail("the units add up to %.2f mW against the run's %.2f" % (summed, total))

    # Predict the total with each macro clocked only on its enables
    if not args.gated:
        predicted = total - pins_now + pins_gated - classes.get("macro clock buffers", 0.0)
        result["predicted_gated_mw"] = predicted
        print("\nWith each macro's clocks gated on its own enables: %.2f mW (%.2f mW of clock pins become %.2f), "
              "before the gates' own power" % (predicted, pins_now, pins_gated))
    if args.json:
        with open(args.json, "w") as out:
            json.dump(result, out, indent=1)
    print("power_breakdown: PASS, %.2f mW in %d units" % (total, len(units)))


if __name__ == "__main__":
    main()
