#!/usr/bin/env python3
"""Derive the C-stepping change on the B layout, choose its spare cells and write the patched DEF."""

import argparse
import itertools
import json
import re
import sys

from layout import Def, Liberty, unescape

# Register and cell names of the change
TARGET = r"u_handshake\.response_rdata\[5\]"
OCCUPIED = r"u_queue\.occupied\[(\d)\]"
ADDRESS = r"u_apb\.request_address\[(\d+)\]"
REVISION = r"u_regs\.g_revision\[0\]\.u_bit\.u_(high|low)$"
STATUS_ADDRESS = 0x008
ADDRESS_BITS = 12

# Reach of a spare's output at the slow corner, from Liberty's transition tables: an x1 gate reaches 90 ps at
# about 6 fF and a BUFx4 at about 23 fF, some 30 and 115 um of wire on M2 to M4. The reach is half of that, which
# leaves room for the router's detours.
GATE_REACH_UM = 15.0
REPEATER = "BUFx4"
REPEATER_REACH_UM = 57.0

# Reach of a flag's driver, which already drives its own loads, for each unit of drive strength
DRIVE_REACH_UM = 10.0

# Spare kind that inverts a flag back
SPARE_INVERTER = "INVx1"

# Gates of the change: the queue is full when all eight flags are set, which the flip-flops give inverted
# on QN, and the full flag is read in bit 5 of STATUS. Each gate has the spare kind that implements it, its
# inputs by pin, and the sources that it is placed near: the last gate sits by the register, so that the
# one long net is the full flag's.
GATES = [
    ("full_01", "NOR2x1", {"A": "occupied_n[0]", "B": "occupied_n[1]"}, ["occupied_n[0]", "occupied_n[1]"]),
    ("full_23", "NOR2x1", {"A": "occupied_n[2]", "B": "occupied_n[3]"}, ["occupied_n[2]", "occupied_n[3]"]),
    ("full_45", "NOR2x1", {"A": "occupied_n[4]", "B": "occupied_n[5]"}, ["occupied_n[4]", "occupied_n[5]"]),
    ("full_67", "NOR2x1", {"A": "occupied_n[6]", "B": "occupied_n[7]"}, ["occupied_n[6]", "occupied_n[7]"]),
    ("full_03_n", "NAND2x1", {"A": "full_01", "B": "full_23"}, ["full_01", "full_23"]),
    ("full_47_n", "NAND2x1", {"A": "full_45", "B": "full_67"}, ["full_45", "full_67"]),
    ("full", "NOR2x1", {"A": "full_03_n", "B": "full_47_n"}, ["full_03_n", "full_47_n", "register"]),
    ("rdata_5", "AO22x1", {"A1": "full", "A2": "status_read", "B1": "rdata_5_b", "B2": "rdata_5_b"},
     ["status_read", "rdata_5_b", "register"]),
]


def drive_reach(netlist, net, layout):
    """Reach of a net's driver in DEF units, from the drive strength in its master's name."""
    master = layout.components[netlist.driver(net)[0]]["master"]
    match = re.search(r"x(\d+)", master.split("_")[0])
    strength = int(match.group(1)) if match else 1
    return DRIVE_REACH_UM * min(strength, 4) * layout.units


def group_of(inst):
    """The spare group of a spare cell, from its name."""
    return "_".join(unescape(inst).split("_")[:3])


