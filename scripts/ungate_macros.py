#!/usr/bin/env python3
"""Ungate the register-file macros of a flat netlist"""

import argparse
import re
import sys

MACRO = "fakeregfile_128x64"
MACROS = 8
PORTS = {"rclk": "ren_in", "wclk": "wen_in"}

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[[^\]]*\])?")
ASSIGN = re.compile(r"^\s*assign\s+(.*?);", re.M | re.S)


def fail(message):
    print("ungate: FAIL %s" % message, flush=True)
    sys.exit(1)


def nets_of(expression):
    """Net names in a pin's expression, constants left out."""
    expression = re.sub(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+", " ", expression)
    return [re.sub(r"\s+", "", name) for name in NET.findall(expression)]


def bus_of(net):
    return net.split("[")[0] if not net.startswith("\\") and "[" in net else None


class Instance:
    def __init__(self, match):
        self.cell = match.group(1)
        self.name = match.group(2)
        self.start = match.start()
        self.end = match.end()
        self.text = match.group(0)
        self.pins = {pin: expression for pin, expression in PIN.findall(match.group(3))}

    def net(self, pin):
        nets = nets_of(self.pins.get(pin, ""))
        if len(nets) != 1:
            fail("%s pin %s is not one net: '%s'" % (self.name, pin, self.pins.get(pin, "")))
        return nets[0]

    def connect(self, pin, net):
        pattern = re.compile(r"(\.%s\s*\()\s*((?:\\\S+\s|[^()])*?)\s*(\))" % pin)
        self.text, count = pattern.subn(lambda found: found.group(1) + net + (" " if net.startswith("\\") else "")
                                        + found.group(3), self.text, count=1)
        if count != 1:
            fail("%s has no pin %s" % (self.name, pin))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--enables", action="store_true",
                        help="also take each macro's read and write enable from its gate's enable")
    parser.add_argument("--swap-gate-enables", nargs=2, type=int, metavar=("FIRST", "SECOND"),
                        help="exchange the enables of two macros' read gates first (a bad netlist)")
    parser.add_argument("--swap-macro-enables", nargs=2, type=int, metavar=("FIRST", "SECOND"),
                        help="exchange the read enables of two macros first (a bad netlist)")
    args = parser.parse_args()

    text = open(args.netlist).read()
    print("ungate: reading %s" % args.netlist, flush=True)
    instances = [Instance(match) for match in INSTANCE.finditer(text)]
    macros = sorted((each for each in instances if each.cell == MACRO), key=lambda each: each.name)
    gates = {}
    for each in instances:
        if {"GCLK", "CLK", "ENA"} <= set(each.pins):
            gates[each.net("GCLK")] = each
    print("ungate: %d instances, %d macros, %d clock gates" % (len(instances), len(macros), len(gates)), flush=True)
    if len(macros) != MACROS:
        fail("found %d macros, expected %d" % (len(macros), MACROS))

    # Count every reference of a net: pins, assignments and ports
    uses = {}
    for each in instances:
        for expression in each.pins.values():
            for net in nets_of(expression):
                uses[net] = uses.get(net, 0) + 1
    for statement in ASSIGN.findall(text):
        for net in nets_of(statement):
            uses[net] = uses.get(net, 0) + 1
    header = text[text.index("(", text.index("module ")):text.index(");")]
    for net in nets_of(header):
        uses[net] = uses.get(net, 0) + 1

    # Find the gate on each macro clock pin
    found = []
    for macro in macros:
        for clock_pin in PORTS:
            net = macro.net(clock_pin)
            gate = gates.get(net)
            if gate is None:
                fail("%s pin %s (%s) is driven by no clock gate" % (macro.name, clock_pin, net))
            if uses.get(net, 0) != 2 or (bus_of(net) and uses.get(bus_of(net), 0)):
                fail("gate %s output %s drives more than %s pin %s" % (gate.name, net, macro.name, clock_pin))
            found.append((macro, clock_pin, gate))
    if len(found) != 2 * MACROS or len({id(gate) for _, _, gate in found}) != 2 * MACROS:
        fail("found %d distinct gates on the macro clocks, expected %d" % (len({id(g) for _, _, g in found}),
                                                                            2 * MACROS))
    print("ungate: %d gates, one on each read and write clock of %d macros" % (len(found), len(macros)), flush=True)

    # Doctor a bad netlist: two read gates' enables, or two macros' read enables, exchanged
    def macro_named(index):
        named = [each for each in macros if re.search(r"g_macro\[%d\]" % index, each.name)]
        if len(named) != 1:
            fail("no single macro g_macro[%d]" % index)
        return named[0]

    def read_gate(macro):
        return next(gate for owner, pin, gate in found if owner is macro and pin == "rclk")

    if args.swap_gate_enables:
        first, second = (read_gate(macro_named(index)) for index in args.swap_gate_enables)
        first_net, second_net = first.net("ENA"), second.net("ENA")
        if first_net == second_net:
            fail("read gates %s and %s share their enable" % (first.name, second.name))
        first.connect("ENA", second_net)
        second.connect("ENA", first_net)
        first.pins["ENA"], second.pins["ENA"] = second_net, first_net
        print("ungate: exchanged the enables of read gates %s and %s" % (first.name, second.name), flush=True)
    if args.swap_macro_enables:
        first, second = (macro_named(index) for index in args.swap_macro_enables)
        first_net, second_net = first.net("ren_in"), second.net("ren_in")
        first.connect("ren_in", second_net)
        second.connect("ren_in", first_net)
        print("ungate: exchanged the read enables of macros %s and %s" % (first.name, second.name), flush=True)

    # Take each macro clock pin to its gate's clock, and optionally its enable to the gate's enable
    for macro, clock_pin, gate in found:
        macro.connect(clock_pin, gate.net("CLK"))
        if args.enables:
            macro.connect(PORTS[clock_pin], gate.net("ENA"))

    # Write the netlist without the gates
    removed = {id(gate) for _, _, gate in found}
    pieces = []
    position = 0
    for each in instances:
        pieces.append(text[position:each.start])
        if id(each) not in removed:
            pieces.append(each.text)
        position = each.end
    pieces.append(text[position:])
    result = "".join(pieces)
    for _, _, gate in found:
        net = gate.net("GCLK")
        result = re.sub(r"^\s*wire\s+%s\s*;[ \t]*\n" % re.escape(net), "", result, count=1, flags=re.M)
    with open(args.out, "w") as out:
        out.write(result)
    print("ungate: removed %d gates, %s, wrote %s" % (len(found), "macro enables from the gates" if args.enables
                                                     else "macro enables as they were", args.out), flush=True)


if __name__ == "__main__":
    main()
