#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
NOTCH_LAYERS = SIGNAL_LAYERS
UTILIZATION_LIMIT = 58.0
CHAIN_LIMIT = 700
CHANNEL_LIMIT = 12.0
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
SRAM_MASTER = "fakeram7_64x256"
REPEATERS = ("BUF", "HB", "INV", "CKINV")
FILL_CELLS = ("FILLER", "DECAP")
SPARE = re.compile(r"^spare_\d{2}_")
TILE_MASTER = "cre_tile"

# DEF orientations that turn the SRAM's west pin edge to the east
SRAM_ORIENTS = {"FN", "S"}


class Findings:
    def __init__(self):
        self.passed = 0
        self.misses = []

    def check(self, passed, text):
        print("%s  %s" % ("ok  " if passed else "MISS", text))
        if passed:
            self.passed += 1
        else:
            self.misses.append(text)


# SETTINGS

def read_geometry(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+([-0-9.]+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
            match = re.match(r"\s*set\s+(\w+)\s+([A-Za-z_]\w*)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_make_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


# DEF

def def_sections(text):
    sections = {}
    for name in ["COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"]:
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        sections[name] = match.group(1) if match else ""
    return sections


def def_items(section):
    return [item.strip() for item in section.split(";") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = design["units"]
    points = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    design["die"] = [(float(x) / scale, float(y) / scale)
                     for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
    design["rows"] = [(float(x) / scale, float(y) / scale, int(count))
                      for x, y, count in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1", text, re.M)]
    sections = def_sections(text)

    design["components"] = []
    for item in def_items(sections["COMPONENTS"]):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        entry = {"name": words[1], "master": words[2], "placed": place is not None}
        if place:
            entry["x"] = float(place.group(2)) / scale
            entry["y"] = float(place.group(3)) / scale
            entry["orient"] = place.group(4)
        design["components"].append(entry)

    design["pins"] = {}
    for item in def_items(sections["PINS"]):
        name = item.split()[1]
        if "+ SPECIAL" in item:
            continue
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        if not (layer and place):
            design["pins"][name] = None
            continue
        x, y = float(place.group(2)), float(place.group(3))
        corners = [int(layer.group(index)) for index in range(2, 6)]
        if place.group(4) not in ("N", "FN", "S", "FS"):
            corners = [corners[1], corners[0], corners[3], corners[2]]
        design["pins"][name] = {
            "layer": layer.group(1),
            "box": ((x + corners[0]) / scale, (y + corners[1]) / scale,
                    (x + corners[2]) / scale, (y + corners[3]) / scale)}

    design["blockages"] = []
    for item in def_items(sections["BLOCKAGES"]):
        layer = re.search(r"LAYER (\w+)", item)
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            design["blockages"].append((layer.group(1) if layer else "placement",
                                        tuple(float(value) / scale for value in box)))

    design["nets"] = {}
    design["wire_layers"] = set()
    design["wires"] = []
    for item in def_items(sections["NETS"]):
        name = item.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        for layer, points in re.findall(r"(?:ROUTED|NEW) (\w+)((?: \( [-\d*]+ [-\d*]+(?: -?\d+)? \))+)", item):
            design["wire_layers"].add(layer)
            xs, ys = [], []
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
                xs.append(xs[-1] if x == "*" else float(x))
                ys.append(ys[-1] if y == "*" else float(y))
            design["wires"].append((layer, (min(xs) / scale, min(ys) / scale,
                                            max(xs) / scale, max(ys) / scale)))

    design["special_shapes"] = []
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
            sections["SPECIALNETS"]):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        half = float(width) / 2
        xs = sorted([float(x0), float(x1)])
        ys = sorted([float(y0), float(y1)])
        if xs[0] == xs[1]:
            box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
        else:
            box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
        design["special_shapes"].append((layer, tuple(value / scale for value in box)))
    return design


def overlap(first, second, margin=0.0):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin and
            first[1] < second[3] - margin and second[1] < first[3] - margin)


def placed_box(component, sizes_xy):
    width, height = sizes_xy.get(component["master"], (0.0, 0.0))
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def read_lef_boxes(paths):
    boxes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    boxes[master] = (float(words[1]), float(words[3]))
    return boxes


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    return sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) +
                  glob.glob(os.path.join(platform, "%s.lef" % SRAM_MASTER)))


# TILE CHECKS

def trace_chains(design, findings):
    masters = {component["name"]: component["master"] for component in design["components"]}
    loads = {}
    outputs = {}
    pin_nets = {}
    scan_inputs = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                pin_nets[pin] = net
            elif pin in ("SI", "A") and masters.get(owner, "").startswith(("SDF",) + REPEATERS):
                loads.setdefault(net, []).append(owner)
                if pin == "SI":
                    scan_inputs[owner] = net
            elif pin in ("QN", "Y") and masters.get(owner, "").startswith(("SDF",) + REPEATERS):
                outputs[owner] = net

    # Buffers and inverters from port buffering and repair are passed through.
    def reach(net):
        found = []
        todo = [net]
        while todo:
            current = todo.pop()
            if current is None or current in found:
                continue
            found.append(current)
            for owner in loads.get(current, []):
                if masters[owner].startswith(REPEATERS):
                    todo.append(outputs.get(owner))
        return found

    def next_flop(net):
        flops = [owner for current in reach(net) for owner in loads.get(current, [])
                 if masters[owner].startswith("SDF") and scan_inputs.get(owner) == current]
        return (flops[0] if len(flops) == 1 else None), net

    def reaches(net, end):
        return end in reach(net)

    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    spares = {name for name in scan_flops if SPARE.match(name)}
    seen = set()
    chain = 0
    while "scan_in[%d]" % chain in pin_nets:
        end = pin_nets.get("scan_out[%d]" % chain)
        flop, net = next_flop(pin_nets["scan_in[%d]" % chain])
        length = 0
        while flop and flop not in seen:
            seen.add(flop)
            length += 1
            net = outputs.get(flop)
            if reaches(net, end):
                break
            flop, net = next_flop(net)
        findings.check(0 < length <= CHAIN_LIMIT and reaches(net, end),
                       "chain %d: %d flops from scan_in[%d] to scan_out[%d] (limit %d)"
                       % (chain, length, chain, chain, CHAIN_LIMIT))
        chain += 1
    findings.check(chain > 0, "%d scan chains found" % chain)
    # Spare flops have their inputs tied and stay off the chains.
    off = scan_flops - spares - seen
    spares_on = sorted(seen & spares)
    findings.check(not off and not spares_on,
                   "every scan flop is on a chain (%d of %d) and no spare flop is (%d left out%s%s)"
                   % (len(seen - spares), len(scan_flops - spares), len(spares - seen),
                      "" if not off else ", first flop off %s" % sorted(off)[0],
                      "" if not spares_on else ", %s on one" % spares_on[0]))


def trace_from_port(design, port, outputs, masters):
    reached = set()
    others = []
    depth = 0
    level = [net for net, connections in design["nets"].items() if ("PIN", port) in connections]
    while level:
        depth += 1
        next_level = []
        for net in level:
            for owner, pin in design["nets"][net]:
                if owner == "PIN":
                    continue
                if masters.get(owner, "").startswith(REPEATERS) and pin == "A":
                    next_level.append(outputs.get(owner))
                elif pin == "SE" and SPARE.match(owner):
                    others.append(owner)
                elif pin == "SE":
                    reached.add(owner)
                elif pin != "Y":
                    others.append((owner, pin))
        level = [net for net in next_level if net]
    return reached, others, depth


def trace_scan_enable(design, findings):
    masters = {component["name"]: component["master"] for component in design["components"]}
    outputs = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if pin == "Y" and masters.get(owner, "").startswith(REPEATERS):
                outputs[owner] = net
    enable_pins = {owner for connections in design["nets"].values()
                   for owner, pin in connections if pin == "SE" and not SPARE.match(owner)}
    reached, others, depth = trace_from_port(design, "scan_en", outputs, masters)
    # test_mode selects clocks and holds the read ports, and no SE pin may
    # take it: a gate on test_mode stands open in capture, so scan never sees
    # its enable.
    on_test_mode, _, _ = trace_from_port(design, "test_mode", outputs, masters)
    findings.check(reached == enable_pins and not others and not on_test_mode,
                   "scan_en reaches all %d SE pins through repeaters alone (%d of them, %d levels%s%s)"
                   % (len(enable_pins), len(reached), depth,
                      "" if not others else ", also %d other pins" % len(others),
                      "" if not on_test_mode else ", test_mode on the SE pin of %s" % sorted(on_test_mode)[0]))


def check_tile(args, findings):
    geometry = read_geometry(args.geometry)
    settings = read_make_settings(args.config)
    design = read_def(args.def_file)
    notch = (0.0, 0.0, geometry["notch_width"], geometry["notch_height"])
    tolerance = 0.5 / design["units"]

    # Outline and utilization
    outline = [(geometry["notch_width"], 0.0), (geometry["tile_width"], 0.0),
               (geometry["tile_width"], geometry["tile_height"]), (0.0, geometry["tile_height"]),
               (0.0, geometry["notch_height"]), (geometry["notch_width"], geometry["notch_height"])]
    findings.check(sorted(design["die"]) == sorted(outline),
                   "die is the L of the geometry file (%d corners)" % len(design["die"]))
    boxes = read_lef_boxes(args.lef or default_lefs())
    cell_area = sum(boxes[c["master"]][0] * boxes[c["master"]][1]
                    for c in design["components"]
                    if c["master"] in boxes and not c["master"].startswith(FILL_CELLS))
    missing = {c["master"] for c in design["components"] if c["master"] not in boxes}
    findings.check(not missing, "every master has a LEF size%s" %
                   ("" if not missing else " (missing %s)" % ", ".join(sorted(missing))))
    core_area = sum(count * SITE_WIDTH * ROW_HEIGHT for _, _, count in design["rows"])
    utilization = 100.0 * cell_area / core_area
    findings.check(utilization <= UTILIZATION_LIMIT,
                   "utilization of the L's rows %.1f%% (%.0f of %.0f um2, limit %.0f%%)"
                   % (utilization, cell_area, core_area, UTILIZATION_LIMIT))

    # Notch
    def in_notch_area(component):
        return overlap(placed_box(component, boxes), notch, tolerance)
    in_notch = [c["name"] for c in design["components"] if c["placed"] and in_notch_area(c)]
    findings.check(not in_notch, "no cell in the notch%s" %
                   ("" if not in_notch else " (%d, first %s)" % (len(in_notch), in_notch[0])))
    rows_in_notch = [row for row in design["rows"]
                     if row[0] < notch[2] - tolerance and row[1] < notch[3] - tolerance]
    findings.check(not rows_in_notch, "no row in the notch")
    gap = geometry["notch_keepout_gap"]
    covered = {layer for layer, box in design["blockages"]
               if box[0] <= notch[0] + tolerance and box[1] <= notch[1] + tolerance
               and box[2] >= notch[2] - gap - tolerance and box[3] >= notch[3] - gap - tolerance}
    # The flow drops the routing obstructions after detailed routing, so a
    # routed layout is judged by its wires instead.
    if design["wires"]:
        wires = [layer for layer, box in design["wires"] if overlap(box, notch, tolerance)]
        findings.check(not wires, "no signal wire in the notch%s" %
                       ("" if not wires else " (%d segments)" % len(wires)))
    else:
        findings.check(all(layer in covered for layer in NOTCH_LAYERS),
                       "routing keep-out over the notch on %s" % " ".join(NOTCH_LAYERS))
    metal = [layer for layer, box in design["special_shapes"] if overlap(box, notch, tolerance)]
    findings.check(not metal, "no supply metal in the notch%s" %
                   ("" if not metal else " (%d shapes)" % len(metal)))

    # Pins
    offset = geometry["rd_pin_offset"]
    pitch = geometry["rd_pin_pitch"]
    wall_misses = []
    spine_misses = []
    for name, pin in sorted(design["pins"].items()):
        match = re.match(r"rd_data_([ab])\[(\d+)\]$", name)
        if pin is None:
            (wall_misses if match else spine_misses).append(name)
            continue
        x0, y0, x1, y1 = pin["box"]
        if match:
            expected = geometry["sram_%s_y" % match.group(1)] + offset + pitch * int(match.group(2))
            if (pin["layer"] != "M4" or abs(x0 - geometry["notch_width"]) > tolerance
                    or abs((y0 + y1) / 2 - expected) > tolerance):
                wall_misses.append(name)
        elif (abs(y0) > tolerance or x0 < geometry["notch_width"] - tolerance
              or x1 > geometry["tile_width"] + tolerance):
            spine_misses.append(name)
    findings.check(not wall_misses, "rd_data pins on the notch wall at their SRAM pin heights%s" %
                   ("" if not wall_misses else " (%d off, first %s)" % (len(wall_misses), wall_misses[0])))
    findings.check(not spine_misses, "other pins on the spine edge of the east arm%s" %
                   ("" if not spine_misses else " (%d off, first %s)" % (len(spine_misses), spine_misses[0])))

    # Routing layers
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin}
    findings.check(pin_layers <= set(SIGNAL_LAYERS),
                   "signal pins on %s" % " ".join(sorted(pin_layers)))
    findings.check(design["wire_layers"] <= set(SIGNAL_LAYERS),
                   "signal wires on %s" % (" ".join(sorted(design["wire_layers"])) or "no layer yet"))
    top_layer = settings.get("MAX_ROUTING_LAYER", "")
    findings.check(top_layer in SIGNAL_LAYERS, "flow routes up to %s" % top_layer)

    # Scan chains
    trace_chains(design, findings)
    trace_scan_enable(design, findings)


# TOP CHECKS

def check_top(args, findings):
    design = read_def(args.def_file)
    boxes = read_lef_boxes(args.lef or default_lefs())
    tiles = [c for c in design["components"] if c["master"] == TILE_MASTER]
    srams = [c for c in design["components"] if c["master"] == SRAM_MASTER]
    findings.check(len(tiles) > 0 and len(srams) == 2 * len(tiles),
                   "%d tiles and %d SRAMs" % (len(tiles), len(srams)))
    geometry = read_geometry(args.geometry)

    for sram in srams:
        findings.check(sram["orient"] in SRAM_ORIENTS,
                       "%s orientation %s, pins to face the notch wall (FN or S)"
                       % (sram["name"], sram["orient"]))
        box = placed_box(sram, boxes)
        gaps = []
        for tile in tiles:
            tile_box = placed_box(tile, boxes)
            if tile_box[1] <= box[1] and box[3] <= tile_box[3] and tile_box[0] <= box[0] < tile_box[2]:
                gaps.append(tile_box[0] + geometry["notch_width"] - box[2])
        channel = min(gaps) if gaps else None
        findings.check(channel is not None and 0 <= channel <= CHANNEL_LIMIT,
                       "%s channel to its notch wall %s um" %
                       (sram["name"], "none" if channel is None else "%.3f" % channel))

    tile_boxes = sorted(placed_box(tile, boxes) for tile in tiles)
    for index, first in enumerate(tile_boxes):
        same_row = [second for second in tile_boxes[index + 1:]
                    if second[1] < first[3] and first[1] < second[3]]
        if same_row:
            gap = min(second[0] for second in same_row) - first[2]
            findings.check(0 <= gap <= CHANNEL_LIMIT,
                           "channel east of the tile at (%.2f, %.2f) is %.2f um" % (first[0], first[1], gap))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--config")
    parser.add_argument("--lef", nargs="*")
    args = parser.parse_args()
    if args.level == "top" and args.lef:
        args.lef = args.lef + default_lefs()

    findings = Findings()
    try:
        if args.level == "tile":
            check_tile(args, findings)
        else:
            check_top(args, findings)
    except (OSError, KeyError, AttributeError, ValueError) as error:
        findings.check(False, "could not read the inputs: %s" % error)
    print("floorplan: %d passed, %d failed" % (findings.passed, len(findings.misses)))
    return 1 if findings.misses else 0


if __name__ == "__main__":
    sys.exit(main())