def pairings(items):
    """Every way to cut a list of even length into pairs."""
    if not items:
        yield []
        return
    first = items[0]
    for index in range(1, len(items)):
        rest = items[1:index] + items[index + 1:]
        for tail in pairings(rest):
            yield [(first, items[index])] + tail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed B layout")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries, for functions and pins")
    parser.add_argument("--patched", required=True, help="DEF with the change connected and the old wiring")
    parser.add_argument("--nets", required=True, help="changed nets, to be routed again, one a line")
    parser.add_argument("--record", required=True, help="the change in JSON: spares, edits and proof")
    args = parser.parse_args()

    layout = Def(args.def_file)
    library = Liberty(args.liberty)
    netlist = Netlist(layout, library)
    print("change: %d cells and %d nets in %s" % (len(layout.components), len(layout.nets), args.def_file))

    # Find the register that takes the new bit, the queue's flags and the request address
    target = netlist.one(TARGET)
    old_data = netlist.net_of(target, "D")
    occupied = netlist.indexed(OCCUPIED, 8)
    address = netlist.indexed(ADDRESS, ADDRESS_BITS)
    sources = {"rdata_5_b": old_data}
    for index, inst in occupied.items():
        sources["occupied_n[%d]" % index] = netlist.net_of(inst, "QN")
    print("change: %s takes the new bit from %s" % (unescape(target), old_data))

    # Find a net that decodes the STATUS address, proved over every address
    cases = 1 << ADDRESS_BITS
    address_nets = {netlist.net_of(inst, "QN"): index for index, inst in address.items()}
    decode = netlist.tables(address_nets, ADDRESS_BITS, inverted=True)
    wanted = 1 << STATUS_ADDRESS
    found = sorted((netlist.distance(net, target), net) for net, table in decode.items() if table == wanted)
    if not found:
        blocker("no net decodes address 0x%03X among the %d nets that depend on the address alone"
                % (STATUS_ADDRESS, len(decode)))
    sources["status_read"] = found[0][1]
    print("change: %s is 1 for address 0x%03X alone, of %d addresses (%d such nets)"
          % (found[0][1], STATUS_ADDRESS, cases, len(found)))

    # Choose the nearest free spare of each gate's kind to the middle of its sources
    spares = netlist.free_spares()
    print("change: %d free spares in %d kinds" % (sum(len(cells) for cells in spares.values()), len(spares)))
    places = {name: netlist.driver_place(net) for name, net in sources.items()}
    places["register"] = netlist.place(target)
    chosen = {}

    # Pair the flags on the first NOR2 level and give each pair a spare, over every pairing and every order of
    # the free NOR2 spares nearest the flags, with the two NOR2 that feed one NAND2 in one group, so that the flag lying farthest beyond its driver's reach lies least
    # far. A flag is taken from its flip-flop's QN net or from a buffer of the design that the net drives,
    # whichever reaches the spare best. The flags are ANDed, so any pairing gives the same function, which the
    # proof below checks.
    flags = ["occupied_n[%d]" % index for index in range(8)]
    copies = {flag: netlist.buffered_copies(sources[flag]) for flag in flags}

    def flag_cost(flag, inst):
        return min(distance(netlist.driver_place(copy), netlist.place(inst)) / drive_reach(netlist, copy, layout)
                   for copy in copies[flag])

    first_level = [entry for entry in GATES if entry[0].startswith("full_") and entry[0][5:].isdigit()]
    kind = first_level[0][1]
    centre = (sum(places[flag][0] for flag in flags) / 8, sum(places[flag][1] for flag in flags) / 8)
    nearby = sorted(spares.get(kind, []), key=lambda inst: distance(netlist.place(inst), centre))[:6]
    if len(nearby) < len(first_level):
        blocker("fewer than %d free %s spares are left for the flags" % (len(first_level), kind))
    costs = {(flag, inst): flag_cost(flag, inst) for flag in flags for inst in nearby}
    best = None
    for pairing in pairings(flags):
        for order in itertools.permutations(nearby, len(first_level)):
            if group_of(order[0]) != group_of(order[1]) or group_of(order[2]) != group_of(order[3]):
                continue
            cost = max(max(costs[(one, inst)], costs[(two, inst)]) for (one, two), inst in zip(pairing, order))
            if best is None or cost < best[0]:
                best = (cost, pairing, order)
    cost, pairing, order = best
    for (gate, kind, inputs, near), (one, two), inst in zip(first_level, pairing, order):
        spares[kind].remove(inst)
        GATES[GATES.index((gate, kind, inputs, near))] = (gate, kind, {"A": one, "B": two}, [one, two])
        chosen[gate] = inst
        places[gate] = netlist.place(inst)
        print("change: %-10s %-22s %-30s at (%.3f, %.3f) um, for %s and %s, %.2f and %.2f of their reach"
              % (gate, layout.components[inst]["master"], inst, places[gate][0] / layout.units,
                 places[gate][1] / layout.units, one, two, costs[(one, inst)], costs[(two, inst)]))

    for gate, kind, inputs, near in GATES:
        if gate in chosen:
            continue
        points = [places[source] for source in near]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        free = spares.get(kind, [])
        if not free:
            blocker("no free %s spare is left for %s" % (kind, gate))
        best = min(free, key=lambda inst: abs(netlist.place(inst)[0] - x) + abs(netlist.place(inst)[1] - y))
        free.remove(best)
        chosen[gate] = best
        places[gate] = netlist.place(best)
        print("change: %-10s %-22s %-30s at (%.3f, %.3f) um, %.1f um from its aim"
              % (gate, layout.components[best]["master"], best, places[gate][0] / layout.units,
                 places[gate][1] / layout.units, (abs(places[gate][0] - x) + abs(places[gate][1] - y)) / layout.units))

    # Chain free buffers from a gate to a load beyond its reach, the farthest source first, since it needs the
    # most. The first buffer may stand on any side of the gate, its own group's included, and each later one
    # must bring the net nearer its load. Every buffer is the free one within reach that lies nearest the
    # load, and with none in reach the change stops.
    repeaters = {}
    for gate, kind, inputs, near in GATES:
        farthest_first = sorted(set(inputs.values()) & set(chosen),
                                key=lambda source: (-distance(places[source], places[gate]), source))
        for source in farthest_first:
            chain = []
            here = places[source]
            reach = GATE_REACH_UM * layout.units
            while distance(here, places[gate]) > reach:
                within = [inst for inst in spares.get(REPEATER, []) if distance(here, netlist.place(inst)) <= reach]
                if chain:
                    within = [inst for inst in within
                              if distance(netlist.place(inst), places[gate]) < distance(here, places[gate])]
                if not within:
                    blocker("no free %s lies within %.0f um of %s at (%.3f, %.3f) um on its way to %s, %.0f um off"
                            % (REPEATER, reach / layout.units, source, here[0] / layout.units, here[1] / layout.units,
                               gate, distance(here, places[gate]) / layout.units))
                best = min(within, key=lambda inst: distance(netlist.place(inst), places[gate]))
                spares[REPEATER].remove(best)
                chain.append(best)
                here = netlist.place(best)
                reach = REPEATER_REACH_UM * layout.units
                print("change: repeater %-22s %-30s at (%.3f, %.3f) um on %s" % (
                    layout.components[best]["master"], best, here[0] / layout.units, here[1] / layout.units, source))
            repeaters[source] = chain

    # Connect the spares: inputs off their tie nets onto the sources, outputs onto new nets, and the register's
    # D pin onto the last gate
    edits = []
    nets = {}
    feeds = {}
    for gate, kind, inputs, near in GATES:
        inst = chosen[gate]
        output = library.outputs(layout.components[inst]["master"])[0]
        name = "eco_c_" + gate.replace("_n", "_inverted")
        nets[gate] = netlist.output_net(inst, output, name)
        if netlist.net_of(inst, output) != nets[gate]:
            edits.append(netlist.connect(inst, output, nets[gate]))
        feeds[gate] = nets[gate]
        for index, repeater in enumerate(repeaters.get(gate, [])):
            edits.append(netlist.connect(repeater, "A", feeds[gate]))
            feeds[gate] = netlist.output_net(repeater, "Y", "%s_repeated_%d" % (name, index + 1))
            edits.append(netlist.connect(repeater, "Y", feeds[gate]))
    # Take each flag from the copy nearest its gate: the flip-flop's QN net or the output of a buffer that the
    # net already drives. A QN output with its own loads reached 122 ps of slew at the slow corner when it also
    # drove a spare 20 um away. A flag whose every copy lies beyond its driver's reach is taken instead, where it
    # can be, from an inverter of the design that its net drives, and inverted back by a free spare inverter
    # within that inverter's reach and the gate's: an x1 QN output reached 98.3 ps when it drove a spare 11.4 um
    # away. The final slew check judges a flag that no such pair serves.
    taps = {}
    inverters = {}
    for gate, kind, inputs, near in GATES:
        for pin, source in inputs.items():
            net = sources.get(source) or feeds[source]
            if source.startswith("occupied_n"):
                net = min(copies[source], key=lambda copy: distance(netlist.driver_place(copy), places[gate])
                          / drive_reach(netlist, copy, layout))
                if distance(netlist.driver_place(net), places[gate]) > drive_reach(netlist, net, layout):
                    net = reinvert(netlist, layout, spares, copies[source], places[gate], source, inverters) or net
                taps[source] = net
            edits.append(netlist.connect(chosen[gate], pin, net))
    for source, (inverter, spare, positive, output) in sorted(inverters.items()):
        edits.append(netlist.connect(spare, "A", positive))
        edits.append(netlist.connect(spare, "Y", output))
        print("change: %s taken from %s through %s and the spare %s at (%.3f, %.3f) um" % (
            source, positive, unescape(inverter), unescape(spare), netlist.place(spare)[0] / layout.units,
            netlist.place(spare)[1] / layout.units))
    for source in sorted(taps):
        if taps[source] != sources[source] and source not in inverters:
            print("change: %s taken from %s, a buffered copy of %s" % (source, taps[source], sources[source]))
    edits.append(netlist.connect(target, "D", nets["rdata_5"]))
    edits = [edit for edit in edits if edit["from"] != edit["to"]]

    # Move the revision's bit 0 from its low tie cell to the high one beside it, which leaves the low one on the
    # high one's open net
    ties = {}
    for name in layout.components:
        match = re.match(REVISION, unescape(name))
        if match:
            ties[match.group(1)] = name
    if set(ties) != {"high", "low"}:
        blocker("the revision's bit 0 has no pair of tie cells (found %s)" % sorted(ties))
    revision_net = netlist.net_of(ties["low"], "L")
    if revision_net is None:
        blocker("the low tie cell of the revision's bit 0 drives nothing")
    open_net = netlist.net_of(ties["high"], "H")
    if open_net is not None and netlist.loads(open_net):
        blocker("the high tie cell of the revision's bit 0 already drives %s" % open_net)
    edits.append(netlist.connect(ties["high"], "H", revision_net))
    if open_net is not None:
        edits.append(netlist.connect(ties["low"], "L", open_net))
    else:
        edits.append(netlist.disconnect(ties["low"], "L"))
    print("change: %s moves from %s to %s" % (revision_net, unescape(ties["low"]), unescape(ties["high"])))

    # Prove the new D function over the address, the eight flags and the old D value
    proof = netlist.prove(target, address_nets, [sources["occupied_n[%d]" % index] for index in range(8)], old_data)
    print("change: %s" % proof)

    # Write the patched DEF, the nets to route and the record
    changed = netlist.write_patched(args.patched)
    with open(args.nets, "w") as handle:
        handle.write("".join(name + "\n" for name in changed))
    record = {
        "start": args.def_file,
        "target": {"register": unescape(target), "pin": "D", "old_net": old_data, "new_net": nets["rdata_5"]},
        "status_read": sources["status_read"],
        "spares": [{"gate": gate, "instance": unescape(chosen[gate]), "master": layout.components[chosen[gate]]["master"],
                    "x_um": places[gate][0] / layout.units, "y_um": places[gate][1] / layout.units,
                    "output": nets[gate]} for gate, kind, inputs, near in GATES]
        + [{"gate": "repeater %d of %s" % (index + 1, gate), "instance": unescape(inst),
            "master": layout.components[inst]["master"], "x_um": netlist.place(inst)[0] / layout.units,
            "y_um": netlist.place(inst)[1] / layout.units, "output": netlist.net_of(inst, "Y")}
           for gate in repeaters for index, inst in enumerate(repeaters[gate])]
        + [{"gate": "inverter of %s" % source, "instance": unescape(spare),
            "master": layout.components[spare]["master"], "x_um": netlist.place(spare)[0] / layout.units,
            "y_um": netlist.place(spare)[1] / layout.units, "output": output}
           for source, (inverter, spare, positive, output) in sorted(inverters.items())],
        "revision": {"net": revision_net, "from": unescape(ties["low"]), "to": unescape(ties["high"]),
                     "places_um": [[value / layout.units for value in netlist.place(ties[side])] for side in ("low", "high")]},
        "edits": edits,
        "nets": changed,
        "proof": proof,
    }
    with open(args.record, "w") as handle:
        json.dump(record, handle, indent=2)
    print("change: %d pin edits, %d nets to route, written to %s" % (len(edits), len(changed), args.patched))


