#!/usr/bin/env python3
# Static IR drop of the top

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

NETS = ("VDD", "VSS")


def fail(message):
    print(f"FAIL ir: {message}", flush=True)
    sys.exit(1)


def metal_resistances(rules_path):
    """Sheet resistance (ohm a square) of each metal, from the rules' first RESOVER row at the layer's width."""
    text = Path(rules_path).read_text()
    sheets = {}
    pattern = r"^Metal (\d+) RESOVER 0\s*\nDIST count \d+ width ([0-9.]+)\s*\n\S+ \S+ \S+ ([0-9.eE+-]+)"
    for number, width, kilohms_per_um in re.findall(pattern, text, re.MULTILINE):
        if 1 <= int(number) <= 9:
            sheets[f"M{number}"] = float(kilohms_per_um) * 1000.0 * float(width)
    missing = [f"M{n}" for n in range(1, 10) if f"M{n}" not in sheets]
    if missing:
        fail(f"{rules_path} gives no resistance for {' '.join(missing)}")
    return sheets


def via_resistances(rc_path):
    """Resistance (ohm a cut) of each via layer, from the platform's set_layer_rc -via lines."""
    cuts = {}
    for via, kilohms in re.findall(r"set_layer_rc\s+-via\s+(V\d+)\s+-resistance\s+([0-9.eE+-]+)", Path(rc_path).read_text()):
        cuts[via] = float(kilohms) * 1000.0
    missing = [f"V{n}" for n in range(1, 9) if f"V{n}" not in cuts]
    if missing:
        fail(f"{rc_path} gives no resistance for {' '.join(missing)}")
    return cuts


def read_view(lef_path, master):
    """Size and M6 supply rectangles (nm) of a partition's abstract."""
    text = Path(lef_path).read_text()
    body = re.search(rf"^MACRO {master}\s*$(.*?)^END {master}\s*$", text, re.MULTILINE | re.DOTALL)
    if not body:
        fail(f"{lef_path} has no macro {master}")
    body = body.group(1)
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
    nm = lambda value: round(float(value) * 1000)
    straps = {}
    for net in NETS:
        pin = re.search(rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}\s*$", body, re.MULTILINE | re.DOTALL)
        if not pin:
            fail(f"{lef_path}: {master} has no {net} pin")
        rects = []
        layer = None
        for line in pin.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M6":
                rects.append(tuple(nm(value) for value in words[1:5]))
        if not rects:
            fail(f"{lef_path}: {master} has no {net} shape on M6")
        straps[net] = sorted(rects, key=lambda rect: rect[1])
    return nm(size.group(1)), nm(size.group(2)), straps


