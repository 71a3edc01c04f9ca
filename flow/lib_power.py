#!/usr/bin/env python3
"""Power of the sign-off workload in a level's timing view"""

import argparse
import json
import re
import sys


def fail(message):
    print("lib_power: FAIL: %s" % message, flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="the timing view as the layout wrote it")
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ps", type=float, required=True, help="core period of the grade")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Take the workload's power from the run
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (args.report, error))
    figures = report.get("figures", {})
    for key in ("power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail("no figure %s in %s" % (key, args.report))

    # Refuse a run of the other grade, whose power belongs in the other view
    judged = figures.get("period_%s_ns" % args.clock)
    if not isinstance(judged, (int, float)):
        fail("no figure period_%s_ns in %s" % (args.clock, args.report))
    if abs(judged * 1000 - args.period_ps) > 0.5:
        fail("%s judged %s at %g ps, and this view is for %g ps" % (
            args.report, args.clock, judged * 1000, args.period_ps))

    total_mw = figures["power_mw"]
    leakage_mw = figures["leakage_power_mw"]
    if not 0 <= leakage_mw < total_mw:
        fail("leakage %.3f mW against a total of %.3f mW" % (leakage_mw, total_mw))

    # Units of the view: leakage in its own unit, energy in capacitance times voltage squared
    text = open(args.lib).read()
    leakage_unit = re.search(r"leakage_power_unit\s*:\s*1(pW|nW|uW|mW)\s*;", text)
    capacitance_unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(ff|fF|pf|pF)\s*\)\s*;", text)
    voltage_unit = re.search(r'voltage_unit\s*:\s*"1V"\s*;', text)
    if not (leakage_unit and capacitance_unit and voltage_unit):
        fail("the units of %s are not the ones this script reads" % args.lib)
    leakage_scale = {"pW": 1e9, "nW": 1e6, "uW": 1e3, "mW": 1.0}[leakage_unit.group(1)]
    energy_scale = {"ff": 1e15, "fF": 1e15, "pf": 1e12, "pF": 1e12}[capacitance_unit.group(1)]

    # Spread the dynamic power over the clock's two edges of each cycle
    dynamic_mw = total_mw - leakage_mw
    edge_energy = dynamic_mw * 1e-3 * args.period_ps * 1e-12 / 2 * energy_scale
    pin = re.search(r'(\n([ \t]*)pin\("?%s"?\)\s*\{\n)' % re.escape(args.clock), text)
    cell = re.search(r'\n([ \t]*)cell\s*\("?[\w]+"?\)\s*\{\n', text)
    if not pin or not cell:
        fail("no cell or no pin %s in %s" % (args.clock, args.lib))
    if "cell_leakage_power" in text or "internal_power" in text:
        fail("%s already holds power" % args.lib)
    indent = pin.group(2) + "  "
    power = (
        "%sinternal_power() {\n"
        "%s  rise_power(scalar) { values (\"%.4f\"); }\n"
        "%s  fall_power(scalar) { values (\"%.4f\"); }\n"
        "%s}\n" % (indent, indent, edge_energy, indent, edge_energy, indent))
    text = text[:pin.end()] + power + text[pin.end():]
    note = ("%s  /* Power of the sign-off workload at the typical corner, %.2f mW at a %g ps period: leakage "
            "%.3f mW, the rest on the edges of %s */\n%s  cell_leakage_power : %.6g;\n" % (
                cell.group(1), total_mw, args.period_ps, leakage_mw, args.clock, cell.group(1),
                leakage_mw * leakage_scale))
    text = text[:cell.end()] + note + text[cell.end():]
    with open(args.out, "w") as out:
        out.write(text)
    print("lib_power: %s holds %.2f mW (%.3f mW leakage, %.4g energy units an edge of %s)" % (
        args.out, total_mw, leakage_mw, edge_energy, args.clock))


if __name__ == "__main__":
    main()