def reinvert(netlist, layout, spares, copies, gate_place, source, inverters):
    """A flag inverted by an inverter of the design and again by a free spare within both reaches."""
    best = None
    for copy in copies:
        for inst, pin in netlist.loads(copy):
            if inst == "PIN":
                continue
            master = layout.components[inst]["master"]
            if not master.startswith("INV") or unescape(inst).startswith("spare"):
                continue
            positive = netlist.net_of(inst, "Y")
            if not positive:
                continue
            for spare in spares.get(SPARE_INVERTER, []):
                cost = max(distance(netlist.driver_place(positive), netlist.place(spare))
                           / drive_reach(netlist, positive, layout),
                           distance(netlist.place(spare), gate_place) / (GATE_REACH_UM * layout.units))
                if cost <= 1 and (best is None or cost < best[0]):
                    best = (cost, inst, spare, positive)
    if best is None:
        print("change: %s lies beyond its driver's reach, and no inverter of the design on it has a free %s within "
              "reach of it and of the gate, so the gate takes it directly" % (source, SPARE_INVERTER))
        return None
    cost, inverter, spare, positive = best
    spares[SPARE_INVERTER].remove(spare)
    output = netlist.output_net(spare, "Y", "eco_c_%s" % source.replace("[", "_").replace("]", ""))
    inverters[source] = (inverter, spare, positive, output)
    return output


