#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Report:
    def __init__(self):
        self.faults = []

    def check(self, condition, text):
        if not condition:
            self.faults.append(text)
        return condition


def read_lef_sizes(paths):
    """Sizes of cells, macros and sites, by name."""
    sizes = {}
    for path in paths:
        text = open(path).read()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.S | re.M):
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if match:
                sizes.setdefault(name, (float(match[1]), float(match[2])))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": []}
    for site, x, y, count_x, count_y, step_x in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+)", text, re.M):
        design["rows"].append((site, int(x) / units, int(y) / units, int(count_x) * int(count_y) * int(step_x) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)[1]
    for name, master, status, x, y, orient in re.findall(
            r"- (\S+) (\S+)(?: \+ SOURCE \S+)?\s+\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section):
        design["components"][name] = {"master": master, "status": status, "x": int(x) / units,
                                      "y": int(y) / units, "orient": ORIENTATIONS[orient]}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)[1]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        use = re.search(r"\+ USE (\w+)", block)
        layers = re.findall(r"\+ LAYER (\w+)", block)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        design["pins"][name] = {"use": use[1] if use else "SIGNAL", "layers": layers,
                                "at": (int(placed[1]) / units, int(placed[2]) / units) if placed else None}

    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for box in re.findall(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match[1]):
            design["blockages"].append([int(v) / units for v in box])

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)[1]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", block)
    return design


def unescape(name):
    return name.replace("\\", "")


def check_utilization(report, design, plan, sizes, slack, waiver):
    """Cells and macros over the core, as planned from synthesis and as placed."""
    x0, y0, x1, y1 = plan["core"]
    core = (x1 - x0) * (y1 - y0)
    macro_width, macro_height = plan.get("macro_size", (0.0, 0.0))
    macros = len(plan["macros"]) * macro_width * macro_height
    logic = 0.0
    for component in design["components"].values():
        width, height = sizes.get(component["master"], (0.0, 0.0))
        if height < 1.0:
            logic += width * height
    planned = 100.0 * (plan["cell_area_um2"] + macros) / core
    placed = 100.0 * (logic + macros) / core
    target = plan["target_utilization_pct"]
    print("check_floorplan: utilization planned %.1f%%, placed %.1f%% of %.0f um2 of core, macros included (target %.0f%%)"
          % (planned, placed, core, target))
    if plan["level"] != "top":
        within = abs(planned - target) <= 3.0
        if not within and waiver and plan.get("outline_frozen"):
            # A frozen outline keeps its die while the RTL grows, so a waiver with its written reason stands in
            print("check_floorplan: WAIVED planned utilization %.1f%% is not within 3 points of %.0f%%: %s"
                  % (planned, target, waiver))
        else:
            report.check(within, "planned utilization %.1f%% is not within 3 points of %.0f%%" % (planned, target))
    report.check(placed <= target + slack, "placed utilization %.1f%% exceeds %.0f%% by more than %.0f points"
                 % (placed, target, slack))

    # The top's west strip is sized to hold its cells beside the channel at the target
    if "strip_band" in plan:
        bx0, by0, bx1, by1 = plan["strip_band"]
        band = 0.0
        for component in design["components"].values():
            width, height = sizes.get(component["master"], (0.0, 0.0))
            if height < 1.0 and not component["master"].startswith(("TAP", "FILLER", "DECAP")) \
                    and bx0 <= component["x"] < bx1 and by0 <= component["y"] < by1:
                band += width * height
        density = 100.0 * band / ((bx1 - bx0) * (by1 - by0))
        print("check_floorplan: west strip beside the channel holds %.1f um2 of cells, %.1f%% of its rows"
              % (band, density))
        report.check(density <= target + slack, "the west strip beside the channel is %.1f%% full, over %.0f%% by "
                     "more than %.0f points" % (density, target, slack))
    report.check(design["die"] == plan["die"], "die %s differs from the plan %s" % (design["die"], plan["die"]))


