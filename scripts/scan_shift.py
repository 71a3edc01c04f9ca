#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a level's netlist and check each scan output."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

HARNESS = "tests/harness/rm_scan_shift_tb.sv"
MACRO_MODEL = "tb/models/fakeregfile_128x64.sv"
CELL_MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                    "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
SEQUENTIAL_MODEL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
SHIFT_PERIOD_NS = 10.0
MARGIN_CYCLES = 256
WINDOW = 64
# Spare flip-flops, named spare_*, stand outside the chains with their inputs tied
SCAN_FLOP = re.compile(r"^\s*(SDF[HL]x\w+)\s+(?!spare_)(\S+)\s*\(", re.M)
INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+)\s*\(((?:\\\S+\s|[^;\\])*)\);", re.M)
PIN = re.compile(r"\.(\w+)\(((?:\\\S+\s|[^()\\])*)\)")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"\.meta\$")
CONCATENATION = re.compile(r"\.(\w+)\((\s*\{(?:\\\S+\s|[^{}\\])*\}\s*)\)")

# Top scan ports that run through the partitions: lane i has ports 4i to 4i + 3, the output partition 16 and 17
PARTITION_PORTS = {4 * lane + chain: ("ratematch_lane", f"u_lane{lane}", chain)
                   for lane in range(4) for chain in range(4)}
PARTITION_PORTS.update({16 + chain: ("ratematch_output", "u_output", chain) for chain in range(2)})


def level_settings(design):
    """Scan ports of each clock, from the level's flow settings."""
    text = open(f"flow/{design}.mk").read()
    match = re.search(r"^SCAN_CHAINS\s*=\s*(.*)$", text, re.M)
    if not match:
        raise ValueError(f"flow/{design}.mk sets no SCAN_CHAINS")
    chains = {}
    for clock, ports in re.findall(r"(\w+)\s*\{([\d\s]+)\}", match[1]):
        chains[clock] = [int(port) for port in ports.split()]
    return chains


def stitched_lengths(design):
    """Chain lengths that the stitching step recorded for the level."""
    log = f"build/flow/{design}/logs/5_place_global.log"
    if not os.path.isfile(log):
        raise ValueError(f"no stitching record in {log}")
    lengths = {}
    for line in open(log):
        if line.startswith("stitch:"):
            lengths = {int(port): int(count)
                       for clock, port, count in re.findall(r"(\w+) chain (\d+): (\d+) flip-flops", line)}
    if not lengths:
        raise ValueError(f"no chain lengths in {log}")
    return lengths


def scan_flops(path):
    """Scan flip-flop instances of the one module in a netlist."""
    return SCAN_FLOP.findall(open(path).read())


