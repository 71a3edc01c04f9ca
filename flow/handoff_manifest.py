#!/usr/bin/env python3
"""List the files of a hand-off with their sizes and SHA-256 digests."""

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="folder that the listed paths are relative to")
    parser.add_argument("--title", required=True, help="first line of the list")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # Refuse a missing or empty file, so that a hand-off never lists one
    faults = [path for path in args.files if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for path in faults:
        print("manifest: FAIL %s is missing or empty" % path)
    if faults:
        sys.exit(1)

    lines = ["# %s" % args.title, "# written by flow/handoff_manifest.py: size in bytes, SHA-256, path", ""]
    for path in sorted(args.files, key=lambda name: os.path.relpath(name, args.root)):
        size = os.path.getsize(path)
        lines.append("%12d  %s  %s" % (size, digest(path), os.path.relpath(path, args.root)))
        print("manifest: %s, %d bytes" % (os.path.relpath(path, args.root), size))
    with open(args.out + ".part", "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(args.out + ".part", args.out)
    print("manifest: %d files listed in %s" % (len(args.files), args.out))


if __name__ == "__main__":
    main()
