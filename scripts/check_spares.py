#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

SPARE = re.compile(r"^spare_(\d{2})_(\w+)$")
REGISTER = re.compile(r"^(SDFH|DFF|ICG|DLL)")
IGNORED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLACED = ("PLACED", "FIXED")
SHOWN = 10
FARTHEST = 20

# Role of each spare, by the function of its master
ROLES = {
    "flop0": "SDFH", "flop1": "SDFH",
    "nand0": "NAND2", "nand1": "NAND2",
    "nor0": "NOR2", "nor1": "NOR2",
    "inv0": "INV", "inv1": "INV",
    "aoi": "AOI21", "oai": "OAI21", "xor": "XOR2",
    "buf0": "BUF", "buf1": "BUF",
    "icg": "ICG",
    "tiehi": "TIEHI", "tielo": "TIELO",
}
TIE_ROLES = ("tiehi", "tielo")
MIXES = {
    "tile": [role for role in ROLES if role != "icg"],
    "top": list(ROLES),
}


class Findings:
    def __init__(self):
        self.rules = []
        self.misses = []

    def rule(self, text, misses, summary=False):
        self.rules.append((text, list(misses), summary))
        self.misses.extend(misses)

    def show(self):
        for text, misses, summary in self.rules:
            if not misses:
                print("ok    %s" % text)
                continue
            for miss in misses[:SHOWN]:
                print("MISS  %s" % miss)
            if summary or len(misses) > 1:
                print("MISS  %s: %d in all%s" % (text, len(misses),
                                                 ", the rest in the report" if len(misses) > SHOWN else ""))


# LIBRARY

def read_cells(platform):
    cells = {}
    paths = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    for path in paths:
        master = pin = None
        supply = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    cells[master] = {"size": (0.0, 0.0), "pins": {}}
                elif master and words[0] == "SIZE" and pin is None:
                    cells[master]["size"] = (float(words[1]), float(words[3]))
                elif master and words[0] == "PIN":
                    pin, supply = words[1], False
                elif pin and words[0] == "DIRECTION":
                    cells[master]["pins"][pin] = words[1]
                elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    supply = True
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        if supply:
                            cells[master]["pins"].pop(pin, None)
                        pin = None
                    elif words[1] == master:
                        master = None
    return cells


# LAYOUT

def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if match is None:
        raise ValueError("no %s section" % name)
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units is None:
        raise ValueError("%s has no units" % path)
    scale = float(units.group(1))

    components = {}
    for item in section(text, "COMPONENTS").split(";"):
        words = item.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        entry = {"master": words[2], "status": "UNPLACED" if "UNPLACED" in words else "no status"}
        if place:
            entry.update(status=place.group(1), x=int(place.group(2)) / scale,
                         y=int(place.group(3)) / scale, orient=place.group(4))
        components[name] = entry

    rows = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0",
                                                text, re.M)]

    nets = {}
    pin_nets = {}
    for item in section(text, "NETS").split(";"):
        words = item.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        head = re.split(r"\s\+\s", item, maxsplit=1)[0]
        connections = [(owner.replace("\\", ""), pin.replace("\\", ""))
                       for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name] = connections
        for owner, pin in connections:
            if owner != "PIN":
                pin_nets[(owner, pin)] = name
    return components, nets, pin_nets, rows


def row_finder(rows):
    heights = sorted({y for _, y, _ in rows})
    steps = [second - first for first, second in zip(heights, heights[1:]) if second > first]
    if not steps:
        raise ValueError("fewer than two rows in the layout")
    height, bottom = min(steps), heights[0]
    spans = {}
    for x, y, width in rows:
        spans.setdefault(round((y - bottom) / height), []).append((x, x + width))

    def on_row(point):
        key = math.floor((point[1] - bottom) / height)
        return any(left <= point[0] < right for left, right in spans.get(key, []))
    return on_row


def area_of(master, cells):
    width, height = cells.get(master, {"size": (0.0, 0.0)})["size"]
    return width * height


