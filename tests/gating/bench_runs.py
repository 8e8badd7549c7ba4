#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

SRAM_LINE = re.compile(
    r"^gating: sram (\S+): (\d+) edges, (\d+) with ce_in high, (\d+) clock rises, "
    r"(\d+) stray, (\d+) missed, (\d+) unknown$")
TILE_LINE = re.compile(
    r"^gating: tile (\S+): (\d+) edges at ([\d.]+) ns, gated_clk rose at (\d+) \(([\d.]+)%\), "
    r"(\d+) idle edges, (\d+) rises while idle, (\d+) unmatched res_taken, (\d+) unknown$")
SHOWN = 12                      # violation lines echoed from one run


def file_list(args, design):
    root = os.getcwd()
    sources = []
    for path in design["files"] + design["bench"]["files"]:
        if args.rtl_copy and path.startswith("rtl/"):
            path = os.path.join(args.rtl_copy, os.path.relpath(path, "rtl"))
        sources.append(path)

    # The monitors come first, so that their timescale also holds for the
    # bench and RTL, which set none. The cell models set their own.
    lines = ["-f %s" % os.path.abspath(args.options)]
    lines += [os.path.abspath(path) for path in args.monitor]
    lines += [os.path.join(root, path) for path in sources]
    lines += [os.path.abspath(path) for path in args.cells]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in shlex.split(plusargs))


def judge(log_text, status, args):
    srams = []
    tiles = []
    for line in log_text.splitlines():
        match = SRAM_LINE.match(line)
        if match:
            srams.append(match)
        match = TILE_LINE.match(line)
        if match:
            tiles.append(match)

    faults = []
    if status is None:
        faults.append("timed out after %d s" % args.timeout)
    elif status != 0:
        faults.append("exit %d" % status)
    if "BENCH PASS" not in log_text or "BENCH FAIL" in log_text:
        faults.append("bench did not pass")
    if len(srams) != args.srams:
        faults.append("%d SRAM monitors, expected %d" % (len(srams), args.srams))
    if len(tiles) != args.tiles:
        faults.append("%d tile monitors, expected %d" % (len(tiles), args.tiles))

    stray = sum(int(match.group(5)) for match in srams)
    missed = sum(int(match.group(6)) for match in srams)
    idle_rises = sum(int(match.group(7)) for match in tiles)
    unmatched = sum(int(match.group(8)) for match in tiles)
    if stray:
        faults.append("%d SRAM clock rises without ce_in" % stray)
    if missed:
        faults.append("%d ce_in edges without an SRAM clock rise" % missed)
    if idle_rises:
        faults.append("%d tile clock rises while idle" % idle_rises)
    if unmatched:
        faults.append("%d res_taken with no TU posted" % unmatched)

    ce_edges = sum(int(match.group(3)) for match in srams)
    edges = sum(int(match.group(2)) for match in srams)
    tile_edges = sum(int(match.group(2)) for match in tiles)
    tile_rises = sum(int(match.group(4)) for match in tiles)
    idle_edges = sum(int(match.group(6)) for match in tiles)
    parts = []
    if srams:
        parts.append("SRAM clocks at %d of %d edges (%.1f%%)" % (ce_edges, edges, 100.0 * ce_edges / max(edges, 1)))
    if tiles:
        parts.append("tile clocks at %d of %d edges (%.1f%%), %d idle edges checked"
                     % (tile_rises, tile_edges, 100.0 * tile_rises / max(tile_edges, 1), idle_edges))
    return faults, "; ".join(parts), srams + tiles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--monitor", action="append", required=True)
    parser.add_argument("--cells", action="append", default=[])
    parser.add_argument("--options", required=True, help="simulator options file")
    parser.add_argument("--rtl-copy", help="folder that stands in for rtl/")
    parser.add_argument("--simulate", required=True, help="simulator command for OUT/files.f and the bench's top")
    parser.add_argument("--run", action="append", default=[], help="run name, as 'test=workload'; default: every run")
    parser.add_argument("--srams", type=int, required=True)
    parser.add_argument("--tiles", type=int, required=True)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    os.makedirs(args.out, exist_ok=True)
    file_list(args, design)

    period = design["clocks"][0]["period_ns"]
    runs = [(run_name(plusargs), plusargs) for plusargs in design["bench"]["plusargs"]]
    if args.run:
        unknown = sorted(set(args.run) - {name for name, _ in runs})
        if unknown:
            print("gating: %s has no run %s" % (args.design, ", ".join(unknown)), file=sys.stderr)
            return 1
        runs = [(name, plusargs) for name, plusargs in runs if name in args.run]

    bench = design["bench"]["top"]
    failed = 0
    for name, plusargs in runs:
        log = os.path.join(args.out, re.sub(r"[^\w=,.-]", "_", name) + ".log")
        command = shlex.split(args.simulate) + shlex.split(plusargs) + ["+period_ns=%g" % period]
        with open(log + ".cmd", "w") as handle:
            handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, text=True, errors="replace")
            text, status = result.stdout, result.returncode
        except subprocess.TimeoutExpired as expired:
            text, status = (expired.stdout or b"").decode(errors="replace"), None
        with open(log, "w") as handle:
            handle.write(text)

        faults, counts, lines = judge(text, status, args)
        if "workload" in name or faults:
            for match in lines:
                print(match.group(0))
        events = [line for line in text.splitlines()
                  if line.startswith("gating: ") and not (SRAM_LINE.match(line) or TILE_LINE.match(line))]
        for line in events[:SHOWN]:
            print(line)
        if len(events) > SHOWN:
            print("gating: %d more in %s" % (len(events) - SHOWN, log))
        verdict = "FAIL (%s)" % ", ".join(faults) if faults else "pass"
        print("gating: %s %s: %s; %s" % (bench, name, counts or "no monitor output", verdict))
        failed += bool(faults)

    print("gating: %s: %d of %d runs failed" % (bench, failed, len(runs)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