def tiles_of(master, width, height, straps, tile_um, pin_um):
    """Tile masters and their places: one tile a strap pair and column, or one column of tiles at the block's centre."""
    power, ground = straps["VDD"], straps["VSS"]
    if len(power) != len(ground):
        fail(f"{master} has {len(power)} VDD and {len(ground)} VSS straps on M6")
    pitches = {b[1] - a[1] for a, b in zip(power, power[1:])}
    spans = {(rect[0], rect[2]) for rect in power + ground}
    if len(pitches) != 1 or len(spans) != 1:
        fail(f"{master}: the M6 straps are not evenly spaced, so no tile fits them all")
    pitch = pitches.pop()
    left, right = spans.pop()

    # Take the most tiles of at least the tile width that divide the strap length exactly
    columns = max(1, (right - left) // round(tile_um * 1000))
    while (right - left) % columns:
        columns -= 1
    tile_width = (right - left) // columns

    # Centre each strap pair in a tile of one strap pitch, with a short pin on each strap at the tile's centre
    pin_left = (tile_width - round(pin_um * 1000)) // 2
    pin_right = tile_width - pin_left
    places = []
    rows = []
    pins = None
    for vdd, vss in zip(power, ground):
        bottom, top = min(vdd[1], vss[1]), max(vdd[3], vss[3])
        if top - bottom >= pitch:
            fail(f"{master}: the straps at {vdd[1]} and {vss[1]} nm are not one pair")
        base = bottom - (pitch - (top - bottom)) // 2
        shapes = {"VDD": (pin_left, vdd[1] - base, pin_right, vdd[3] - base),
                  "VSS": (pin_left, vss[1] - base, pin_right, vss[3] - base)}
        if pins is None:
            pins = shapes
        elif shapes != pins:
            fail(f"{master}: the strap pairs differ in their spacing")
        rows.append(base)
        places += [(left + column * tile_width, base) for column in range(columns)]
    distributed = {"name": f"ir_tile_{master}", "width": tile_width, "height": pitch, "places": places,
                   "pins": {net: [pins[net]] for net in NETS}, "rows": len(rows), "columns": columns}

    # Lump the whole current on the same pins of the centre column alone
    column_pins = {net: [(x0, y0 + base, x1, y1 + base) for base in rows for x0, y0, x1, y1 in [pins[net]]] for net in NETS}
    lumped = {"name": f"ir_lump_{master}", "width": tile_width, "height": height, "places": [((width - tile_width) // 2, 0)],
              "pins": column_pins, "rows": len(rows), "columns": 1}
    return {"distributed": distributed, "lumped": lumped, "straps": straps, "width": width, "height": height}


def write_lef(path, tiles):
    um = lambda value: f"{value / 1000:.3f}"
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', ""]
    for tile in tiles:
        lines += [f"MACRO {tile['name']}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
                  f"  SIZE {um(tile['width'])} BY {um(tile['height'])} ;"]
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
            lines += [f"        RECT {' '.join(um(value) for value in rect)} ;" for rect in tile["pins"][net]]
            lines += ["    END", f"  END {net}"]
        lines += [f"END {tile['name']}", ""]
    lines.append("END LIBRARY")
    Path(path).write_text("\n".join(lines) + "\n")


def tcl_list(items):
    return "[list " + " ".join("{" + str(item) + "}" for item in items) + "]"


def worst_pin(voltage_csv, net, supply):
    """The pin of largest drop in the solver's voltage file."""
    worst = None
    with open(voltage_csv) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    if worst is None:
        fail(f"{voltage_csv} lists no pin")
    return worst


def run_model(args, model, loads, resistances, out):
    out.mkdir(parents=True, exist_ok=True)
    tiles = [loads[master][model] for master in loads]
    lef = out / "tiles.lef"
    write_lef(lef, tiles)

    settings = [
        f"set database {{{Path(args.database).resolve()}}}",
        f"set tile_lef {{{lef.resolve()}}}",
        f"set liberty_files {tcl_list(Path(name).resolve() for name in args.liberty)}",
        f"set sdc {{{args.sdc}}}",
        f"set supply {args.supply}",
        f"set out {{{out.resolve()}}}",
        "set resistances {" + " ".join(f"{layer} {ohms:.6g}" for layer, ohms in resistances.items()) + "}",
        "set loads [list]",
    ]
    for master, tile_sets in loads.items():
        tile = tile_sets[model]
        watts = tile_sets["watts"] / len(tile["places"])
        places = " ".join(f"{x} {y}" for x, y in tile["places"])
        straps = " ".join(f"{{{' '.join(map(str, rect))}}}" for rect in tile_sets["straps"]["VDD"])
        ground = " ".join(f"{{{' '.join(map(str, rect))}}}" for rect in tile_sets["straps"]["VSS"])
        settings.append(f"lappend loads {master} {tile['name']} {watts:.6e} {{{places}}} {tile['width']} {tile['height']} "
                        f"{tile_sets['width']} {tile_sets['height']} {{{straps}}} {{{ground}}}")
    settings_file = out / "settings.tcl"
    settings_file.write_text("\n".join(settings) + "\n")

    log = out / "session.log"
    command = f"{args.run} {shlex.quote(args.script)}"
    print(f"ir: {model} model, {sum(len(tile['places']) for tile in tiles)} load tiles, session log {log}", flush=True)
    start = time.time()
    with open(log, "w") as stream:
        status = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT,
                                env=dict(os.environ, IR_SETTINGS=str(settings_file.resolve())), timeout=args.timeout).returncode
    text = log.read_text()
    if status != 0 or "IR SCRIPT FINISHED" not in text:
        print(text[-3000:])
        fail(f"the {model} session ended with status {status}")
    print(f"ir: {model} session took {time.time() - start:.0f} s", flush=True)

    own_power = re.search(r"^Total\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)", text, re.MULTILINE)
    if not own_power:
        fail(f"no total in the power report of {log}")
    results = {"own_power_mw": float(own_power.group(4)) * 1000.0}
    reports = re.findall(r"Net\s+:\s+(\S+)\n.*?Total power\s+:\s+(\S+) W.*?Worstcase IR drop:\s+(\S+) V", text, re.DOTALL)
    for net in NETS:
        found = [(float(power), float(drop)) for name, power, drop in reports if name == net]
        if len(found) != 1:
            fail(f"no IR report of {net} in {log}")
        power, drop = found[0]
        pin_drop, instance, x, y = worst_pin(out / f"{net}.voltage.csv", net, args.supply)
        results[net] = {"power_mw": power * 1000.0, "drop_mv": drop * 1000.0, "drop_pct": drop / args.supply * 100.0,
                        "pin_drop_mv": pin_drop * 1000.0, "instance": instance, "x": x, "y": y}
    (out / "results.json").write_text(json.dumps(results, indent=2) + "\n")
    return results


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the top, with each partition's power spread over load tiles")
    parser.add_argument("--run", required=True, help="command that runs a layout Tcl script")
    parser.add_argument("--script", default="scripts/top_ir.tcl")
    parser.add_argument("--database", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--partition", action="append", required=True, metavar="MASTER:LEF:REPORT")
    parser.add_argument("--rules", required=True, help="the kit's extraction rules")
    parser.add_argument("--via-rc", required=True, help="the platform's set_layer_rc script, for via resistance")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest drop in percent of the supply")
    parser.add_argument("--tile", type=float, default=10.8, help="least tile width in um")
    parser.add_argument("--pin", type=float, default=1.08, help="length of a tile's pins in um")
    parser.add_argument("--power-scale", type=float, default=1.0)
    parser.add_argument("--layer-scale", action="append", default=[], metavar="LAYER=FACTOR")
    parser.add_argument("--models", nargs="+", default=["distributed", "lumped"], choices=["distributed", "lumped"])
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for name in [args.database, args.sdc, args.rules, args.via_rc, args.script] + args.liberty:
        if not Path(name).is_file():
            fail(f"{name} is missing")

    # Take layer resistances from the kit
    resistances = {**metal_resistances(args.rules), **via_resistances(args.via_rc)}
    for item in args.layer_scale:
        layer, factor = item.split("=")
        resistances[layer] *= float(factor)
    print("ir: resistances " + ", ".join(f"{layer} {ohms:.4g}" for layer, ohms in resistances.items()), flush=True)

    # Share each partition's own sign-off power among its tiles
    loads = {}
    for item in args.partition:
        master, lef, report = item.split(":")
        for name in (lef, report):
            if not Path(name).is_file():
                fail(f"{name} is missing")
        figures = json.loads(Path(report).read_text()).get("figures", {})
        if not isinstance(figures.get("power_mw"), (int, float)):
            fail(f"{report} has no power_mw figure")
        power_mw = figures["power_mw"] * args.power_scale
        width, height, straps = read_view(lef, master)
        loads[master] = tiles_of(master, width, height, straps, args.tile, args.pin)
        loads[master]["watts"] = power_mw / 1000.0
        tile = loads[master]["distributed"]
        print(f"ir: {master} {power_mw:.2f} mW from {report}, {tile['rows']} x {tile['columns']} tiles of "
              f"{tile['width'] / 1000:.3f} x {tile['height'] / 1000:.3f} um", flush=True)

    out = Path(args.out)
    results = {model: run_model(args, model, loads, resistances, out / model) for model in args.models}

    # Report each net, and judge the distributed model alone
    status = 0
    for model, result in results.items():
        print(f"ir: {model}: own cells of the top {result['own_power_mw']:.2f} mW", flush=True)
        for net in NETS:
            figures = result[net]
            line = (f"{model} {net}: worst drop {figures['drop_mv']:.1f} mV, {figures['drop_pct']:.2f}% of {args.supply} V "
                    f"(net power {figures['power_mw']:.1f} mW); worst pin {figures['instance']} at "
                    f"({figures['x']:.3f}, {figures['y']:.3f}) um, {figures['pin_drop_mv']:.1f} mV")
            if model == "distributed":
                verdict = "PASS" if figures["drop_pct"] <= args.limit else "FAIL"
                status |= verdict == "FAIL"
                print(f"{verdict} ir {line}; limit {args.limit}%", flush=True)
            else:
                print(f"ir: for comparison, {line}", flush=True)
    print(f"ir: finished with status {status}", flush=True)
    sys.exit(status)


if __name__ == "__main__":
    main()
