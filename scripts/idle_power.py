#!/usr/bin/env python3
import argparse
import csv
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
PROBES = [os.path.join(HERE, "..", "tests", "idle", name)
          for name in ("stretches.sv", "tile_probe.sv", "top_probe.sv")]

# Sign-off runs every bench and workload with this seed. The bench draws its
# traffic from it, so the window is found with the same simulator and seed.
SEED = 1
SIM_WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
                "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]

MARGIN_CYCLES = 8                  # idle cycles kept at each end of the window
SHORTEST_CYCLES = 80

# Ports that must stand still at 0 through the window in the power run
QUIET_PORTS = {
    "tile": ["tu_valid", "ctx_valid", "res_valid", "rd_en_a", "rd_en_b", "bist_en"],
    "top": ["lvl0_valid", "lvl1_valid", "ctx_valid", "rate_valid"],
}
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]


def fail(message):
    raise SystemExit("MISS  " + message)


def run_logged(command, log, cwd):
    with open(log, "w") as handle:
        handle.write("# cd %s && %s\n" % (cwd, shlex.join(command)))
        handle.flush()
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def load_json(path):
    if not os.path.isfile(path):
        fail("%s does not exist" % path)
    with open(path) as handle:
        return json.load(handle)


def load_toml(path):
    if not os.path.isfile(path):
        fail("%s does not exist" % path)
    with open(path, "rb") as handle:
        return tomllib.load(handle)


# LEVELS
class Level:
    def __init__(self, root, config):
        self.config = config
        self.path = os.path.join(root, config)
        self.settings = load_toml(self.path)
        if "design" not in self.settings:
            fail("%s names no design" % config)
        self.design_path = self.settings["design"]
        self.design = load_json(os.path.join(root, self.design_path))
        self.name = self.design["top"]


def bench_entry(design, test):
    """The bench's plusargs entry of the given test, which must be exactly one."""
    entries = [entry for entry in design["bench"]["plusargs"] if ("+" + test) in entry.split()]
    if len(entries) != 1:
        fail("%d plusargs entries of the bench %s hold +%s" % (len(entries), design["bench"]["top"], test))
    return entries[0]