def distance(here, there):
    return abs(here[0] - there[0]) + abs(here[1] - there[1])


def blocker(message):
    sys.exit("change: cannot make the change: %s" % message)


class Netlist:
    """Connections of a DEF, which the change edits, with the cells' functions."""

    def __init__(self, layout, library):
        self.layout = layout
        self.library = library
        self.pins = {name: list(net["pins"]) for name, net in layout.nets.items()}
        self.original = {name: list(pins) for name, pins in self.pins.items()}
        self.pin_net = {}
        for name, pins in self.pins.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = name

    def direction(self, inst, pin):
        if inst == "PIN":
            return "input"
        master = self.layout.components[inst]["master"]
        if master not in self.library.cells:
            return None
        return self.library.cells[master]["pins"].get(pin, {}).get("direction")

    def driver(self, net):
        for inst, pin in self.pins[net]:
            if self.direction(inst, pin) == "output":
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.pins[net] if self.direction(inst, pin) == "input"]

    def matching(self, pattern):
        return [name for name in self.layout.components if re.match(pattern, unescape(name))]

    def one(self, pattern):
        found = self.matching(pattern)
        if len(found) != 1:
            blocker("%d cells match %s" % (len(found), pattern))
        return found[0]

    def indexed(self, pattern, count):
        found = {}
        for name in self.layout.components:
            match = re.match(pattern, unescape(name))
            if match:
                found.setdefault(int(match.group(1)), []).append(name)
        if sorted(found) != list(range(count)) or any(len(names) != 1 for names in found.values()):
            blocker("the registers %s are not exactly bits 0 to %d" % (pattern, count - 1))
        return {index: names[0] for index, names in found.items()}

    def buffered_copies(self, net):
        """The net and every net that buffers of the design drive from it, through chains of buffers."""
        copies = [net]
        for copy in copies:
            for inst, pin in self.loads(copy):
                master = self.layout.components[inst]["master"]
                if master.startswith("BUF") and not unescape(inst).startswith("spare"):
                    output = self.net_of(inst, "Y")
                    if output and output not in copies:
                        copies.append(output)
        return copies

    def net_of(self, inst, pin):
        return self.pin_net.get((inst, pin))

    def place(self, inst):
        return self.layout.components[inst]["place"]

    def driver_place(self, net):
        driver = self.driver(net)
        if driver is None:
            blocker("net %s has no driving cell" % net)
        return self.place(driver[0])

    def distance(self, net, inst):
        here = self.driver_place(net)
        there = self.place(inst)
        return abs(here[0] - there[0]) + abs(here[1] - there[1])

    def tie_nets(self):
        return {net for net in self.pins if self.driver(net) and
                self.layout.components[self.driver(net)[0]]["master"].startswith("TIELO")}

    def free_spares(self):
        """Spare cells whose inputs are all tied low and whose outputs drive nothing, by kind."""
        ties = self.tie_nets()
        spares = {}
        for name, component in self.layout.components.items():
            if not unescape(name).startswith("spare") or component["master"] not in self.library.cells:
                continue
            if self.library.cells[component["master"]]["sequential"]:
                continue
            inputs = self.library.inputs(component["master"])
            outputs = self.library.outputs(component["master"])
            if not inputs or any(self.net_of(name, pin) not in ties for pin in inputs):
                continue
            if any(self.net_of(name, pin) and self.loads(self.net_of(name, pin)) for pin in outputs):
                continue
            kind = component["master"].split("_")[0]
            spares.setdefault(kind, []).append(name)
        return spares

    def output_net(self, inst, pin, name):
        """The spare output's own net if it has one with nothing else on it, or a new net."""
        net = self.net_of(inst, pin)
        if net and self.pins[net] == [(inst, pin)]:
            return net
        if name in self.pins:
            blocker("a net named %s is already in the layout" % name)
        self.pins[name] = []
        return name

    def disconnect(self, inst, pin):
        net = self.pin_net.pop((inst, pin), None)
        if net is None:
            return {"instance": unescape(inst), "pin": pin, "from": None, "to": None}
        self.pins[net].remove((inst, pin))
        return {"instance": unescape(inst), "pin": pin, "from": net, "to": None}

    def connect(self, inst, pin, net):
        old = self.pin_net.get((inst, pin))
        if old is not None:
            self.pins[old].remove((inst, pin))
        self.pins.setdefault(net, []).append((inst, pin))
        self.pin_net[(inst, pin)] = net
        return {"instance": unescape(inst), "pin": pin, "from": old, "to": net}

    def evaluate(self, inputs, mask):
        """Truth tables of every net that the given input nets alone decide, through combinational cells."""
        tables = dict(inputs)
        for net in self.tie_nets():
            tables[net] = 0
        for net in self.pins:
            driver = self.driver(net)
            if driver and self.layout.components[driver[0]]["master"].startswith("TIEHI"):
                tables[net] = mask
        frontier = list(tables)
        while frontier:
            following = []
            for net in frontier:
                for inst, pin in self.loads(net) if net in self.pins else []:
                    if inst == "PIN":
                        continue
                    master = self.layout.components[inst]["master"]
                    if self.library.cells[master]["sequential"]:
                        continue
                    values = {}
                    for input_pin in self.library.inputs(master):
                        input_net = self.net_of(inst, input_pin)
                        if input_net not in tables:
                            break
                        values[input_pin] = tables[input_net]
                    else:
                        for output in self.library.outputs(master):
                            output_net = self.net_of(inst, output)
                            if output_net and output_net not in tables:
                                tables[output_net] = self.library.evaluate(master, output, values, mask)
                                following.append(output_net)
            frontier = following
        return tables

    def tables(self, variables, count, inverted=False):
        """Tables over 2**count cases of the nets that only the variable nets decide."""
        mask = (1 << (1 << count)) - 1
        inputs = {}
        for net, index in variables.items():
            table = variable(index, count)
            inputs[net] = (~table & mask) if inverted else table
        tables = self.evaluate(inputs, mask)
        return {net: table for net, table in tables.items() if net not in inputs and table not in (0, mask)}

    def prove(self, target, address_nets, occupied_nets, old_data):
        """Check the new D net of the target register against the C function, over every case."""
        count = ADDRESS_BITS + 8 + 1
        mask = (1 << (1 << count)) - 1
        inputs = {}
        for net, index in address_nets.items():
            inputs[net] = ~variable(index, count) & mask
        occupied_all = mask
        for position, net in enumerate(occupied_nets):
            occupied = variable(ADDRESS_BITS + position, count)
            inputs[net] = ~occupied & mask
            occupied_all &= occupied
        old = variable(ADDRESS_BITS + 8, count)
        inputs[old_data] = old
        status = mask
        for bit in range(ADDRESS_BITS):
            status &= variable(bit, count) if (STATUS_ADDRESS >> bit) & 1 else ~variable(bit, count) & mask
        wanted = old | (occupied_all & status)
        tables = self.evaluate(inputs, mask)
        net = self.net_of(target, "D")
        if tables.get(net) != wanted:
            blocker("the new D net %s is not D | (full & address == 0x%03X)" % (net, STATUS_ADDRESS))
        return ("%s is D | (all eight flags & address == 0x%03X) in all %d cases of the address, the flags and D"
                % (net, STATUS_ADDRESS, 1 << count))

    def write_patched(self, path):
        """Write the DEF with the new connections; return the nets whose pins changed."""
        changed = [name for name, pins in self.pins.items()
                   if sorted(pins) != sorted(self.original.get(name, [None]))]
        lines = self.layout.lines
        start, end = self.layout.sections["NETS"]
        dropped = {name for name in changed if not self.pins[name] and name in self.original}
        out = lines[:start]
        out.append("NETS %d ;" % (len(self.pins) - len(dropped)))
        index = start + 1
        nets = self.layout.nets
        by_first = {net["first"]: name for name, net in nets.items()}
        while index < end:
            name = by_first.get(index)
            if name is None:
                out.append(lines[index])
                index += 1
                continue
            net = nets[name]
            if name in changed:
                if name not in dropped:
                    out.append(net_header(name, self.pins[name]) + " + USE SIGNAL ;")
            else:
                out.extend(lines[net["first"]:net["last"] + 1])
            index = net["last"] + 1
        for name in changed:
            if name not in self.original:
                out.append(net_header(name, self.pins[name]) + " + USE SIGNAL ;")
        out.extend(lines[end:])
        with open(path, "w") as handle:
            handle.write("\n".join(out))
        return [name for name in changed if name not in dropped]


def net_header(name, pins):
    return "    - %s %s" % (name, " ".join("( %s %s )" % pin for pin in pins))


def variable(index, count):
    """The truth table of variable index over 2**count cases."""
    block = 1 << index
    pattern = ((1 << block) - 1) << block
    period = block * 2
    table = pattern
    width = period
    total = 1 << count
    while width < total:
        table |= table << width
        width *= 2
    return table


if __name__ == "__main__":
    main()
