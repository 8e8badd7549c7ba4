#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

IGNORED = re.compile(r"(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_\d{2}_")


def cell_areas(platform):
    areas = {}
    for lef in glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")):
        master = None
        with open(lef) as handle:
            for line in handle:
                match = re.match(r"MACRO (\S+)", line)
                if match:
                    master = match.group(1)
                match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and master:
                    areas[master] = float(match.group(1)) * float(match.group(2))
    return areas


def components(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    return re.findall(r"-\s+(\S+)\s+(\S+)", text[start:end])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--slvt-limit", type=float, default=35.0)
    parser.add_argument("--hold-limit", type=float, default=8.0)
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=DEF",
                        help="count each instance of MASTER in the layout with the cells of DEF")
    args = parser.parse_args()

    areas = cell_areas(args.platform)
    if not areas:
        print("MISS  no cell LEF found under %s" % args.platform)
        return 1

    # Standard cells only: taps, fill and decaps are left out, macros have no area here.
    placed = components(args.def_file)
    cells = [(name, master) for name, master in placed
             if master in areas and not IGNORED.match(master)]

    # A hardened block counts once for each of its instances.
    for item in args.partition:
        master, _, path = item.partition("=")
        copies = sum(1 for _, placed_master in placed if placed_master == master)
        if not path or copies == 0:
            print("MISS  partition %s: no instance of %s in %s" % (item, master, args.def_file))
            return 1
        block = [(name, cell) for name, cell in components(path)
                 if cell in areas and not IGNORED.match(cell)]
        print("      %d instances of %s, %d cells each" % (copies, master, len(block)))
        cells += block * copies
    if not cells:
        print("MISS  no standard cell in %s" % args.def_file)
        return 1
    total_area = sum(areas[master] for _, master in cells)

    # Spares
    # The limits are judged on the cells in use, since the spares, all RVT and
    # none a hold buffer, would only dilute both shares.
    spares = [(name, master) for name, master in cells if SPARE.match(name)]
    spare_area = sum(areas[master] for _, master in spares)
    if spares:
        print("      spares: %d cells, %.1f um2 (%.1f%% of the cell area)"
              % (len(spares), spare_area, 100.0 * spare_area / total_area))
        for master in sorted({master for _, master in spares}):
            count = sum(1 for _, spare_master in spares if spare_master == master)
            print("        %-22s %5d  %8.3f um2" % (master, count, count * areas[master]))
    else:
        print("      spares: none")
    working = [(name, master) for name, master in cells if not SPARE.match(name)]
    if not working:
        print("MISS  no standard cell but spares in %s" % args.def_file)
        return 1

    def slvt_share(group):
        return 100.0 * sum(1 for _, master in group if master.endswith("_SL")) / len(group)

    def hold_share(group):
        hold_area = sum(areas[master] for name, master in group if name.lower().startswith("hold"))
        return 100.0 * hold_area / sum(areas[master] for _, master in group)

    failures = 0
    for label, share, with_spares, limit in (
            ("SLVT cells", slvt_share(working), slvt_share(cells), args.slvt_limit),
            ("hold buffer area", hold_share(working), hold_share(cells), args.hold_limit)):
        verdict = "ok  " if share <= limit else "MISS"
        failures += verdict == "MISS"
        print("%s  %s %.1f%% (limit %.1f%%)" % (verdict, label, share, limit))
        if spares:
            print("      %s with the spares counted %.1f%%" % (label, with_spares))
    print("cell mix: %d cells, %.1f um2, %d failed" % (len(cells), total_area, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
