#!/usr/bin/env python3
"""Run a timing script of the own checks in one session for each scope, corner and mode, and count its verdicts."""

import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys
import time


def scope_inputs(scope, args, corner):
    """Netlists, parasitics, constraints and libraries of one scope: a level alone, or all levels flat."""
    libs = args.libs[corner]
    if scope == "flat":
        levels = args.partitions + [args.top]
        return {
            "CHECK_TOP": [args.top],
            "CHECK_NETLISTS": [os.path.join(args.flow, level, "final.v") for level in levels],
            "CHECK_SPEFS": [item for level in levels for item in (level, os.path.join(args.flow, level, "final.spef"))],
            "CHECK_SDC": [os.path.join(args.constraints, args.top + ".sdc")],
            "CHECK_BLOCK_SDCS": [os.path.join(args.constraints, level + ".sdc") for level in args.partitions],
            "CHECK_LIBS": libs,
            "CHECK_BLOCKS": [],
        }
    views = []
    if scope == args.top:
        views = [os.path.join(args.flow, level, "views", "%s_%s.lib" % (level, corner)) for level in args.partitions]
    return {
        "CHECK_TOP": [scope],
        "CHECK_NETLISTS": [os.path.join(args.flow, scope, "final.v")],
        "CHECK_SPEFS": [scope, os.path.join(args.flow, scope, "final.spef")],
        "CHECK_SDC": [os.path.join(args.constraints, scope + ".sdc")],
        "CHECK_BLOCK_SDCS": [],
        "CHECK_LIBS": libs + views,
        "CHECK_BLOCKS": args.partitions if scope == args.top else [],
    }


def grade_script(args):
    """A script that runs the check, then prints the period of every clock as the timer holds it."""
    path = os.path.join(args.out, "grade.tcl")
    with open(path, "w") as script:
        script.write("source {%s}\n" % os.path.abspath(args.script))
        script.write("foreach clock [all_clocks] {\n")
        script.write('  set period [get_property $clock period]\n')
        script.write('  puts [format "session: clock %s period %.1f ps" [get_name $clock] $period]\n')
        script.write("}\n")
    return path


def judge_period(args, name, mode, text):
    """Judge that the core clock of a functional session runs at the grade's period."""
    clocks = dict(re.findall(r"^session: clock (\S+) period (\S+) ps$", text, re.M))
    shown = ", ".join("%s %s ps" % item for item in sorted(clocks.items()))
    figures = ["%s: %s clocks %s" % (args.prefix, name, shown or "none")]
    if mode != "func":
        return figures, []
    period = clocks.get(args.core_clock)
    passed = period is not None and abs(float(period) - args.period) < 0.05
    verdict = "%s %s period %s ps == %g ps" % (name, args.core_clock, period or "none", args.period)
    return figures, [(verdict, "PASS" if passed else "FAIL")]


def run_session(args, scope, corner, mode):
    name = "%s %s %s" % (scope, corner, mode)
    stem = os.path.join(args.out, "%s_%s_%s" % (scope, corner, mode))
    env = dict(os.environ)
    for key, value in scope_inputs(scope, args, corner).items():
        env[key] = " ".join(value)
    env.update(CHECK_NAME=name, SIGNOFF_MODE=mode, CHECK_REPORT=stem + ".rpt")
    if args.period is not None:
        env.update(CORE_PERIOD="%g" % args.period)
    env.update(item.split("=", 1) for item in args.set)
    script = args.script if args.period is None else args.grade_script
    with open(stem + ".log", "w") as log:
        result = subprocess.run(shlex.split(args.run) + [script], env=env, stdout=log, stderr=subprocess.STDOUT)
    text = open(stem + ".log").read()
    verdicts = re.findall(r"^judge: (.*) -> (PASS|FAIL)$", text, re.M)
    complete = result.returncode == 0 and re.search(r"^session: complete$", text, re.M) is not None
    figures = [line for line in text.splitlines() if line.startswith(args.prefix + ":")]
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if args.period is not None and complete:
        clock_figures, clock_verdicts = judge_period(args, name, mode, text)
        figures += clock_figures
        verdicts += clock_verdicts
    return name, stem + ".log", complete, verdicts, figures, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="command of the timer, to which the script is appended")
    parser.add_argument("--script", required=True)
    parser.add_argument("--out", required=True, help="folder for the logs and reports")
    parser.add_argument("--flow", required=True, help="folder of the levels' final results")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--scopes", nargs="+", required=True, help="levels alone, or 'flat'")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--set", nargs="*", default=[], help="NAME=VALUE for the script")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--period", type=float, help="core period of the speed grade in ps, which the constraints "
                        "read as CORE_PERIOD; the core clock must run at it in the functional mode")
    parser.add_argument("--core-clock", default="clk")
    args = parser.parse_args()
    args.libs = {"slow": args.slow_libs, "fast": args.fast_libs}
    args.prefix = os.path.splitext(os.path.basename(args.script))[0]
    os.makedirs(args.out, exist_ok=True)
    if args.period is not None:
        args.grade_script = grade_script(args)
        print("%s: constraints at a core period of %g ps" % (args.prefix, args.period))

    # Copy the results that the sessions read, so that every session sees one state of them
    snapshot = os.path.join(args.out, "inputs")
    shutil.rmtree(snapshot, ignore_errors=True)
    names = [os.path.join(level, name) for level in args.partitions + [args.top] for name in ("final.v", "final.spef")]
    names += [os.path.join(level, "views", "%s_%s.lib" % (level, corner))
              for level in args.partitions for corner in args.corners]
    print("%s: copying the inputs from %s to %s" % (args.prefix, args.flow, snapshot))
    for name in names:
        source, target = os.path.join(args.flow, name), os.path.join(snapshot, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if not os.path.exists(source):
            print("%s:   missing %s" % (args.prefix, source))
            continue
        before = os.stat(source)
        shutil.copyfile(source, target)
        after = os.stat(source)
        if (before.st_mtime, before.st_size) != (after.st_mtime, after.st_size):
            print("%s: %s changed while it was copied" % (args.prefix, source))
            print("%s: 0 passed, 1 failed" % args.prefix)
            return 1
        stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(before.st_mtime))
        print("%s:   %s %s" % (args.prefix, stamp, source))
    args.flow = snapshot

    # Run the sessions, a few at a time
    sessions = [(scope, corner, mode) for scope in args.scopes for corner in args.corners for mode in args.modes]
    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_session, args, *session) for session in sessions]
        for future in concurrent.futures.as_completed(futures):
            name, log, complete, verdicts, figures, errors = future.result()
            print("%s: %s finished, log %s" % (args.prefix, name, log))
            for line in figures:
                print("  " + line)
            for verdict, state in verdicts:
                print("  %s: %s" % (state, verdict))
                passed += state == "PASS"
                failed += state == "FAIL"
            if not complete:
                failed += 1
                print("  FAIL: %s did not complete" % name)
                for line in errors[:5]:
                    print("    " + line)
            elif not verdicts:
                failed += 1
                print("  FAIL: %s judged nothing" % name)
            sys.stdout.flush()

    print("%s: %d passed, %d failed" % (args.prefix, passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