def check_macros(report, design, plan, sizes):
    macros = {name: c for name, c in design["components"].items()
              if c["master"] in sizes and sizes[c["master"]][0] > 5 and sizes[c["master"]][1] > 5}
    report.check(len(macros) == len(plan["macros"]), "%d macros placed, %d planned" % (len(macros), len(plan["macros"])))
    ordered = sorted(macros, key=lambda name: [int(n) if n.isdigit() else n for n in re.split(r"(\d+)", unescape(name))])
    for slot, name in zip(plan["macros"], ordered):
        if slot.get("instance"):
            name = slot["instance"]
        component = macros.get(name)
        if not report.check(component is not None, "planned macro %s is missing" % name):
            continue
        report.check(component["status"] in ("FIXED", "FIRM", "COVER"), "macro %s is not fixed" % name)
        report.check(component["orient"] in ("R0", "MY", "MX", "R180"), "macro %s is turned %s" % (name, component["orient"]))
        report.check(component["orient"] == slot["orient"], "macro %s is %s, planned %s"
                     % (name, component["orient"], slot["orient"]))
        report.check(abs(component["x"] - slot["x"]) < 0.06 and abs(component["y"] - slot["y"]) < 0.06,
                     "macro %s at (%.3f, %.3f), planned (%.3f, %.3f)" % (name, component["x"], component["y"],
                                                                        slot["x"], slot["y"]))

    # Pairs face each other: the pin edge of the mirrored macro looks at that of the upright one across the channel
    for pair in sorted({slot.get("pair") for slot in plan["macros"] if "pair" in slot}):
        left = [n for s, n in zip(plan["macros"], ordered) if s.get("pair") == pair and s["orient"] == "MY"]
        right = [n for s, n in zip(plan["macros"], ordered) if s.get("pair") == pair and s["orient"] == "R0"]
        if left and right and left[0] in macros and right[0] in macros:
            a, b = macros[left[0]], macros[right[0]]
            gap = b["x"] - (a["x"] + sizes[a["master"]][0])
            report.check(a["orient"] == "MY" and b["orient"] == "R0" and 10.0 <= gap <= 18.0,
                         "pair %d does not face across a pin channel of about 14 um (gap %.2f um)" % (pair, gap))
    if plan["level"] == "top":
        check_channels(report, macros, sizes)
    return macros


def check_channels(report, macros, sizes):
    """The top's channels between the lane rows and before the output partition stay within 12 um."""
    def box(name):
        component = macros[name]
        width, height = sizes[component["master"]]
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    if not all(name in macros for name in ("u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_output")):
        report.check(False, "the top lacks a lane or the output partition")
        return
    south, north, east, output = box("u_lane0"), box("u_lane1"), box("u_lane2"), box("u_output")
    channel = north[1] - south[3]
    gap = output[0] - east[2]
    middle = (south[3] + north[1]) / 2
    print("check_floorplan: channel %.2f um high, %.2f um before the output partition" % (channel, gap))
    report.check(0 < channel <= 12.0 and 0 < gap <= 12.0, "top channels of %.2f and %.2f um, planned at most 12"
                 % (channel, gap))
    report.check(abs((output[1] + output[3]) / 2 - middle) <= 1.0, "the output partition is not centred on the channel")


def check_keep_outs(report, design, plan, sizes, macros, halo_x, halo_y, legalized):
    """No row, and once legalized no cell, in a keep-out or a macro's halo."""
    boxes = []
    for box in plan["blockages"]:
        found = any(all(abs(a - b) < 0.01 for a, b in zip(box, placed)) for placed in design["blockages"])
        report.check(found, "keep-out %s is missing from the layout" % box)
        boxes.append(box)
    for name in macros:
        component = macros[name]
        width, height = sizes[component["master"]]
        boxes.append([component["x"] - halo_x + 0.01, component["y"] - halo_y + 0.01,
                      component["x"] + width + halo_x - 0.01, component["y"] + height + halo_y - 0.01])

    def overlaps(x0, y0, x1, y1):
        return any(x0 < b[2] and b[0] < x1 and y0 < b[3] and b[1] < y1 for b in boxes)

    rows = sum(1 for site, x, y, length in design["rows"] if overlaps(x, y, x + length, y + sizes[site][1]))
    report.check(rows == 0, "%d rows reach into keep-outs or macro halos" % rows)
    if legalized:
        cells = 0
        for name, component in design["components"].items():
            width, height = sizes.get(component["master"], (0.0, 0.0))
            if name not in macros and overlaps(component["x"], component["y"], component["x"] + width,
                                               component["y"] + height):
                cells += 1
        report.check(cells == 0, "%d cells stand in keep-outs or macro halos" % cells)


def check_pins(report, design, plan, top_layer):
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    grouped = set()
    for group in plan["pin_groups"] + [dict(ports=p["port"], edge=p["edge"], begin=p["at"] - 0.5, end=p["at"] + 0.5)
                                       for p in plan["pin_points"]]:
        patterns = [re.compile(re.escape(word).replace(r"\*", ".*") + r"(\[\d+\])?$") for word in group["ports"].split()]
        members = [name for name in signal if any(p.match(unescape(name)) for p in patterns)]
        report.check(members, "no pins match %s" % group["ports"])
        grouped.update(members)
        for name in members:
            pin = signal[name]
            if not report.check(pin["at"] is not None, "pin %s is not placed" % name):
                continue
            x, y = pin["at"]
            edge = {"top": abs(y - die[3]) < 0.2, "bottom": abs(y - die[1]) < 0.2,
                    "left": abs(x - die[0]) < 0.2, "right": abs(x - die[2]) < 0.2}[group["edge"]]
            along = x if group["edge"] in ("top", "bottom") else y
            report.check(edge and group["begin"] - 0.2 <= along <= group["end"] + 0.2,
                         "pin %s at (%.2f, %.2f) is off its stretch %s %.1f-%.1f"
                         % (name, x, y, group["edge"], group["begin"], group["end"]))
    loose = sorted(set(signal) - grouped)
    report.check(not loose, "%d pins have no planned side, such as %s" % (len(loose), loose[:3]))
    for name, pin in signal.items():
        for layer in pin["layers"]:
            report.check(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(top_layer),
                         "pin %s on %s, above the routing limit %s" % (name, layer, top_layer))
    supply_layers = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    return supply_layers


