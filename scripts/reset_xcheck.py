#!/usr/bin/env python3
"""Four-state reset check of the top level's RTL."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

HARNESS = "tests/harness/rm_reset_xcheck_tb.sv"
MACRO_MODEL = "tb/models/fakeregfile_128x64.sv"
CELL_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
RTL_FOLDERS = ["rtl/common", "rtl/top", "rtl/lane", "rtl/output"]
CLOSING = re.compile(r"(\d+) passed, (\d+) failed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", default=os.environ.get("RUN_FOUR_STATE", ""),
                        help="four-state simulator command (default: $RUN_FOUR_STATE)")
    parser.add_argument("--cell-models", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                              "platforms/asap7/verilog/stdcell"),
                        help="folder of the kit's Verilog cell models")
    parser.add_argument("--work", default="build/verif/reset_xcheck", help="folder for the file list and log")
    parser.add_argument("--case", default="short", help="case under tests/cases whose beats are streamed")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="define for the harness and the RTL, such as CORE_RESET_CYCLES=1 or a stepping")
    args = parser.parse_args()
    if not args.simulator:
        sys.exit("reset_xcheck: no simulator command (set RUN_FOUR_STATE)")

    # Collect the RTL of every level, as the top's synthesis reads it, with any replacements
    files = []
    for folder in RTL_FOLDERS:
        files += sorted(glob.glob(os.path.join(folder, "*.sv")))
    for pair in args.replace:
        original, copy = pair.split("=", 1)
        if original not in files:
            sys.exit(f"reset_xcheck: {original} is not a design file")
        files[files.index(original)] = copy
        print(f"reset_xcheck: {copy} stands in for {original}")
    cell_models = [os.path.join(args.cell_models, name) for name in CELL_MODELS]
    for path in files + [HARNESS, MACRO_MODEL] + cell_models:
        if not os.path.isfile(path):
            sys.exit(f"reset_xcheck: missing {path}")

    # Write the file list, harness first for its time unit, with the models as libraries so that the harness
    # is the only root
    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as out:
        for define in args.define:
            out.write(f"+define+{define}\n")
        out.write("\n".join([HARNESS] + files) + "\n")
        out.write("".join(f"-v {path}\n" for path in [MACRO_MODEL] + cell_models))

    # Run the simulation and keep its log
    command = shlex.split(args.simulator) + ["-f", file_list, f"+case={args.case}"]
    log_path = os.path.join(args.work, "run.log")
    print(f"reset_xcheck: {' '.join(command)}", flush=True)
    start = time.time()
    closing = None
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            print(line, end="", flush=True)
            match = CLOSING.search(line)
            if match:
                closing = (int(match[1]), int(match[2]))
        status = process.wait()
    seconds = time.time() - start

    # Pass only on a clean exit with a closing line and no failed check
    if closing is None:
        print(f"reset_xcheck: FAIL no closing line from the harness (exit {status}, {seconds:.1f} s, log {log_path})")
        return 1
    passed, failed = closing
    if status != 0 or failed > 0 or passed == 0:
        print(f"reset_xcheck: FAIL {passed} passed, {failed} failed, exit {status} in {seconds:.1f} s")
        return 1
    print(f"reset_xcheck: {passed} passed, 0 failed in {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
