#!/usr/bin/env python3
"""Hold buffers of a level by mode and path class"""

import argparse
import collections
import re
import sys

from layout_files import PHYSICAL_CLASSES, buffer_role

INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|[\w$]+)\s*\(((?:\\\S+\s|[^;\\])*)\);", re.M)
PIN = re.compile(r"\.(\w+)\(((?:\\\S+\s|[^()\\])*)\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.M)
SCAN_PINS = re.compile(r"^scan_(in|out)\[")
TEST_CONTROLS = ("scan_en", "test_mode")
CLASSES = ("scan hop", "functional", "port", "partition pin", "crossing")
MODES = ("func", "shift", "both", "test control")


class NetlistError(Exception):
    pass


def read_lef(paths):
    """Area and pin directions of every macro in the LEF files, by name."""
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError("cannot read %s: %s" % (path, error))
        found = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M)
        if not found:
            raise NetlistError("no macros in %s" % path)
        for name, body in found:
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction[1] if direction else "INPUT"
            if not size or not kind:
                raise NetlistError("macro %s in %s has no size or class" % (name, path))
            masters.setdefault(name, (float(size[1]) * float(size[2]), kind[1], pins))
    return masters


def read_netlist(path, masters):
    """Ports, and each instance's master and pin connections, of the one module in a netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError("cannot read %s: %s" % (path, error))
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports["%s[%d]" % (name, bit)] = direction
        else:
            ports[name] = direction
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master not in masters:
            raise NetlistError("%s: %s is a %s, which no LEF describes" % (path, name, master))
        pins = {}
        for pin, expression in PIN.findall(body):
            expression = expression.strip()
            if expression.startswith("{"):
                nets = [net.strip() for net in expression[1:-1].split(",")]
                for index, net in enumerate(nets):
                    pins["%s[%d]" % (pin, len(nets) - 1 - index)] = net
            elif expression:
                pins[pin] = expression
        for pin in pins:
            if pin not in masters[master][2]:
                raise NetlistError("%s: %s has no pin %s in its LEF" % (path, master, pin))
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        raise NetlistError("no instances in %s" % path)
    return ports, instances


class Level:
    """Drivers, loads and clocks of a netlist."""

    def __init__(self, ports, instances, masters, clock_ports):
        self.ports = ports
        self.instances = instances
        self.masters = masters
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, direction in ports.items():
            if direction == "input":
                self.drivers[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, pins) in instances.items():
            directions = masters[master][2]
            for pin, net in pins.items():
                if directions[pin] == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.clock_ports = clock_ports
        self.clocks = {}

    def is_block(self, name):
        return not self.masters[self.instances[name][0]][1].startswith("CORE")

    def is_register(self, name):
        return "CLK" in self.instances[name][1] and not self.is_block(name)

    def clock_of(self, name):
        """Clock port that reaches a register's clock pin through the tree."""
        if name in self.clocks:
            return self.clocks[name]
        net = self.instances[name][1]["CLK"]
        found = None
        for _ in range(200):
            driver = self.drivers.get(net)
            if driver is None:
                break
            if driver[0] == "port":
                found = driver[1] if driver[1] in self.clock_ports else None
                break
            pins = self.instances[driver[0]][1]
            net = pins.get("CLK", pins.get("A"))
            if net is None:
                break
        self.clocks[name] = found
        return found

    def endpoints(self, net):
        """Register pins, partition pins and output ports that a net reaches through logic."""
        found = set()
        queue = [net]
        seen = {net}
        while queue:
            net = queue.pop()
            for load in self.loads.get(net, []):
                name, pin = load
                if name == "port" or self.is_block(name) or self.is_register(name):
                    found.add(load)
                    continue
                master, pins = self.instances[name]
                for out_pin, out_net in pins.items():
                    if self.masters[master][2][out_pin] == "OUTPUT" and out_net not in seen:
                        seen.add(out_net)
                        queue.append(out_net)
        return found

    def startpoints(self, net):
        """Registers, partition pins and input ports whose paths reach a net through logic."""
        found = set()
        queue = [net]
        seen = {net}
        while queue:
            net = queue.pop()
            driver = self.drivers.get(net)
            if driver is None:
                continue
            name, pin = driver
            if name == "port" or self.is_block(name) or self.is_register(name):
                found.add(driver)
                continue
            master, pins = self.instances[name]
            for in_pin, in_net in pins.items():
                if self.masters[master][2][in_pin] != "OUTPUT" and in_net not in seen:
                    seen.add(in_net)
                    queue.append(in_net)
        return found

    def domain(self, point):
        name, pin = point
        if name == "port":
            return "port"
        if self.is_block(name):
            return self.clock_ports[0]
        return self.clock_of(name)


