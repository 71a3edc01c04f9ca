#!/usr/bin/env python3
"""List the nets and layers whose wiring differs between two routed DEFs, and fail on a net outside the change."""

import argparse
import json
import re
import sys

from layout import Def, normalise_wiring, shape_layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the stepping that the change starts from")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--change", required=True, help="the change's record, with the nets that it routes")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layers of each via")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = Def(args.start)
    final = Def(args.final)
    allowed = {name.replace("\\", "") for name in json.load(open(args.change))["nets"]}
    vias = tech_vias(args.tech_lef)
    vias.update(def_vias(start))
    vias.update(def_vias(final))
    print("compare: %s against %s, %d nets in the change" % (args.final, args.start, len(allowed)))

    faults = []
    lines = []

    # Compare the cells: names, masters, places and orientations
    for name in sorted(set(start.components) | set(final.components)):
        before = start.components.get(name)
        after = final.components.get(name)
        if before is None or after is None:
            faults.append("cell %s %s" % (name, "added" if before is None else "removed"))
        elif (before["master"], before["place"], before["orient"]) != (after["master"], after["place"], after["orient"]):
            faults.append("cell %s changed from %s %s %s to %s %s %s" % (
                name, before["master"], before["place"], before["orient"],
                after["master"], after["place"], after["orient"]))

    # Compare the supply wiring and the pins, as text
    for section in ("SPECIALNETS", "PINS"):
        if section_text(start, section) != section_text(final, section):
            faults.append("the %s section differs" % section)

    # Compare every net's pins and shapes, and note the layers of the shapes that differ
    changed_layers = {}
    changed_nets = []
    for name in sorted(set(start.nets) | set(final.nets)):
        before = set(start.wiring(name)) if name in start.nets else set()
        after = set(final.wiring(name)) if name in final.nets else set()
        pins_before = sorted(start.nets[name]["pins"]) if name in start.nets else None
        pins_after = sorted(final.nets[name]["pins"]) if name in final.nets else None
        if before == after and pins_before == pins_after:
            continue
        layers = set()
        for shape in before ^ after:
            metals, cuts = shape_layers(shape)
            layers |= metals
            for via in cuts:
                if via not in vias:
                    faults.append("net %s uses via %s, whose layers are not known" % (name, via))
                    continue
                layers |= set(vias[via])
        plain = name.replace("\\", "")
        changed_nets.append(plain)
        for layer in layers:
            changed_layers.setdefault(layer, []).append(plain)
        state = "pins and wiring" if pins_before != pins_after and before != after else \
            ("pins" if pins_before != pins_after else "wiring")
        lines.append("net %-40s %-16s %6d shapes before, %6d after, layers %s" % (
            plain, state, len(before), len(after), " ".join(sorted(layers, key=layer_order)) or "none"))
        if plain not in allowed:
            faults.append("net %s changed outside the change" % plain)

    # Report the changed nets and layers, and fail on any fault
    report = ["Nets whose pins or wiring differ: %d" % len(changed_nets)] + lines + [""]
    report.append("Layers whose shapes differ: %s" % " ".join(sorted(changed_layers, key=layer_order)))
    for layer in sorted(changed_layers, key=layer_order):
        report.append("layer %-4s %d nets" % (layer, len(changed_layers[layer])))
    report.append("")
    report.append("Faults: %d" % len(faults))
    report.extend(faults[:200])
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:len(lines) + 4 + len(changed_layers)]))
    if faults:
        for fault in faults[:20]:
            print("compare: FAIL %s" % fault)
        sys.exit("compare: FAIL, %d faults" % len(faults))
    print("compare: PASS, %d nets and the layers %s changed, all in the change"
          % (len(changed_nets), " ".join(sorted(changed_layers, key=layer_order))))


def layer_order(layer):
    match = re.match(r"([A-Za-z]+)(\d+)", layer)
    if not match:
        return (99, layer)
    return (int(match.group(2)) * 2 + (1 if match.group(1).upper().startswith("V") else 0), layer)


def section_text(layout, section):
    if section not in layout.sections:
        return None
    start, end = layout.sections[section]
    return [line.strip() for line in layout.lines[start:end + 1]]


def tech_vias(path):
    """The layers of each via of the technology LEF."""
    vias = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            vias[name] = []
        elif name and words[:1] == ["LAYER"]:
            vias[name].append(words[1])
        elif name and words[:2] == ["END", name]:
            name = None
    return vias


def def_vias(layout):
    """The layers of each via that a DEF defines."""
    vias = {}
    if "VIAS" not in layout.sections:
        return vias
    for first, last in layout._statements("VIAS"):
        text = " ".join(layout.lines[first:last + 1])
        name = text.split()[1]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        vias[name] = list(layers.groups()) if layers else sorted(set(re.findall(r"\+ RECT (\S+)", text)))
    return vias


if __name__ == "__main__":
    main()