# SIMULATION
def simulate(args, top, entry, folder):
    """Builds the RTL bench with the idle probes beside it and runs it. Returns the printed lines."""
    design = top.design
    bench = design["bench"]
    libraries = sorted(glob.glob(os.path.join(args.cells, "*.v")))
    if not libraries:
        fail("no cell models in %s" % args.cells)

    os.makedirs(folder, exist_ok=True)
    build = os.path.join(folder, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               *SIM_WARNINGS, "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "-o", "bench", "--Mdir", build, "-j", str(args.jobs)]
    for include in design.get("inc", []) + bench.get("inc", []):
        command.append("-I" + include)
    for library in libraries:
        command += ["-v", library]
    command += design["files"] + bench["files"] + [os.path.abspath(probe) for probe in PROBES]
    if run_logged(command, os.path.join(folder, "build.log"), args.root) != 0:
        fail("the bench did not build, see %s" % os.path.join(folder, "build.log"))

    period_ns = design["clocks"][0]["period_ns"]
    command = [os.path.join(build, "bench"), "+verilator+seed+%d" % SEED, *entry.split(),
               "+period_ns=%g" % period_ns, "+idle_level=" + design["top"]]
    log = os.path.join(folder, "run.log")
    if run_logged(command, log, args.root) != 0:
        fail("the bench run failed, see %s" % log)
    with open(log) as handle:
        lines = handle.read().splitlines()[1:]
    if "BENCH PASS" not in lines:
        fail("%s: the bench did not pass" % log)
    return lines


def idle_stretches(lines, level):
    stretches = []
    ended = False
    for line in lines:
        words = line.split()
        if words[:2] != ["IDLE", level]:
            continue
        if words[2] == "end":
            ended = int(words[3]) == len(stretches)
        else:
            stretches.append((float(words[2]), float(words[3]), int(words[4])))
    if not ended:
        fail("the idle probe of %s did not report to the end of the run" % level)
    return stretches


def check_window(stretches, window, period_ns):
    start, end = window
    if (end - start) / period_ns < SHORTEST_CYCLES:
        fail("the window %g to %g ns holds %.1f core cycles, fewer than %d"
             % (start, end, (end - start) / period_ns, SHORTEST_CYCLES))
    margin = MARGIN_CYCLES * period_ns
    for first, last, cycles in stretches:
        if first + margin <= start and end <= last - margin:
            return first, last, cycles
    fail("the window %g to %g ns is not inside an idle stretch with %d cycles to spare at each end; stretches: %s"
         % (start, end, MARGIN_CYCLES, ", ".join("%.3f to %.3f" % (first, last) for first, last, _ in stretches)
            or "none"))


def bench_lines(lines, bench_top):
    """The bench's own printed lines, without the simulator's, sign-off's or a model's."""
    kept = []
    for line in lines:
        if not line.strip() or line.startswith(("IDLE ", "SIGNOFF ", "- ", "%", bench_top + ".")):
            continue
        kept.append(line)
    return kept


# CONFIGURATIONS
def toml_value(value):
    if isinstance(value, str):
        return json.dumps(value)
    return repr(value)


def replace_power(text, power):
    """The configuration's text with its [power] table taken out and the given one put at the end.
    Comments and blank lines before the next table stay with that table."""
    lines = text.splitlines()
    kept = []
    dropped = []
    inside = False
    found = 0
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("["):
            if inside:
                comments = []
                while dropped and (not dropped[-1].strip() or dropped[-1].strip().startswith("#")):
                    comments.insert(0, dropped.pop())
                kept += comments
                dropped = []
            inside = re.fullmatch(r"\[\s*power\s*\]", stripped.split("#")[0].strip()) is not None
            found += inside
            if inside:
                continue
        if inside:
            dropped.append(line)
        else:
            kept.append(line)
    if found != 1:
        fail("the configuration holds %d [power] tables" % found)
    kept += ["", "[power]"] + ["%s = %s" % (key, toml_value(value)) for key, value in power.items()]
    return "\n".join(kept) + "\n"


def replace_design(text, design):
    pattern = re.compile(r"^design\s*=.*$", re.MULTILINE)
    if len(pattern.findall(text)) != 1:
        fail("the configuration does not name its design on one line")
    return pattern.sub("design = %s" % json.dumps(design), text)


def write_variant(args, level, power, design=None):
    with open(level.path) as handle:
        text = replace_power(handle.read(), power)
    if design:
        text = replace_design(text, design)
    folder = os.path.join(args.out, "config")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, os.path.basename(level.config))
    with open(path, "w") as handle:
        handle.write(text)

    # The copy must differ from the configuration in [power] and the design alone.
    variant = load_toml(path)
    expected = dict(level.settings)
    expected.pop("power")
    if design:
        expected["design"] = design
    dotted = {}
    for key, value in power.items():
        table = dotted
        *parents, last = key.split(".")
        for parent in parents:
            table = table.setdefault(parent, {})
        table[last] = value
    if variant.pop("power", None) != dotted or variant != expected:
        fail("%s is not %s with the idle [power] table" % (path, level.config))

    if run_logged(["signoff", "validate", path], path + ".validate.log", args.root) != 0:
        fail("sign-off does not accept %s, see %s.validate.log" % (path, path))
    return path


def tile_design(args, tile, top, entry):
    """The tile's design, tested where it stands in the top bench: the top's other RTL, then its bench."""
    design = dict(tile.design)
    own = {os.path.basename(path) for path in tile.design["files"]}
    bench = dict(top.design["bench"])
    bench["files"] = [path for path in top.design["files"] if os.path.basename(path) not in own] + bench["files"]
    bench["plusargs"] = [entry]
    bench["instance"] = args.tile_instance
    design["bench"] = bench
    path = os.path.join(args.out, "config", os.path.basename(tile.design_path))
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return os.path.relpath(path, args.root)


