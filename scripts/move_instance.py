#!/usr/bin/env python3
import re
import sys


def main():
    path, name, dx, dy = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"(^    - %s \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))"
                         % re.escape(name), re.S | re.M)
    match = pattern.search(text)
    if not match:
        print("move_instance: no instance %s in %s" % (name, path))
        return 1
    x = int(match.group(2)) + round(dx * scale)
    y = int(match.group(3)) + round(dy * scale)
    text = text[:match.start(2)] + "%d %d" % (x, y) + text[match.end(3):]
    with open(path, "w") as handle:
        handle.write(text)
    print("move_instance: %s moved to (%d, %d)" % (name, x, y))
    return 0


if __name__ == "__main__":
    sys.exit(main())
