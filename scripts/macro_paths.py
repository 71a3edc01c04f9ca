#!/usr/bin/env python3
"""Worst paths into and out of the register-file macros of a sign-off run"""

import argparse
import os
import re
import statistics
import sys

MACRO = re.compile(r"u_buffer\.g_macro\[(\d)\]\.u_sram\.u_macro/(\w+)")


def fail(message):
    print("macro_paths: FAIL: %s" % message, flush=True)
    sys.exit(1)


def endpoint_group(pin):
    """A short name for where a path ends"""
    if MACRO.search(pin):
        return "macro " + MACRO.search(pin).group(2)
    for pattern, name in ((r"emit_data", "emit_data"), (r"g_cache\[\d\]\.u_cache", "pointer caches"),
                          (r"u_packed", "packed reader")):
        if re.search(pattern, pin):
            return name
    return pin.split(".")[0].split("/")[0]


def read_run(folder, corner):
    path = os.path.join(folder, "timing", "func", corner, "sta.tsv")
    if not os.path.isfile(path):
        fail("missing file %s" % path)
    slacks = []
    sinks = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                fail("unparsed slack line in %s: %s" % (path, line.strip()))
            slacks.append((fields[1], fields[2], float(fields[4]) * 1e3, fields[5], fields[6]))
        elif fields[0] == "sink" and fields[1] == "clk":
            sinks.append(float(fields[3]) * 1e3)
    if not slacks or not sinks:
        fail("no slack or no sink lines in %s" % path)
    return slacks, statistics.median(sinks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the configuration's folder of a sign-off run")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    print("macro_paths: %s, sign-off run in %s, mode func" % (args.name, args.run), flush=True)
    for corner, kind in (("SS", "max"), ("FF", "min")):
        slacks, median = read_run(args.run, corner)
        print("  %s: registers' median clock arrival %.1f ps" % (corner, median))
        worst = {}
        for check, _, slack, end, start in slacks:
            if check != kind:
                continue
            if kind == "max" and MACRO.search(start):
                key = "setup, macro %s to %s" % (MACRO.search(start).group(2).split("[")[0], endpoint_group(end))
            elif kind == "min" and MACRO.search(end):
                key = "hold, into macro %s" % MACRO.search(end).group(2).split("[")[0]
            else:
                continue
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, end, start)
        if not worst:
            fail("no %s path of a macro at %s in %s" % (kind, corner, args.run))
        for key, (slack, end, start) in sorted(worst.items(), key=lambda item: item[1][0]):
            print("  %s  %-44s %+7.1f ps  %s from %s" % (corner, key, slack, end, start))
    print("macro_paths: PASS")


if __name__ == "__main__":
    main()