def swap_links(source, target):
    """Copy a netlist with the scan inputs of two scan flip-flops exchanged."""
    text = open(source).read()
    flops = list(SCAN_FLOP.finditer(text))
    first, second = flops[len(flops) // 4], flops[(3 * len(flops)) // 4]
    inputs = []
    for flop in (first, second):
        end = text.index(");", flop.end())
        link = re.compile(r"\.SI\(([^()]*)\)").search(text, flop.end(), end)
        inputs.append((link.start(1), link.end(1), link[1]))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = inputs
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    with open(target, "w") as out:
        out.write(text)
    print(f"scan_shift: {target} has the scan inputs of {first[2]} ({net_a}) and {second[2]} ({net_b}) exchanged")


def named_port_buses(text, blocks):
    """Connect each bus port of a partition instance through a wire of its own.

    The simulator slowed down by orders of magnitude on concatenations of cell-driven nets in port
    connections, while the same concatenation in a continuous assignment runs at full speed.
    """
    declarations = []

    def rewrite(instance):
        cell, name, body = instance[1], instance[2], instance[3]
        if cell not in blocks:
            return instance[0]
        prefix = re.sub(r"\W", "_", name.lstrip("\\"))

        def connect(pin):
            nets = [net.strip() for net in pin[2].strip()[1:-1].split(",")]
            wire = f"{prefix}_{pin[1]}"
            declarations.append(f" wire [{len(nets) - 1}:0] {wire};")
            joined = " , ".join(nets)
            if pin[1] in blocks[cell]:
                declarations.append(f" assign {{{joined} }} = {wire};")
            else:
                declarations.append(f" assign {wire} = {{{joined} }};")
            return f".{pin[1]}({wire})"

        return f" {cell} {name} (" + CONCATENATION.sub(connect, body) + ");"

    text = INSTANCE.sub(rewrite, text)
    first = INSTANCE.search(text).start()
    wires = [line for line in declarations if line.startswith(" wire")]
    assigns = [line for line in declarations if line.startswith(" assign")]
    end = text.rindex("endmodule")
    return text[:first] + "\n".join(wires) + "\n" + text[first:end] + "\n".join(assigns) + "\n" + text[end:]


def last_flops(path):
    """The flip-flop that drives each scan output, through buffers and inverters."""
    drivers = {}
    for instance in INSTANCE.finditer(open(path).read()):
        pins = dict((pin, expression.strip()) for pin, expression in PIN.findall(instance[3]))
        for pin in ("Y", "QN"):
            if pin in pins:
                drivers[pins[pin]] = (instance[1], instance[2], pins.get("A"))
    found = {}
    for net in [net for net in drivers if net.startswith("scan_out[")]:
        port = int(net[len("scan_out["):-1])
        while net in drivers and drivers[net][2] and drivers[net][0].startswith(("BUF", "INV")):
            net = drivers[net][2]
        if net in drivers and drivers[net][0].startswith("SDF"):
            found[port] = drivers[net][1]
    return found


def output_ports(path):
    """Output port names of the one module in a netlist."""
    return set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+);", open(path).read(), re.M))


def simulation_copy(source, target, blocks):
    """Copy a netlist for simulation, with every threshold flavour on the kit's regular-threshold models."""
    text = open(source).read()
    text = re.sub(r"^(\s+\w+_ASAP7_75t_)S?L(\s)", r"\1R\2", text, flags=re.M)
    if blocks:
        text = named_port_buses(text, blocks)
    with open(target, "w") as out:
        out.write(text)


def sequential_copy(cell_models, target):
    """Copy the kit's sequential models with a 100 ps delay on every flip-flop output.

    The netlist's clock buffers and gates have no delay in simulation, so a flip-flop behind them could
    otherwise take the new value of its neighbour in the chain in the same edge.
    """
    text = open(os.path.join(cell_models, SEQUENTIAL_MODEL)).read()
    text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.1 (\2, \3);", text, flags=re.M)
    if count == 0:
        raise ValueError("no flip-flop outputs found in the sequential models")
    with open(target, "w") as out:
        out.write(text)


def read_trace(path, ports):
    """Bits shifted in and sampled out of each port, one character a cycle."""
    shifted = {port: [] for port in ports}
    sampled = {port: [] for port in ports}
    for line in open(path):
        bits_in, bits_out = line.split()
        width = len(bits_in)
        for port in ports:
            shifted[port].append(bits_in[width - 1 - port])
            sampled[port].append(bits_out[width - 1 - port])
    return {port: "".join(bits) for port, bits in shifted.items()}, {port: "".join(bits) for port, bits in sampled.items()}


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def check_chain(port, length, shifted, sampled):
    """Compare a scan output with its input, delayed by the chain length and inverted once per flip-flop."""
    cycles = len(shifted)
    expected = shifted[:cycles - length]
    if length % 2:
        expected = invert(expected)
    seen = sampled[length:]
    if seen == expected:
        polarity = "inverted" if length % 2 else "true"
        return True, f"chain {port}: {length} flip-flops, {len(seen)} bits out {polarity} after {length} cycles"

    # Describe the failure: the first wrong bit, and where the pattern shows instead
    first = next(index for index in range(len(seen)) if seen[index] != expected[index])
    text = (f"chain {port}: expected {length} flip-flops, first wrong bit at cycle {length + first} "
            f"(expected {expected[first]}, saw {seen[first]})")
    head = shifted[:WINDOW]
    found = []
    for label, probe in (("true", head), ("inverted", invert(head))):
        position = sampled.find(probe)
        if position >= 0:
            found.append(f"{label} after {position} cycles")
    text += "; the first input bits come out " + (" and ".join(found) if found else "nowhere")
    return False, text


