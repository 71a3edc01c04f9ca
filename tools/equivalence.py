#!/usr/bin/env python3
"""Prove a layout netlist equal to the RTL: gatesyn writes the reference, eqcheck compares."""

import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_port(netlist, port, out):
    """Copy a netlist with an output port turned into a plain wire."""
    text = open(netlist).read()
    start = text.index("(", text.index("module "))
    end = text.index(");", start)
    names = [name.strip() for name in text[start + 1:end].split(",")]
    header = text[:start + 1] + ",\n    ".join(name for name in names if name != port)
    body = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % port, r"\1wire\2", text[end:], count=1, flags=re.M)
    with open(out, "w") as dest:
        dest.write(header + body)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden-top", help="top of the reference RTL, where it differs from --top")
    parser.add_argument("--netlist", help="netlist to compare, unless --candidate-rtl gives its RTL")
    parser.add_argument("--stages", help="inner stages of synthesis, as hints")
    parser.add_argument("--candidate-rtl", nargs="+", default=[],
                        help="RTL of the candidate, synthesized here with its stages as hints")
    parser.add_argument("--memory-bits", type=int, help="largest memory of the candidate RTL built from registers")
    parser.add_argument("--work", required=True, help="folder for the reference, the job and the report")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--define", nargs="*", default=[], help="preprocessor defines of the RTL, such as a stepping")
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("rtl", nargs="+", help="RTL sources, after --")
    args = parser.parse_args()
    if bool(args.netlist) == bool(args.candidate_rtl) or bool(args.netlist) != bool(args.stages):
        parser.error("give either --netlist with --stages, or --candidate-rtl")
    golden_top = args.golden_top or args.top

    # The checker refuses links and inputs in its own folder: work in the real folder, inputs one below
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    rtl = [os.path.abspath(path) for path in args.rtl]
    libs = [os.path.abspath(path) for path in args.lib]

    # Reference without the scan outputs, which the RTL ties low and the layout drives from the chains
    print("equivalence: writing the reference of %s" % golden_top, flush=True)
    command = ["gatesyn", "ref", "--top", golden_top, "--threads", str(args.threads), "-o", "inputs/ref.v",
               "--findings", "inputs/ref.findings", "--remove-port", "scan_out"]
    for lib in libs:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for define in args.define:
        command += ["-D", define]
    subprocess.run(command + rtl, cwd=work, check=True)
    if args.netlist:
        strip_port(os.path.abspath(args.netlist), "scan_out", os.path.join(inputs, "net.v"))
        shutil.copytree(os.path.abspath(args.stages), os.path.join(inputs, "stages"))

    # Candidate synthesized from its RTL, the registers as written
    else:
        print("equivalence: synthesizing the candidate %s" % args.top, flush=True)
        command = ["gatesyn", "--top", args.top, "--threads", str(args.threads), "--same-polarity",
                   "--stages", "inputs/stages", "-o", "inputs/net.v"]
        for lib in libs:
            command += ["--lib", lib]
        if args.memory_bits:
            command += ["--mem-max-bits", str(args.memory_bits)]
        subprocess.run(command + [os.path.abspath(path) for path in args.candidate_rtl], cwd=work, check=True)

    # Job: functional mode (scan_en held low), registers may have been resized or rebuilt around
    findings = open(os.path.join(inputs, "ref.findings")).read()
    loose = any(re.match(r"(x|undriven|full_case|parallel_case)\b", line) for line in findings.splitlines())
    job = [
        "input_paths:",
        "  - ['inputs/ref.v', 'inputs/ref.v.boxes']",
        "  - ['inputs/net.v', 'inputs/ref.v.boxes']",
        "verilog_design1_top: '%s'" % golden_top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % ", ".join("'%s'" % lib for lib in libs),
        "mode: replace",
        "golden_x: %s" % ("dont_care" if loose else "free"),
        "coarse_cells: true",
        "clock: [%s]" % ", ".join("'%s'" % clock for clock in args.clock),
        "constants: {scan_en: 0}",
        "hints: ['inputs/stages']",
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if len(args.clock) > 1:
        job.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write("\n".join(job) + "\n")

    print("equivalence: comparing %s with the RTL" % (args.netlist or "the candidate"), flush=True)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "could not run")
    print("equivalence: %s (exit %d), report %s" % (verdict, result.returncode, os.path.join(args.work, "report.json")))
    sys.exit(0 if result.returncode == 0 else 1)


if __name__ == "__main__":
    main()