def trace_chains(report, design, chains):
    """Follow each chain back from its scan output through buffers and flip-flops to its scan input."""
    components = design["components"]
    driver_of = {}
    net_of = {}
    port_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[unescape(pin)] = net
                continue
            net_of[(inst, pin)] = net
            if pin in OUTPUT_PINS:
                driver_of[net] = (inst, pin)

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            ports = [unescape(pin) for i, pin in design["nets"].get(net, []) if i == "PIN"]
            if ports:
                return ports[0]
            driver = driver_of.get(net)
            if driver is None:
                return None
            net = net_of.get((driver[0], "CLK")) or net_of.get((driver[0], "A"))
        return None

    # Spare flip-flops stand outside the chains with their inputs tied
    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF") and not name.startswith("spare_")}
    seen = {}
    for clock, bits in chains:
        for bit in bits:
            net = port_net.get("scan_out[%s]" % bit)
            start = port_net.get("scan_in[%s]" % bit)
            flops = []
            while net is not None and net != start and len(flops) <= len(scan_flops):
                driver = driver_of.get(net)
                if driver is None:
                    net = None
                    break
                inst, pin = driver
                master = components[inst]["master"]
                if master.startswith("SDF"):
                    flops.append(inst)
                    net = net_of.get((inst, "SI"))
                elif re.match(r"(BUF|INV|HB)", master):
                    net = net_of.get((inst, "A"))
                else:
                    net = None
            report.check(net is not None and net == start, "chain %s does not run from scan_in[%s] to scan_out[%s] "
                         "(%d flip-flops traced back)" % (bit, bit, bit, len(flops)))
            domains = {clock_of(inst) for inst in flops}
            report.check(domains == {clock}, "chain %s mixes or misses its clock %s: %s" % (bit, clock, sorted(map(str, domains))))
            for inst in flops:
                report.check(inst not in seen, "flip-flop %s is on chains %s and %s" % (inst, seen.get(inst), bit))
                seen[inst] = bit
            print("check_floorplan: chain %s on %s: %d flip-flops" % (bit, clock, len(flops)))
    missing = scan_flops - set(seen)
    report.check(not missing, "%d scan flip-flops are on no chain, such as %s" % (len(missing), sorted(missing)[:3]))
    plain = [name for name, c in components.items() if re.match(r"DFF", c["master"])]
    report.check(not plain, "%d flip-flops have no scan twin, such as %s" % (len(plain), plain[:3]))


def parse_chains(text):
    """Read the chain setting, a Tcl list such as 'clk {0 1} pclk {2}'."""
    words = re.findall(r"\{[^}]*\}|\S+", text)
    return [(words[i], words[i + 1].strip("{}").split()) for i in range(0, len(words), 2)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--plan", required=True, help="the floorplan's plan.json")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--top-layer", required=True, help="highest routing layer of the level")
    parser.add_argument("--supply-layer", required=True, help="layer of the level's supply pins")
    parser.add_argument("--chains", required=True, help="scan chains by clock, as in the flow settings")
    parser.add_argument("--halo", nargs=2, type=float, required=True, help="macro halo in x and y, um")
    parser.add_argument("--utilization-slack", type=float, default=15.0)
    parser.add_argument("--utilization-waiver", default="",
                        help="reason that a frozen outline's planned utilization may leave the band")
    parser.add_argument("--legalized", action="store_true", help="cells are legalized, so each is held to the keep-outs")
    args = parser.parse_args()

    print("check_floorplan: reading %s" % args.def_file)
    report = Report()
    plan = json.load(open(args.plan))
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    expected_top = {"lane": "M6", "output": "M6", "top": "M7"}[plan["level"]]
    report.check(args.top_layer == expected_top, "routing limit %s, the level routes to %s" % (args.top_layer, expected_top))

    check_utilization(report, design, plan, sizes, args.utilization_slack, args.utilization_waiver)
    macros = check_macros(report, design, plan, sizes)
    print("check_floorplan: %d macros checked" % len(macros))
    check_keep_outs(report, design, plan, sizes, macros, *args.halo, args.legalized)
    supply_layers = check_pins(report, design, plan, args.top_layer)
    report.check(supply_layers == {args.supply_layer}, "supply pins on %s, not on %s alone"
                 % (sorted(supply_layers), args.supply_layer))
    trace_chains(report, design, parse_chains(args.chains))

    for fault in report.faults:
        print("check_floorplan: FAIL %s" % fault)
    if report.faults:
        print("check_floorplan: %d faults in %s" % (len(report.faults), args.def_file))
        sys.exit(1)
    print("check_floorplan: PASS %s" % args.def_file)


if __name__ == "__main__":
    main()
