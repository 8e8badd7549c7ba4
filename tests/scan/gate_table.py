#!/usr/bin/env python3
import argparse
import os
import re
import sys

from netlist_setup import PlanError, read_plan

UNLOAD_LINE = re.compile(r"chain (\d+) scan_out\[(\d+)\] ([01]*)$")


class UnloadError(Exception):
    pass


def read_unload(path):
    if not os.path.exists(path):
        raise UnloadError("%s is missing" % path)
    load = None
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("load "):
                load = line[5:]
                continue
            match = UNLOAD_LINE.match(line)
            if not match:
                raise UnloadError("%s:%d: cannot read '%s'" % (path, number, line[:60]))
            chains[int(match.group(1))] = (int(match.group(2)), match.group(3))
    if load is None or not chains:
        raise UnloadError("%s has no load or no chain" % path)
    return load, chains


def compare(good_path, fault_path):
    good_load, good = read_unload(good_path)
    fault_load, fault = read_unload(fault_path)
    if good_load != fault_load:
        raise UnloadError("%s was loaded with another pattern than %s" % (fault_path, good_path))
    if sorted(good) != sorted(fault):
        raise UnloadError("%s and %s unload different chains" % (fault_path, good_path))
    differing = []
    bits = 0
    for chain in sorted(good):
        port, good_bits = good[chain]
        fault_bits = fault[chain][1]
        if len(good_bits) != len(fault_bits):
            raise UnloadError("chain %d unloads %d bits in %s and %d in %s"
                              % (chain, len(good_bits), good_path, len(fault_bits), fault_path))
        count = sum(1 for left, right in zip(good_bits, fault_bits) if left != right)
        if count:
            differing.append(port)
            bits += count
    return differing, bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--runs", required=True, help="folder of the open, shut and gateN_stuckV runs")
    args = parser.parse_args()

    try:
        _, gates = read_plan(args.plan)
    except PlanError as error:
        print("gate capture: %s" % error, file=sys.stderr)
        return 1

    rows = []
    failures = []
    for index, gate in enumerate(gates):
        for value, pattern in ((0, "open"), (1, "shut")):
            good = os.path.join(args.runs, pattern, "unload.txt")
            fault = os.path.join(args.runs, "gate%d_stuck%d" % (index, value), "unload.txt")
            try:
                differing, bits = compare(good, fault)
            except UnloadError as error:
                failures.append(str(error))
                rows.append((gate["instance"], "ENA stuck at %d" % value, "not compared", "-"))
                continue
            if not differing:
                failures.append("%s with ENA stuck at %d unloads the same bits as the good netlist"
                                % (gate["instance"], value))
            shown = " ".join(str(port) for port in differing[:8]) + (" ..." if len(differing) > 8 else "")
            rows.append((gate["instance"], "ENA stuck at %d" % value,
                         "%d (scan_out %s)" % (len(differing), shown) if differing else "0", str(bits)))

    # TABLE
    header = ("gate", "fault", "chains that differ", "bits that differ")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    seen = len(rows) - len(failures)
    print("gate capture: %d of %d faults seen" % (seen, len(rows)))
    for failure in failures:
        print("gate capture: %s" % failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