def center(component, cells):
    width, height = cells.get(component["master"], {"size": (0.0, 0.0)})["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def nearest(point, clusters):
    distance, index = min((manhattan(point, where), index) for index, where in clusters.items())
    return index, distance


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def read_used(path):
    names = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            names.extend(words)
    return names


def parse_point(text):
    match = re.match(r"^(\w+)=(-?[\d.]+),(-?[\d.]+)$", text)
    if match is None:
        raise argparse.ArgumentTypeError("%s is not NAME=X,Y" % text)
    return match.group(1), (float(match.group(2)), float(match.group(3)))


# CHECKS

def check(args, findings, report):
    cells = read_cells(args.platform)
    if not cells:
        raise ValueError("no cell LEF under %s" % args.platform)
    components, nets, pin_nets, rows = read_def(args.def_file)

    # Spares and their clusters
    spares = {}
    misnamed = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if match is None or match.group(2) not in ROLES:
            misnamed.append("%s is not named spare_CC_ROLE with a known role" % name)
            continue
        spares[name] = dict(component, cluster=match.group(1), role=match.group(2))
    findings.rule("every spare named spare_CC_ROLE", misnamed)
    findings.rule("the layout holds spare cells (%d)" % len(spares),
                  [] if spares else ["no spare cell in %s" % args.def_file])

    used = set()
    if args.used:
        names = read_used(args.used)
        findings.rule("every used spare of %s is in the layout (%d)" % (args.used, len(names)),
                      ["%s in %s is not a spare of the layout" % (name, args.used)
                       for name in names if name not in spares])
        used = set(names) & set(spares)

    unknown = sorted({spare["master"] for spare in spares.values() if spare["master"] not in cells})
    findings.rule("every spare master has a cell LEF",
                  ["%s has no cell LEF under %s" % (master, args.platform) for master in unknown])

    clusters = {}
    for name, spare in spares.items():
        clusters.setdefault(spare["cluster"], []).append(name)

    # Mix
    wrong = []
    missing = []
    expected = MIXES[args.level]
    for index, names in sorted(clusters.items()):
        roles = set()
        for name in names:
            spare = spares[name]
            if spare["master"].startswith(ROLES[spare["role"]]):
                roles.add(spare["role"])
            else:
                wrong.append("%s is %s, not a %s cell" % (name, spare["master"], ROLES[spare["role"]]))
        lacking = [role for role in expected if role not in roles]
        if lacking:
            missing.append("cluster %s lacks %s" % (index, " ".join(lacking)))
    findings.rule("every spare's master fits its role", wrong)
    findings.rule("every cluster holds the %s mix (%d roles)" % (args.level, len(expected)), missing)

    # Placement
    findings.rule("every spare placed",
                  ["%s is not placed (%s)" % (name, spares[name]["status"])
                   for name in sorted(spares) if spares[name]["status"] not in PLACED])

    # Ties and open outputs
    def tie_of(net):
        for owner, pin in nets.get(net, []):
            spare = spares.get(owner)
            pins = cells.get(spare["master"], {}).get("pins", {}) if spare else {}
            if spare and spare["role"] in TIE_ROLES and pins.get(pin) == "OUTPUT":
                return owner
        return None

    floating = []
    unclocked = []
    untied = []
    driving = []
    leaking = []
    ties = {}
    for name in sorted(spares):
        spare = spares[name]
        pins = cells.get(spare["master"], {}).get("pins", {})
        spare["inputs"] = []
        spare["outputs"] = []
        for pin, direction in sorted(pins.items()):
            net = pin_nets.get((name, pin))
            if direction == "INPUT" and spare["role"].startswith("flop") and pin == "CLK":
                # A spare flop's clock pin hangs on a leaf of the tree, among
                # the clock pins of the level's own registers, or on a leaf of
                # its own that the tree builder made for a cluster where the
                # registers nearby sit behind clock gates.
                leaf = net and (any(other_pin == "CLK" and owner not in spares and owner in components
                                    and REGISTER.match(components[owner]["master"])
                                    for owner, other_pin in nets.get(net, []))
                                or any(owner.startswith("clkbuf_leaf_") and other_pin == "Y"
                                       for owner, other_pin in nets.get(net, [])))
                spare["inputs"].append((pin, net or "-", "clock leaf" if leaf else "-"))
                if name in used:
                    continue
                if net is None:
                    floating.append("%s input %s is on no net" % (name, pin))
                elif not leaf:
                    unclocked.append("%s clock pin is on %s, which clocks no register of the level" % (name, net))
            elif direction == "INPUT":
                tie = tie_of(net) if net else None
                spare["inputs"].append((pin, net or "-", tie or "-"))
                if name in used:
                    continue
                if net is None:
                    floating.append("%s input %s is on no net" % (name, pin))
                elif tie is None:
                    untied.append("%s input %s is on %s, which no spare tie cell drives" % (name, pin, net))
            else:
                spare["outputs"].append((pin, net or "-"))
                if name in used or net is None:
                    continue
                others = [connection for connection in nets[net] if connection != (name, pin)]
                if spare["role"] in TIE_ROLES:
                    ties[name] = (net, len(others))
                    leaking.extend("%s ties %s, whose pin %s/%s is not a spare's"
                                   % (name, net, owner, other_pin)
                                   for owner, other_pin in others if owner not in spares)
                else:
                    driving.append("%s output %s drives %s (%d other pin%s)"
                                   % (name, pin, net, len(others), "" if len(others) == 1 else "s"))
    findings.rule("every spare input on a net", floating)
    findings.rule("every spare input but a flop's clock tied by a spare tie cell", untied)
    findings.rule("every spare flop clocked from a leaf of the tree", unclocked)
    findings.rule("every spare output open", driving)
    findings.rule("every spare tie net reaches spares alone (%d nets)" % len(ties), leaking)

    # Distances
    centers = {}
    for index, names in clusters.items():
        points = [center(spares[name], cells) for name in names if spares[name]["status"] in PLACED]
        if points:
            centers[index] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    # Global placement leaves some cells over the macros, where no row is,
    # and legalization moves them. With --skip-off-rows such registers are
    # counted and left out.
    on_row = row_finder(rows) if args.skip_off_rows else None
    registers = []
    off_rows = 0
    for name, component in components.items():
        if name in spares or not REGISTER.match(component["master"]) or component["status"] not in PLACED:
            continue
        where = center(component, cells)
        if on_row and not on_row(where):
            off_rows += 1
        elif centers:
            registers.append((name,) + nearest(where, centers))
    registers.sort(key=lambda item: -item[2])
    limit = args.max_distance
    limit_text = "" if limit is None else ", limit %.1f um" % limit
    skipped_text = "" if on_row is None else ", %d off the rows left out" % off_rows
    # Without a spare the run has failed already, and distances mean nothing.
    if spares and not centers:
        findings.rule("register distance to the nearest cluster", ["no placed cluster to measure from"])
    elif centers and not registers:
        findings.rule("register distance to the nearest cluster", ["no placed register in %s" % args.def_file])
    elif centers:
        distances = [distance for _, _, distance in registers]
        far = [item for item in registers if limit is not None and item[2] > limit]
        findings.rule("register distance to the nearest cluster: max %.1f um, 95th percentile %.1f um "
                      "(%d registers%s%s)" % (distances[0], percentile(distances, 0.95), len(registers),
                                              skipped_text, limit_text),
                      ["%s is %.1f um from cluster %s%s" % (name, distance, index, limit_text)
                       for name, index, distance in far], summary=True)
    reached = []
    for point_name, where in args.point if centers else []:
        index, distance = nearest(where, centers)
        reached.append((point_name, where, index, distance))
        text = "point %s (%.3f, %.3f) is %.1f um from cluster %s%s" % (
            point_name, where[0], where[1], distance, index, limit_text)
        findings.rule(text, [text] if limit is not None and distance > limit else [])

    # Summary
    cell_area = sum(area_of(component["master"], cells) for component in components.values()
                    if not IGNORED.match(component["master"]))
    by_master = {}
    for spare in spares.values():
        count, area = by_master.get(spare["master"], (0, 0.0))
        by_master[spare["master"]] = (count + 1, area + area_of(spare["master"], cells))
    spare_area = sum(area for _, area in by_master.values())
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    print("spares: %d clusters, %d cells (%d used), %.3f um2, %.2f%% of the %.1f um2 of cells"
          % (len(clusters), len(spares), len(used), spare_area, share, cell_area))
    for master, (count, area) in sorted(by_master.items()):
        print("      %-22s %4d  %8.3f um2" % (master, count, area))

    # REPORT
    lines = ["Spare cells of %s (level %s)" % (args.def_file, args.level), ""]
    lines.append("%d clusters, %d cells (%d used), %.3f um2, %.2f%% of the %.1f um2 of cells"
                 % (len(clusters), len(spares), len(used), spare_area, share, cell_area))
    lines += ["", "CLUSTERS", "cluster  cells  area_um2   center_x   center_y"]
    for index, names in sorted(clusters.items()):
        area = sum(area_of(spares[name]["master"], cells) for name in names)
        x, y = centers.get(index, (float("nan"), float("nan")))
        lines.append("%-7s  %5d  %8.3f  %9.3f  %9.3f" % (index, len(names), area, x, y))
    lines += ["", "CELLS", "name master x y orient status state, then each input: pin net tie cell"]
    for name in sorted(spares, key=lambda item: (spares[item]["cluster"], item)):
        spare = spares[name]
        place = ("%.3f %.3f %s" % (spare["x"], spare["y"], spare["orient"])) if "x" in spare else "- - -"
        lines.append("%s %s %s %s %s" % (name, spare["master"], place, spare["status"].replace(" ", "_"),
                                          "used" if name in used else "spare"))
        for pin, net, tie in spare["inputs"]:
            lines.append("    in  %-4s %-24s %s" % (pin, net, tie))
        for pin, net in spare["outputs"]:
            if name in ties:
                lines.append("    out %-4s %-24s %d loads" % (pin, net, ties[name][1]))
            else:
                lines.append("    out %-4s %s" % (pin, net))
    lines += ["", "FARTHEST REGISTERS", "distance_um cluster name"]
    for name, index, distance in registers[:FARTHEST]:
        lines.append("%8.3f  %s  %s" % (distance, index, name))
    if reached:
        lines += ["", "POINTS", "distance_um cluster name x y"]
        for point_name, where, index, distance in reached:
            lines.append("%8.3f  %s  %s %.3f %.3f" % (distance, index, point_name, where[0], where[1]))
    lines += ["", "FINDINGS"]
    for text, misses, _ in findings.rules:
        lines.append("%s  %s" % ("MISS" if misses else "ok  ", text))
        lines.extend("      %s" % miss for miss in misses)
    report.extend(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True, choices=sorted(MIXES))
    parser.add_argument("--report", required=True)
    parser.add_argument("--platform",
                        default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--used", metavar="NAMES_FILE",
                        help="spares put to use by a later fix, one name a line")
    parser.add_argument("--max-distance", type=float, metavar="UM")
    parser.add_argument("--point", type=parse_point, action="append", default=[], metavar="NAME=X,Y")
    parser.add_argument("--skip-off-rows", action="store_true",
                        help="leave out registers that stand on no row, as after global placement")
    args = parser.parse_args()
    if args.point and args.level != "top":
        parser.error("--point is for the top level")

    findings = Findings()
    report = []
    try:
        check(args, findings, report)
    except (OSError, ValueError, KeyError, IndexError) as error:
        findings.rule("reading the inputs", ["could not read the inputs: %s" % error])
    findings.show()
    with open(args.report, "w") as handle:
        handle.write("\n".join(report or ["FINDINGS"] + ["MISS  %s" % miss for miss in findings.misses]) + "\n")
    print("spares: %d checks, %d failed, report in %s" % (
        len(findings.rules), sum(1 for _, misses, _ in findings.rules if misses), args.report))
    return 1 if findings.misses else 0


if __name__ == "__main__":
    sys.exit(main())
