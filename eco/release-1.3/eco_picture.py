#!/usr/bin/env python3
import argparse
import re
import sys

from spare_picture import SWAPPED, read_def, read_sizes

OUTPUTS = {"Y", "QN"}
COLOURS = {"core": "#d04040", "register": "#2f7d32", "scan": "#999999"}


# The nets that a change file makes or joins, each as the instances on it,
# drawn as straight lines from the driver to each load over the layout's
# macros: a map of where the change runs, not of its wires.
def read_changes(path):
    nets = {}
    for line in open(path):
        words = re.sub(r"#.*$", "", line).split()
        if len(words) == 3 and words[0] == "connect":
            instance, pin = words[1].rsplit("/", 1)
            nets.setdefault(words[2], []).append((instance, pin))
    return nets


def kind_of(net, pins):
    if any(pin == "SI" for _, pin in pins):
        return "scan"
    if re.search(r"mask|request|write|id_", net):
        return "register"
    return "core"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, outline, components = read_def(args.def_file)
    places = {name: (x, y) for name, master, x, y, orient in components}
    width, height = die[2] - die[0], die[3] - die[1]
    scale = 1000.0 / max(width, height)

    def point(x, y):
        return (x - die[0]) * scale, (die[3] - y) * scale

    shapes = []
    for name, master, x, y, orient in components:
        size = sizes.get(master)
        if size and size[0] * size[1] > 100:
            w, h = (size[1], size[0]) if orient in SWAPPED else size
            left, top = point(x, y + h)
            colour = "#e4e4e4" if master == "cre_tile" else "#cfe8c2"
            shapes.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s" stroke="#aaa"/>'
                          % (left, top, w * scale, h * scale, colour))
    shapes.sort(key=lambda shape: "#cfe8c2" in shape)

    nets = read_changes(args.changes)
    drawn = 0
    for net, pins in sorted(nets.items()):
        drivers = [instance for instance, pin in pins if pin in OUTPUTS]
        loads = [instance for instance, pin in pins if pin not in OUTPUTS]
        if not drivers:
            continue
        missing = [instance for instance in drivers + loads if instance not in places]
        if missing:
            print("eco picture: %s is not in %s" % (missing[0], args.def_file), file=sys.stderr)
            return 1
        colour = COLOURS[kind_of(net, pins)]
        start = point(*places[drivers[0]])
        for load in loads:
            end = point(*places[load])
            shapes.append('<line x1="%.1f" y1="%.1f" x2="%.1f" y2="%.1f" stroke="%s" stroke-width="1.5"/>'
                          % (start + end + (colour,)))
            drawn += 1
    for instance in sorted({instance for pins in nets.values() for instance, _ in pins}):
        if instance in places:
            px, py = point(*places[instance])
            fill = "#d04040" if instance.startswith("spare_") else "#3a6ea5"
            shapes.append('<circle cx="%.1f" cy="%.1f" r="3" fill="%s"/>' % (px, py, fill))

    with open(args.output, "w") as handle:
        handle.write('<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">\n'
                     % (width * scale, height * scale))
        handle.write('<!-- made by scripts/eco_picture.py from %s and %s: tiles and SRAMs, spare cells that '
                     'the change uses (red), standing cells that it touches (blue), and each of its '
                     'connections as a straight line: core clock (red), register clock (green), scan '
                     '(grey) -->\n' % (args.def_file, args.changes))
        handle.write('<rect width="100%" height="100%" fill="white" stroke="black"/>\n')
        handle.write("\n".join(shapes) + "\n</svg>\n")
    print("eco picture: %d connections, written to %s" % (drawn, args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