# POWER RUNS
def signoff_power(args, config, out, window):
    log = out + ".log"
    started = time.time()
    code = run_logged(["signoff", "run", config, "--only", "power", "-j", str(args.jobs), "--out", out], log,
                      args.root)
    minutes = (time.time() - started) / 60
    report = os.path.join(out, "report.json")
    if code != 0 or not os.path.isfile(report):
        fail("the power run of %s failed (exit %d), see %s" % (config, code, log))
    result = load_json(report)
    check = result.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        fail("%s: the power check did not pass (%s)" % (report, check.get("status")))
    values = figures(result, FIGURES, report)
    if abs(values["workload_ns"] - (window[1] - window[0])) > 1e-3:
        fail("%s: the power run counted %g ns, not the window's %g" % (report, values["workload_ns"],
                                                                      window[1] - window[0]))
    return values, check, minutes


def figures(report, names, path):
    values = {}
    for name in names:
        if not isinstance(report.get("figures", {}).get(name), (int, float)):
            fail("%s has no figure %s" % (path, name))
        values[name] = report["figures"][name]
    return values


def check_power_run(out, lines, bench_top, entry, window, ports):
    """The power run took the course of the RTL run, and the ports stood still through the window."""
    command = os.path.join(out, "activity", "run.log.cmd")
    log = os.path.join(out, "activity", "run.log")
    activity = os.path.join(out, "activity", "activity.tcl")
    for path in (command, log, activity):
        if not os.path.isfile(path):
            fail("%s is missing" % path)

    with open(command) as handle:
        words = shlex.split(handle.read())
    for word in ["+verilator+seed+%d" % SEED, *entry.split()]:
        if word not in words:
            fail("%s does not pass %s" % (command, word))
    with open(log) as handle:
        netlist_lines = bench_lines(handle.read().splitlines(), bench_top)
    if netlist_lines != bench_lines(lines, bench_top):
        fail("the bench printed other lines in the power run (%s) than in the RTL run" % log)

    toggles = {}
    with open(activity) as handle:
        for line in handle:
            match = ACTIVITY.fullmatch(line.strip())
            if match:
                toggles[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
    for port in ports:
        if port not in toggles:
            fail("%s gives no activity of %s" % (activity, port))
        if toggles[port] != (0.0, 0.0):
            fail("%s toggles or stands high in the window %g to %g ns (%g %g)" % (port, *window, *toggles[port]))


# REPORT
def items(check):
    return {item["name"]: item.get("text", "") for item in check.get("items", [])}


def parts(out, report, tile_mw, macros):
    """The top's own cells, its SRAMs and its tiles, from the instance powers of the run."""
    path = os.path.join(out, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    sram_mw = 0.0
    tiles = 0
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"] == macros["tile"]:
                tiles += 1
            elif row["cell"] in macros["srams"]:
                sram_mw += float(row["total_w"]) * 1e3
    if tiles == 0 or sram_mw == 0:
        fail("%s holds %d tiles and %.3f mW of SRAMs" % (path, tiles, sram_mw))
    macro_mw = report["macro_power_mw"]
    if abs(macro_mw - sram_mw - tiles * tile_mw) > 1e-3 * macro_mw:
        fail("the run's macro power %.4f mW is not its SRAMs' %.4f mW and %d tiles at %.4f mW"
             % (macro_mw, sram_mw, tiles, tile_mw))
    return {"top_own_mw": report["power_mw"] - macro_mw, "sram_mw": sram_mw, "tiles": tiles,
            "tile_mw": tile_mw}


def commit(root):
    result = subprocess.run(["git", "-C", root, "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    dirty = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True)
    if result.returncode != 0:
        return "unknown"
    return result.stdout.strip() + (" with local changes" if dirty.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--tile-config", required=True)
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--test", required=True, help="the bench run, by its +test value")
    parser.add_argument("--window", nargs=2, type=float, required=True, metavar=("FROM_NS", "TO_NS"))
    parser.add_argument("--tile-instance", default="dut.tile[0].u_tile")
    parser.add_argument("--cells", required=True, help="the kit's cell models, which the RTL's clock gates need")
    parser.add_argument("--out", help="default: build/idle under the root")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--check-only", action="store_true", help="check the window and stop")
    parser.add_argument("--check-run", nargs=2, metavar=("FOLDER", "LEVEL"),
                        help="check a power run's folder against the RTL run of an earlier call")
    args = parser.parse_args()
    args.root = os.path.abspath(args.root)
    args.out = os.path.abspath(args.out or os.path.join(args.root, "build", "idle"))

    tile = Level(args.root, args.tile_config)
    top = Level(args.root, args.top_config)
    entry = bench_entry(top.design, args.test)
    bench_top = top.design["bench"]["top"]
    period_ns = top.design["clocks"][0]["period_ns"]
    window = tuple(args.window)

    if args.check_run:
        folder, level = args.check_run
        if level not in QUIET_PORTS:
            fail("no level %s: %s" % (level, " or ".join(QUIET_PORTS)))
        log = os.path.join(args.out, "sim", "run.log")
        if not os.path.isfile(log):
            fail("%s is missing" % log)
        with open(log) as handle:
            lines = handle.read().splitlines()[1:]
        check_power_run(folder, lines, bench_top, entry, window, QUIET_PORTS[level])
        print("idle: %s took the RTL run's course and stood still through the window" % folder)
        return 0

    # WINDOW
    started = time.time()
    lines = simulate(args, top, entry, os.path.join(args.out, "sim"))
    first, last, cycles = check_window(idle_stretches(lines, top.design["top"]), window, period_ns)
    print("idle: window %g to %g ns (%.1f core cycles) of %s, inside the idle stretch %.3f to %.3f ns (%d cycles)"
          % (*window, (window[1] - window[0]) / period_ns, entry, first, last, cycles))
    print("idle: RTL bench with the probes, %.1f minutes" % ((time.time() - started) / 60))
    if args.check_only:
        return 0

    power = {"workload": entry, "mode": "func", "from_ns": window[0], "to_ns": window[1]}
    results = {"root": args.root, "commit": commit(args.root), "run": entry, "from_ns": window[0],
               "to_ns": window[1], "idle_stretch_ns": [first, last]}

    # TILE
    design = tile_design(args, tile, top, entry)
    config = write_variant(args, tile, power, design)
    out = os.path.join(args.out, tile.name)
    tile_figures, tile_check, minutes = signoff_power(args, config, out, window)
    check_power_run(out, lines, bench_top, entry, window, QUIET_PORTS["tile"])
    results[tile.name] = {"config": args.tile_config, "instance": args.tile_instance, "minutes": round(minutes, 1),
                          **tile_figures, "items": items(tile_check), "notes": tile_check.get("notes", [])}
    print("idle: %s %.3f mW" % (tile.name, tile_figures["power_mw"]))

    # TOP
    macros = {"tile": tile.design["top"],
              "srams": [name for name in top.design["macros"] if name != tile.design["top"]]}
    tile_mw = round(tile_figures["power_mw"], 6)
    power["macro_mw.%s" % macros["tile"]] = tile_mw
    config = write_variant(args, top, power)
    out = os.path.join(args.out, top.name)
    top_figures, top_check, minutes = signoff_power(args, config, out, window)
    check_power_run(out, lines, bench_top, entry, window, QUIET_PORTS["top"])
    block = parts(out, top_figures, tile_mw, macros)
    results[top.name] = {"config": args.top_config, "minutes": round(minutes, 1), **top_figures, **block,
                         "items": items(top_check), "notes": top_check.get("notes", [])}
    print("idle: block %.3f mW (top own %.3f, SRAMs %.3f, tiles %d x %.3f)"
          % (top_figures["power_mw"], block["top_own_mw"], block["sram_mw"], block["tiles"], tile_mw))

    for level in (tile.name, top.name):
        print("idle: %s power run %.1f minutes, annotated %s" % (level, results[level]["minutes"],
                                                                 results[level]["items"].get("annotated", "?")))
        for note in results[level]["notes"]:
            print("idle: %s note: %s" % (level, note))
    with open(os.path.join(args.out, "idle_power.json"), "w") as handle:
        json.dump(results, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
