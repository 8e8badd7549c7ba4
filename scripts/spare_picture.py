#!/usr/bin/env python3
import argparse
import re
import sys

REGISTER = re.compile(r"^(SDFH|DFF|ICG|DLL)")
SPARE = re.compile(r"^spare_(\d{2})_")
SWAPPED = ("E", "W", "FE", "FW")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    line = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    outline = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    die = [min(xs), min(ys), max(xs), max(ys)]
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    components = []
    for item in text[start:end].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
    return die, outline, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF files that give the macros' sizes")
    parser.add_argument("--reach", type=float, required=True, help="Manhattan distance drawn round each cluster, um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, outline, components = read_def(args.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    scale = 1000.0 / max(width, height)

    def point(x, y):
        return (x - die[0]) * scale, (die[3] - y) * scale

    blocks = []
    shapes = []
    clusters = {}
    registers = 0
    for name, master, x, y, orient in components:
        size = sizes.get(master)
        spare = SPARE.match(name)
        if spare:
            clusters.setdefault(spare.group(1), []).append((x, y))
        elif size and size[0] * size[1] > 100:
            w, h = (size[1], size[0]) if orient in SWAPPED else size
            left, top = point(x, y + h)
            colour = "#d8d8d8" if master == "cre_tile" else "#b7e1a1"
            blocks.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s" stroke="#888"/>'
                          % (left, top, w * scale, h * scale, colour))
        elif REGISTER.match(master):
            registers += 1
            px, py = point(x, y)
            shapes.append('<circle cx="%.1f" cy="%.1f" r="0.8" fill="#3a6ea5"/>' % (px, py))
    # A die of more than two corners (the tile's L) is drawn as its outline.
    if len(outline) > 2:
        corners = [point(x, y) for x, y in outline]
        for first, second in zip(corners, corners[1:] + corners[:1]):
            blocks.append('<line x1="%.1f" y1="%.1f" x2="%.1f" y2="%.1f" stroke="#888"/>' % (first + second))
    if not clusters:
        print("spare picture: no spare cell in %s" % args.def_file)
        return 1

    for index, places in sorted(clusters.items()):
        cx = sum(x for x, _ in places) / len(places)
        cy = sum(y for _, y in places) / len(places)
        corners = [point(cx + dx, cy + dy) for dx, dy in
                   ((args.reach, 0), (0, args.reach), (-args.reach, 0), (0, -args.reach))]
        for first, second in zip(corners, corners[1:] + corners[:1]):
            shapes.append('<line x1="%.1f" y1="%.1f" x2="%.1f" y2="%.1f" stroke="#d04040"/>'
                          % (first + second))
        px, py = point(cx, cy)
        shapes.append('<rect x="%.1f" y="%.1f" width="6" height="6" fill="#d04040"/>' % (px - 3, py - 3))

    with open(args.output, "w") as handle:
        handle.write('<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">\n'
                     % (width * scale, height * scale))
        handle.write('<!-- made by scripts/spare_picture.py from %s: macros, registers (blue), spare '
                     'cluster centres (red) and the %.0f um each reaches -->\n' % (args.def_file, args.reach))
        handle.write('<rect width="100%" height="100%" fill="white" stroke="black"/>\n')
        # Tiles first, so that the SRAM pairs in their notches show.
        blocks.sort(key=lambda shape: "#b7e1a1" in shape)
        handle.write("\n".join(blocks + shapes) + "\n</svg>\n")
    print("spare picture: %d clusters, %d registers, written to %s" % (len(clusters), registers, args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
