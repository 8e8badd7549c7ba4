#!/usr/bin/env python3
import hashlib
import os
import sys


def main():
    stamp, paths = sys.argv[1], sys.argv[2:]
    lines = []
    for path in paths:
        if not os.path.isfile(path):
            print("stamp: missing input %s" % path, file=sys.stderr)
            return 1
        with open(path, "rb") as handle:
            lines.append("%s  %s" % (hashlib.sha256(handle.read()).hexdigest(), path))
    text = "\n".join(lines) + "\n"
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == text:
                return 0
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
