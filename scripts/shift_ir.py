#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
import tomllib

SUPPLY_VOLTS = 0.7
SOURCE_UM = 1.6                    # one M9 strap width square at each bump point

# Stagger groups of the tiles, as cre_top wires the scan clocks
GROUP_TILES = {0: (0, 6), 1: (1, 7), 2: (2, 4), 3: (3, 5)}
TILE_INSTANCE = r"tile\[\d\]\.u_tile"

TOP_SHARE = 1.9                    # percent of the supply
SRAM = "fakeram7_64x256"
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def run_report(folder, check="power"):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise SystemExit("MISS  %s: no sign-off report" % path)
    with open(path) as handle:
        report = json.load(handle)
    status = report["checks"].get(check, {}).get("status")
    if status != "pass":
        raise SystemExit("MISS  %s: the %s check did not pass (%s)" % (path, check, status))
    return report


def figure(folder, name):
    return run_report(folder)["figures"][name]


# CONFIGURATION
def write_config(args):
    lines = ["# Written by scripts/shift_ir.py for one shift-mode power run.",
             'include = "%s"' % args.base,
             'name = "%s"' % (args.name or os.path.splitext(os.path.basename(args.base))[0]),
             "",
             "[power]"]
    if args.tile_power:
        lines.append("macro_mw.cre_tile = %.6g" % figure(args.tile_power, "power_mw"))
    if args.window:
        lines.append("from_ns = %s" % args.window[0])
        lines.append("to_ns = %s" % args.window[1])
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