def run_level(level, args, results):
    design = f"ratematch_{level}"
    work = os.path.join(args.work, level)
    os.makedirs(work, exist_ok=True)
    print(f"scan_shift: {design}", flush=True)
    start = time.time()

    # Find the netlists: the level's own and, at the top, those of the partitions it places
    netlists = {design: args.netlist.get(design, f"build/flow/{design}/{args.stage}.v")}
    if level == "top":
        for part in ("ratematch_lane", "ratematch_output"):
            netlists[part] = args.netlist.get(part, f"build/flow/{part}/{args.stage}.v")
    for name, path in netlists.items():
        if not os.path.isfile(path):
            raise ValueError(f"no netlist {path} for {name}")

    # Take the expected chains from the flow settings and the stitching record
    chains = {}
    lengths = stitched_lengths(design)
    for clock, ports in level_settings(design).items():
        for port in ports:
            if port not in lengths:
                raise ValueError(f"{design} chain {port} on {clock} has no recorded length")
            chains[port] = (clock, lengths[port])
    if level == "top":
        part_lengths = {part: stitched_lengths(part) for part in ("ratematch_lane", "ratematch_output")}
        for port, (part, instance, chain) in PARTITION_PORTS.items():
            chains[port] = (f"clk, {instance} chain {chain}", part_lengths[part][chain])
    ports = sorted(chains)
    width = max(ports) + 1

    # Count the scan flip-flops that the chains must hold between them
    flops = {name: len(scan_flops(path)) for name, path in netlists.items()}
    total = flops[design]
    if level == "top":
        total += 4 * flops["ratematch_lane"] + flops["ratematch_output"]
    print(f"scan_shift: {design}: {total} scan flip-flops in "
          + ", ".join(f"{path} ({flops[name]})" for name, path in netlists.items()), flush=True)

    # Prepare the simulation copies and the file list
    sequential = os.path.join(work, SEQUENTIAL_MODEL)
    sequential_copy(args.cell_models, sequential)
    libraries = [os.path.join(args.cell_models, name) for name in CELL_MODEL_FILES] + [sequential, MACRO_MODEL]
    for name, path in netlists.items():
        copy = os.path.join(work, f"{name}.v")
        blocks = {part: output_ports(netlists[part]) for part in netlists if part != name}
        simulation_copy(path, copy, blocks)
        libraries.append(copy)
    cycles = max(length for clock, length in chains.values()) + MARGIN_CYCLES
    trace = os.path.join(work, "trace.txt")
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as out:
        out.write(f"+define+SCAN_LEVEL={design}\n+define+SCAN_PORTS={width}\n")
        out.write(f"+define+SHIFT_PERIOD_NS={SHIFT_PERIOD_NS}\n")
        if level == "top":
            out.write("+define+SCAN_APB_CLOCK\n")
        for library in libraries:
            out.write(f"-v {library}\n")
        out.write(HARNESS + "\n")

    # Shift the pattern
    command = shlex.split(args.simulator) + ["-f", file_list, f"+cycles={cycles}", f"+trace={trace}"]
    print(f"scan_shift: {' '.join(command)}", flush=True)
    if os.path.exists(trace):
        os.remove(trace)
    with open(os.path.join(work, "run.log"), "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            print(line, end="", flush=True)
        status = process.wait()
    if status != 0 or not os.path.isfile(trace):
        results.append((False, f"{design}: the simulation ended with exit {status} and no trace"))
        print(f"scan_shift: FAIL {results[-1][1]}")
        return

    # Check each chain, then that the chains hold every scan flip-flop
    shifted, sampled = read_trace(trace, ports)
    if len(shifted[ports[0]]) != cycles:
        results.append((False, f"{design}: the trace holds {len(shifted[ports[0]])} of {cycles} cycles"))
        print(f"scan_shift: FAIL {results[-1][1]}")
        return
    for port in ports:
        clock, length = chains[port]
        passed, text = check_chain(port, length, shifted[port], sampled[port])
        results.append((passed, f"{design} {text} ({clock})"))
        print(f"scan_shift: {'pass' if passed else 'FAIL'} {results[-1][1]}", flush=True)
    # No chain may end on the first stage of a synchronizer, whose output is not yet settled
    ends = last_flops(netlists[design])
    for port in ports:
        if port in ends:
            print(f"scan_shift: {design} chain {port} ends on {ends[port]}")
    unsettled = [f"chain {port} on {name}" for port, name in ends.items() if SYNCHRONIZER_FIRST_STAGE.search(name)]
    results.append((not unsettled, f"{design}: " + (", ".join(unsettled) if unsettled else
                                                      f"no chain of {len(ends)} ends on a synchronizer's first stage")))
    print(f"scan_shift: {'pass' if not unsettled else 'FAIL'} {results[-1][1]}")
    chained = sum(length for clock, length in chains.values())
    passed = chained == total
    results.append((passed, f"{design}: the chains hold {chained} flip-flops of {total}"))
    print(f"scan_shift: {'pass' if passed else 'FAIL'} {results[-1][1]}")
    print(f"scan_shift: {design}: {len(ports)} chains, lengths "
          + " ".join(str(chains[port][1]) for port in ports) + f", {time.time() - start:.1f} s", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", choices=["lane", "output", "top"])
    parser.add_argument("--simulator", default=os.environ.get("RUN_GATE_SIM", ""),
                        help="simulator command for netlists (default: $RUN_GATE_SIM)")
    parser.add_argument("--cell-models", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                              "platforms/asap7/verilog/stdcell"),
                        help="folder of the kit's Verilog cell models")
    parser.add_argument("--stage", default="6_place_detail", help="flow stage whose netlists are shifted")
    parser.add_argument("--netlist", action="append", default=[], metavar="DESIGN=PATH",
                        help="take a design's netlist from PATH")
    parser.add_argument("--swap-links", metavar="LEVEL",
                        help="check a copy of the level's netlist with two chain links exchanged")
    parser.add_argument("--work", default="build/verif/scan_shift", help="folder for copies, traces and logs")
    args = parser.parse_args()
    args.netlist = dict(pair.split("=", 1) for pair in args.netlist)
    if not args.simulator:
        sys.exit("scan_shift: no simulator command (set RUN_GATE_SIM)")
    start = time.time()

    # Make the bad copy first, when one is asked for
    if args.swap_links:
        design = f"ratematch_{args.swap_links}"
        source = args.netlist.get(design, f"build/flow/{design}/{args.stage}.v")
        os.makedirs(args.work, exist_ok=True)
        target = os.path.join(args.work, f"{design}_swapped.v")
        swap_links(source, target)
        args.netlist[design] = target

    results = []
    for level in args.levels:
        try:
            run_level(level, args, results)
        except ValueError as error:
            results.append((False, f"ratematch_{level}: {error}"))
            print(f"scan_shift: FAIL {results[-1][1]}")
    passed = sum(1 for ok, text in results if ok)
    failed = len(results) - passed
    print(f"scan_shift: {passed} passed, {failed} failed in {time.time() - start:.1f} s")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
