#!/usr/bin/env python3
"""Splice the wiring of rerouted nets from a routing session's DEF into the patched DEF."""

import argparse
import re
import sys

from layout import Def


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with the changed connections and held wiring")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="nets to take from the routing session, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = Def(args.patched)
    routed = Def(args.routed)
    names = [line.strip() for line in open(args.nets) if line.strip()]
    print("splice: %d nets from %s into %s" % (len(names), args.routed, args.patched))

    # Take each net's pins from the patched DEF and its wiring from the routing session
    replace = {}
    for name in names:
        if name not in patched.nets or name not in routed.nets:
            sys.exit("splice: net %s is missing from %s" % (name, args.patched if name not in patched.nets
                                                                else args.routed))
        ours = patched.nets[name]
        theirs = routed.nets[name]
        if sorted(ours["pins"]) != sorted(theirs["pins"]):
            sys.exit("splice: net %s has other pins in the routing session" % name)
        header = patched.lines[ours["first"]:ours["body_from"]]
        header[-1] = re.sub(r"\s*;\s*$", "", header[-1])
        body = routed.lines[theirs["body_from"]:theirs["last"] + 1]
        if not body:
            body = [re.sub(r"^.*?(\+ ROUTED|;)", r"      \1", routed.lines[theirs["last"]])]
        text = [line for line in body if not re.match(r"\s*\+ USE ", line)]
        if not text or not text[-1].rstrip().endswith(";"):
            text.append("      ;")
        replace[ours["first"]] = (ours["last"], header + text)

    # Add the via definitions that the routing session made
    vias = via_definitions(patched)
    new_vias = [text for name, text in via_definitions(routed).items() if name not in vias]
    if new_vias:
        print("splice: %d new via definitions" % len(new_vias))

    out = []
    index = 0
    lines = patched.lines
    via_start, via_end = patched.sections.get("VIAS", (None, None))
    while index < len(lines):
        if index in replace:
            last, text = replace[index]
            out.extend(text)
            index = last + 1
            continue
        if index == via_start and new_vias:
            out.append("VIAS %d ;" % (len(vias) + len(new_vias)))
        elif index == via_end and new_vias:
            out.extend(new_vias)
            out.append(lines[index])
        else:
            out.append(lines[index])
        index += 1
    if new_vias and via_start is None:
        sys.exit("splice: the patched DEF has no VIAS section for the new vias")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print("splice: wrote %s" % args.out)


def via_definitions(layout):
    """Each via definition's name and text."""
    if "VIAS" not in layout.sections:
        return {}
    vias = {}
    for first, last in layout._statements("VIAS"):
        text = "\n".join(layout.lines[first:last + 1])
        vias[text.split()[1]] = text
    return vias


if __name__ == "__main__":
    main()