def classify(level, buffer):
    """Mode and path class of one hold buffer, from the points that its paths start and end at."""
    master, pins = level.instances[buffer]
    ends = level.endpoints(pins["Y"])
    starts = level.startpoints(pins["A"])
    if not ends or not starts:
        return None

    # Pick the mode from what selects the path: scan pins and ports shift, test controls are constant
    def scan_end(point):
        return point[1] == "SI" or SCAN_PINS.match(point[1])

    def control_start(point):
        return point[0] == "port" and point[1] in TEST_CONTROLS

    shift_ends = [point for point in ends if scan_end(point)]
    if all(control_start(point) for point in starts):
        mode = "test control"
    elif len(shift_ends) == len(ends):
        mode = "shift"
    elif shift_ends:
        mode = "both"
    else:
        mode = "func"

    # Pick the class: a scan hop runs between chain elements, a port path starts or ends at a top pin
    points = starts | ends
    if mode == "shift" and not any(point[0] == "port" for point in points):
        kind = "scan hop"
    elif any(point[0] == "port" for point in points):
        kind = "port"
    elif len({level.domain(point) for point in points}) > 1:
        kind = "crossing"
    elif any(level.is_block(point[0]) for point in points):
        kind = "partition pin"
    else:
        kind = "functional"
    return mode, kind, starts, ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs and the partitions' abstracts")
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"], help="clock ports, the core clock first")
    parser.add_argument("--list", help="write one line for each hold buffer to this file")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        print("hold_buffers: reading %s" % args.netlist, flush=True)
        ports, instances = read_netlist(args.netlist, masters)
    except NetlistError as error:
        print("hold_buffers: FAIL %s" % error)
        return 1
    level = Level(ports, instances, masters, args.clocks)

    buffers = [name for name, (master, pins) in instances.items() if buffer_role(name, master) == "hold"]
    unknown = [name for name, (master, pins) in instances.items() if buffer_role(name, master) == "unknown"]
    cell_area = sum(masters[master][0] for master, pins in instances.values()
                    if masters[master][1].startswith("CORE") and not masters[master][1].startswith(PHYSICAL_CLASSES))
    print("hold_buffers: %d instances, %d hold buffers, %.1f um2 of cells" % (len(instances), len(buffers), cell_area),
          flush=True)

    # Classify every buffer
    counts = collections.Counter()
    areas = collections.Counter()
    endpoint_pins = collections.Counter()
    unclassified = []
    lines = []
    for buffer in buffers:
        result = classify(level, buffer)
        area = masters[instances[buffer][0]][0]
        if result is None:
            unclassified.append(buffer)
            continue
        mode, kind, starts, ends = result
        counts[mode, kind] += 1
        areas[mode, kind] += area
        for name, pin in ends:
            endpoint_pins["port" if name == "port" else
                          "%s pin" % ("partition" if level.is_block(name) else pin)] += 1
        lines.append("%s %s %s %s starts=%d ends=%d %s -> %s" % (
            buffer, instances[buffer][0], mode.replace(" ", "_"), kind.replace(" ", "_"), len(starts), len(ends),
            ",".join(sorted("%s/%s" % point for point in starts)[:3]),
            ",".join(sorted("%s/%s" % point for point in ends)[:3])))

    # Report the table: count and share of the level's cell area
    print("hold_buffers: %-14s %-14s %7s %9s %7s" % ("mode", "path class", "buffers", "area um2", "share"))
    for mode in MODES:
        for kind in CLASSES:
            if counts[mode, kind]:
                print("hold_buffers: %-14s %-14s %7d %9.1f %6.2f%%" % (
                    mode, kind, counts[mode, kind], areas[mode, kind], 100.0 * areas[mode, kind] / cell_area))
    total_area = sum(areas.values())
    print("hold_buffers: %-14s %-14s %7d %9.1f %6.2f%%" % ("all", "", sum(counts.values()), total_area,
                                                           100.0 * total_area / cell_area))
    print("hold_buffers: endpoints reached: " + ", ".join(
        "%s %d" % item for item in endpoint_pins.most_common()))
    if args.list:
        with open(args.list, "w") as out:
            out.write("\n".join(lines) + "\n")
        print("hold_buffers: wrote %s" % args.list)
    status = 0
    if unclassified:
        print("hold_buffers: FAIL %d hold buffers reach no register or port: %s" % (
            len(unclassified), ", ".join(unclassified[:5])))
        status = 1
    if unknown:
        print("hold_buffers: FAIL %d buffers that no known step names: %s" % (len(unknown), ", ".join(unknown[:5])))
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
