#!/usr/bin/env python3
"""Copy the tile abstract for the top flow, with its L outline on the OVERLAP layer."""

import argparse
import re
import sys


def read_geometry(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+([-\d.]+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


def obstruction_rects(text):
    """(layer, x0, y0, x1, y1) of every OBS rectangle of the tile."""
    rects = []
    body = re.search(r"\n\s*OBS\b(.*?)\n\s*END\b", text, re.S)
    if not body:
        return rects
    layer = None
    for line in body.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer,) + tuple(float(word) for word in words[1:5]))
    return rects


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("geometry")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.lef) as handle:
        text = handle.read()
    geometry = read_geometry(args.geometry)
    width, height = geometry["tile_width"], geometry["tile_height"]
    notch_width, notch_height = geometry["notch_width"], geometry["notch_height"]

    # The top routes its write bus and the read wires in the notch, so no
    # metal or via obstruction of the tile may reach into it.
    errors = 0
    for layer, x0, y0, x1, y1 in obstruction_rects(text):
        routing = re.match(r"[MV]\d+$", layer or "")
        if routing and x0 < notch_width - 1e-3 and y0 < notch_height - 1e-3:
            print("tile abstract: %s obstruction (%.3f %.3f %.3f %.3f) covers the notch"
                  % (layer, x0, y0, x1, y1), file=sys.stderr)
            errors += 1
    if errors:
        return 1

    if re.search(r"LAYER\s+OVERLAP\b", text):
        outline = ""
    else:
        outline = ("    LAYER OVERLAP ;\n"
                   "      RECT %.3f 0 %.3f %.3f ;\n"
                   "      RECT 0 %.3f %.3f %.3f ;\n"
                   % (notch_width, width, height, notch_height, notch_width, height))
    if outline and re.search(r"\n(\s*)OBS\b", text):
        text = re.sub(r"(\n\s*OBS\b[^\n]*\n)", lambda match: match.group(1) + outline, text, count=1)
    elif outline:
        text = re.sub(r"(\n\s*END cre_tile\b)", "\n  OBS\n" + outline + "  END" + r"\1", text, count=1)

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
