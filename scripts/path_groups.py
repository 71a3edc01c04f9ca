#!/usr/bin/env python3
"""Setup paths of a layout stage by path group: worst slack, failing endpoints and TNS of each group.

Reads the endpoint lists that the flow writes at each stage (REPORTS/STAGE.endpoints.tsv, every setup
endpoint within 100 ps of failing, slow corner) and the flat timing session's list. Every line must parse,
and every listed file must exist, or the script fails.
"""

import argparse
import os
import re
import sys

PORT = re.compile(r"^[^/.]+(\[\d+\])?$")
PARTITION_PIN = re.compile(r"^u_(lane\d|output)/[^/]+$")
IN_LANE = re.compile(r"^u_lane(\d)[./]")
IN_OUTPUT = re.compile(r"^u_output[./]")

# Each level's groups, the first that matches a path names it: (group, test of start and end)
LANE_GROUPS = [
    ("partition ports", lambda s, e: bool(PORT.match(s) or PORT.match(e))),
    ("macro read data", lambda s, e: "u_macro/" in s),
    ("macro clock-gate enables", lambda s, e: re.search(r"u_(read|write)_gate", e) is not None),
    ("register clock-gate enables", lambda s, e: e.endswith("/ENA")),
    ("selector, register to register (position recurrence, caches, fetch)",
     lambda s, e: s.startswith("u_selector.") and e.startswith("u_selector.")),
]
OUTPUT_GROUPS = [
    ("partition ports", lambda s, e: bool(PORT.match(s) or PORT.match(e))),
    ("register clock-gate enables", lambda s, e: e.endswith("/ENA")),
]
TOP_GROUPS = [
    ("partition ports", lambda s, e: bool(PARTITION_PIN.match(s) or PARTITION_PIN.match(e))),
    ("top ports", lambda s, e: bool(PORT.match(s) or PORT.match(e))),
    ("top's own paths", lambda s, e: True),
]
FLAT_GROUPS = [
    ("flat top ports", lambda s, e: bool(PORT.match(s) or PORT.match(e))),
    ("flat ingest (top into a lane)", lambda s, e: not IN_LANE.match(s) and not IN_OUTPUT.match(s) and bool(IN_LANE.match(e))),
    ("flat top into the output partition", lambda s, e: not IN_LANE.match(s) and not IN_OUTPUT.match(s)
     and bool(IN_OUTPUT.match(e))),
    ("flat lane to output", lambda s, e: bool(IN_LANE.match(s) and IN_OUTPUT.match(e))),
    ("flat output to a lane", lambda s, e: bool(IN_OUTPUT.match(s) and IN_LANE.match(e))),
    ("flat inside a lane", lambda s, e: bool(IN_LANE.match(s) and IN_LANE.match(e)
                                             and IN_LANE.match(s).group(1) == IN_LANE.match(e).group(1))),
    ("flat inside the output partition", lambda s, e: bool(IN_OUTPUT.match(s) and IN_OUTPUT.match(e))),
    ("flat top's own paths", lambda s, e: not IN_LANE.match(s) and not IN_OUTPUT.match(s)
     and not IN_LANE.match(e) and not IN_OUTPUT.match(e)),
]
GROUPS = {"ratematch_lane": LANE_GROUPS, "ratematch_output": OUTPUT_GROUPS, "ratematch_top": TOP_GROUPS,
          "flat": FLAT_GROUPS}


def fail(message):
    print("path_groups: FAIL: %s" % message, flush=True)
    sys.exit(1)


def unit(pin):
    """The unit that a pin lies in, for paths that no group names"""
    return re.split(r"[./]", pin)[0]


def read_endpoints(path):
    if not os.path.isfile(path):
        fail("missing file %s" % path)
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "slack_ps\tstart\tend":
            fail("%s does not start with the endpoint list's header" % path)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail("unparsed line %d of %s: %s" % (number, path, line.strip()))
            try:
                slack = float(fields[0])
            except ValueError:
                fail("unparsed slack on line %d of %s: %s" % (number, path, fields[0]))
            rows.append((slack, fields[1], fields[2]))
    return rows


def group_rows(scope, rows):
    groups = {}
    for slack, start, end in rows:
        name = None
        for group, test in GROUPS[scope]:
            if test(start, end):
                name = group
                break
        if name is None:
            name = "other, ending in %s" % unit(end)
        groups.setdefault(name, []).append((slack, start, end))
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scope", required=True, choices=sorted(GROUPS))
    parser.add_argument("--stage", required=True, help="the stage's name, as printed")
    parser.add_argument("--endpoints", required=True, help="the stage's endpoint list")
    parser.add_argument("--paths", type=int, default=2, help="worst paths printed for each group")
    args = parser.parse_args()

    rows = read_endpoints(args.endpoints)
    groups = group_rows(args.scope, rows)
    print("path_groups: %s at %s, %d endpoints within 100 ps, from %s" % (args.scope, args.stage, len(rows),
                                                                          args.endpoints))
    print("  %-70s %9s %8s %10s" % ("group", "worst ps", "failing", "TNS ps"))
    ordered = sorted(groups.items(), key=lambda item: min(row[0] for row in item[1]))
    for name, members in ordered:
        worst = min(row[0] for row in members)
        failing = [row for row in members if row[0] < 0]
        tns = sum(row[0] for row in failing)
        print("  %-70s %+9.1f %8d %+10.1f" % (name, worst, len(failing), tns))
    for name, members in ordered:
        for slack, start, end in sorted(members)[:args.paths]:
            print("  %s: %+.1f ps from %s to %s" % (name, slack, start, end))
    if not rows:
        print("  no endpoint within 100 ps of failing")
    print("path_groups: done")


if __name__ == "__main__":
    main()