def write_sources(args):
    with open(args.toml, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    os.makedirs(args.out_dir, exist_ok=True)
    for net, points in sources.items():
        volts = SUPPLY_VOLTS if net == "VDD" else 0.0
        with open(os.path.join(args.out_dir, net + ".vsrc"), "w") as handle:
            for _, x, y in points:
                handle.write("%.3f, %.3f, %.1f, %.2f\n" % (x, y, SOURCE_UM, volts))
    return 0


# LOADS
def instances(folder):
    """Watts of each instance of a power run: internal and switching, and leakage."""
    rows = {}
    with open(os.path.join(folder, "power", "instances.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["instance"]] = (row["cell"], float(row["internal_w"]) + float(row["switching_w"]),
                                     float(row["leakage_w"]))
    return rows


def tile_group(name):
    for group, tiles in GROUP_TILES.items():
        if any(name.startswith("tile[%d]." % tile) for tile in tiles):
            return group
    raise SystemExit("MISS  %s is in no stagger group" % name)


def scenario_loads(args):
    tile_mean = figure(args.tile_mean, "power_mw") / 1e3
    tile_edge = figure(args.tile_edge, "power_mw") / 1e3
    tile_leakage = figure(args.tile_mean, "leakage_power_mw") / 1e3

    # The layout can be rebuilt between runs, and the runs must not be mixed.
    runs = [args.mean, *args.windows]
    names = {folder: set(instances(folder)) for folder in runs}
    if any(names[folder] != names[runs[0]] for folder in runs):
        raise SystemExit("MISS  %s do not hold the same instances: the layout changed between them" % ", ".join(runs))
    watts = {}

    if args.scenario == "measured":
        for name, (cell, dynamic, leakage) in instances(args.mean).items():
            watts[name] = dynamic + leakage
            if cell == "cre_tile":
                watts[name] += tile_mean
        run_mw = figure(args.mean, "power_mw")
        if abs(sum(watts.values()) * 1e3 - run_mw) > 1e-3 * run_mw:
            raise SystemExit("MISS  the loads add up to %.3f mW, not the run's %.3f mW" % (sum(watts.values()) * 1e3, run_mw))

    elif args.scenario.startswith("group"):
        group = int(args.scenario[len("group"):])
        for name, (cell, dynamic, leakage) in instances(args.windows[group]).items():
            watts[name] = dynamic + leakage
            if cell == "cre_tile":
                watts[name] += tile_edge if tile_group(name) == group else tile_leakage

    # In phase, every group's edge energy falls in the one window, and leakage
    # is counted once.
    elif args.scenario == "inphase":
        for folder in args.windows:
            for name, (cell, dynamic, leakage) in instances(folder).items():
                watts[name] = watts.get(name, leakage) + dynamic
                if cell == "cre_tile" and folder == args.windows[0]:
                    watts[name] += tile_edge
    else:
        raise SystemExit("MISS  unknown scenario %s" % args.scenario)

    with open(args.out, "w") as handle:
        for name, power in sorted(watts.items()):
            if power > 0:
                handle.write("%s\t%.6g\n" % (name, power * args.scale))

    # Totals by kind of instance
    cells = {name: cell for name, (cell, _, _) in instances(args.mean).items()}
    parts = {"tiles": "cre_tile", "SRAMs": SRAM}
    totals = {part: sum(power for name, power in watts.items() if cells[name] == cell) for part, cell in parts.items()}
    totals["own cells"] = sum(watts.values()) - sum(totals.values())
    print("%-10s %8.3f mW: %s" % (args.scenario, sum(watts.values()) * args.scale * 1e3,
                                  ", ".join("%s %.3f" % (part, power * args.scale * 1e3) for part, power in totals.items())))
    return 0


# SRAM CLOCKS
def gated(args):
    """Every SRAM clock pin stands still in the run's activity. Prints what the SRAMs draw."""
    srams = {name: (dynamic, leakage) for name, (cell, dynamic, leakage) in instances(args.run).items() if cell == SRAM}
    if not srams:
        raise SystemExit("MISS  %s: no %s in the power report" % (args.run, SRAM))
    path = os.path.join(args.run, "activity", "activity.tcl")
    if not os.path.isfile(path):
        raise SystemExit("MISS  %s: no activity" % path)
    # The table of pin activities is followed by the Tcl that applies it.
    toggles = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("foreach "):
                break
            match = ACTIVITY.fullmatch(line.strip())
            if not match:
                raise SystemExit("MISS  %s line %d is not an activity: %s" % (path, number, line.strip()[:80]))
            pin = match[1].replace("\\", "")
            if pin.endswith(".clk") and pin[:-len(".clk")] in srams:
                toggles[pin[:-len(".clk")]] = float(match[2])

    misses = 0
    for name in sorted(srams):
        if name not in toggles:
            print("MISS  %s.clk has no activity in %s" % (name, path))
        elif toggles[name] > 0:
            print("MISS  %s.clk toggles %g times a second in %s" % (name, toggles[name], path))
        misses += toggles.get(name, 1) > 0

    dynamic = [power for power, _ in srams.values()]
    leakage = sum(power for _, power in srams.values())
    print("%-22s %d of %d SRAM clocks stopped; SRAMs %.3f mW: leakage %.3f, pin power %.4f (at most %.4f a SRAM)"
          % (os.path.basename(args.run), len(srams) - misses, len(srams), (sum(dynamic) + leakage) * 1e3,
             leakage * 1e3, sum(dynamic) * 1e3, max(dynamic) * 1e3))
    return 1 if misses else 0


# DROP
def worst_drop(folder, net, within=None):
    """Largest drop at any instance pin of the net, or of the instances named within, in mV, with its place."""
    worst = (-1.0, "", "", "")
    path = os.path.join(folder, net + ".voltage.csv")
    if not os.path.isfile(path):
        raise SystemExit("MISS  %s: no solve of %s" % (folder, net))
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if within and not re.fullmatch(within, row["Instance"].replace("\\", "")):
                continue
            volts = float(row["Voltage"])
            millivolts = 1e3 * (SUPPLY_VOLTS - volts if net == "VDD" else volts)
            if millivolts > worst[0]:
                worst = (millivolts, row["Instance"].replace("\\", ""), row["X location"], row["Y location"])
    if worst[0] < 0:
        raise SystemExit("MISS  %s has no %s voltages" % (folder, net))
    return worst


def loads_mw(path):
    with open(path) as handle:
        return sum(float(line.split("\t")[1]) for line in handle) * 1e3


def judge(args):
    misses = 0
    for folder in args.solves:
        total = loads_mw(os.path.join(folder, "loads.tsv"))
        for net in ("VDD", "VSS"):
            millivolts, name, x, y = worst_drop(folder, net)
            percent = 100 * millivolts / 1e3 / SUPPLY_VOLTS
            verdict = "ok   " if percent <= args.share else "MISS "
            misses += percent > args.share
            print("%s %-10s %s %7.2f mW %6.3f%% (%.2f mV, at most %.1f%%) at %s (%s, %s)"
                  % (verdict, os.path.basename(folder), net, total, percent, millivolts, args.share, name, x, y))
            millivolts, name, _, _ = worst_drop(folder, net, TILE_INSTANCE)
            print("%-16s %s %10s %6.3f%% (%.2f mV) at the tiles, at %s"
                  % ("", net, "", 100 * millivolts / 1e3 / SUPPLY_VOLTS, millivolts, name))
    return 1 if misses else 0


def measured(args):
    for folder in args.runs:
        report = run_report(folder, "ir" if args.drop else "power")
        window = report["figures"]["workload_ns"]
        print("%-22s %8.3f mW over %g ns" % (os.path.basename(folder), report["figures"]["power_mw"], window))
        for item in report["checks"].get("ir", {}).get("items", []):
            print("%-22s %s %s" % ("", item["name"].split("/")[-1], item["text"]))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    config = commands.add_parser("config", help="a configuration for one shift power run")
    config.add_argument("base")
    config.add_argument("--out", required=True)
    config.add_argument("--name", help="the run's name, by default the base file's")
    config.add_argument("--tile-power", metavar="RUN", help="count each tile at this tile run's power")
    config.add_argument("--window", nargs=2, metavar=("FROM_NS", "TO_NS"))
    config.set_defaults(handler=write_config)

    sources = commands.add_parser("sources", help="bump points as voltage sources")
    sources.add_argument("toml")
    sources.add_argument("--out-dir", required=True)
    sources.set_defaults(handler=write_sources)

    loads = commands.add_parser("loads", help="instance powers of one scenario")
    loads.add_argument("scenario", help="measured, group0 to group3, or inphase")
    loads.add_argument("--mean", required=True, help="the top's shift run")
    loads.add_argument("--windows", nargs=4, required=True, metavar="RUN", help="the top's runs on each group's edge")
    loads.add_argument("--tile-mean", required=True)
    loads.add_argument("--tile-edge", required=True)
    loads.add_argument("--scale", type=float, default=1.0)
    loads.add_argument("--out", required=True)
    loads.set_defaults(handler=scenario_loads)

    clocks = commands.add_parser("gated", help="the SRAM clocks stand still in a run's activity")
    clocks.add_argument("run")
    clocks.set_defaults(handler=gated)

    drop = commands.add_parser("judge", help="worst drop of each solve against a share")
    drop.add_argument("solves", nargs="+")
    drop.add_argument("--share", type=float, default=TOP_SHARE)
    drop.set_defaults(handler=judge)

    runs = commands.add_parser("measured", help="power and drop of sign-off runs")
    runs.add_argument("runs", nargs="+")
    runs.add_argument("--drop", action="store_true", help="the runs hold the drop check too")
    runs.set_defaults(handler=measured)

    args = parser.parse_args()
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
