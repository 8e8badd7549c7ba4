#!/usr/bin/env python3
import argparse
import re
import sys

BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]


def read_geometry(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+([-0-9.]+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw")
    parser.add_argument("output")
    parser.add_argument("--geometry", required=True)
    args = parser.parse_args()
    geometry = read_geometry(args.geometry)
    width, height = geometry["tile_width"], geometry["tile_height"]
    wall, ledge = geometry["notch_width"], geometry["notch_height"]

    # The abstract writer blocks every layer over the whole bounding box, notch
    # included. The L is written instead, on the tile's own layers, as two
    # rectangles: the east arm and the top arm. LEF has no outline other than
    # SIZE, and the ASAP7 technology LEF has no OVERLAP layer, so placers that
    # read SIZE alone still see a box.
    arms = [(wall, 0.0, width, height), (0.0, ledge, wall, height)]
    lines = ["  OBS"]
    for layer in BLOCKED_LAYERS:
        lines.append("    LAYER %s ;" % layer)
        for box in arms:
            lines.append("      RECT %.3f %.3f %.3f %.3f ;" % box)
    lines.append("  END")

    with open(args.raw) as handle:
        text = handle.read()
    text, count = re.subn(r"^  OBS\n.*?^  END\n", "\n".join(lines) + "\n", text,
                          flags=re.S | re.M)
    if count != 1:
        print("tile_abstract: expected one OBS block in %s, found %d" % (args.raw, count))
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
