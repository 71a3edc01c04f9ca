#!/usr/bin/env python3
"""Rewrite a stage's stamp only when the content of its inputs or its settings change."""

import hashlib
import os
import sys


def main():
    stamp = sys.argv[1]
    words = sys.argv[2:]
    files, settings = (words[:words.index("--")], words[words.index("--") + 1:]) if "--" in words else (words, [])
    lines = []
    for path in files:
        if not os.path.isfile(path):
            sys.exit("stamp: missing input %s" % path)
        digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
        lines.append("%s  %s" % (digest, path))
    lines.extend("setting %s" % setting for setting in settings)
    text = "\n".join(lines) + "\n"
    old = open(stamp).read() if os.path.exists(stamp) else None
    if text != old:
        with open(stamp, "w") as out:
            out.write(text)
        print("stamp: %s changed" % os.path.basename(stamp))


if __name__ == "__main__":
    main()
