#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def module(pin):
    match = re.match(r"((?:row|tile)\[\d+\]\.)?(u_\w+)", pin.split("/")[0])
    if not match:
        return "top level"
    return re.sub(r"\[\d+\]", "[*]", match.group(1) or "") + match.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="hold_cells.tsv of scripts/hold_trace.tcl")
    args = parser.parse_args()

    by_port = collections.Counter()
    by_module = collections.Counter()
    per_bit = collections.defaultdict(int)
    total = 0
    with open(args.cells) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                print("hold summary: line %d of %s has %d fields, 8 expected" % (number, args.cells, len(fields)),
                      file=sys.stderr)
                return 1
            total += 1
            ports = [port for port in fields[3].split(",") if port]
            ends = [end for end in fields[7].split(",") if end]
            if ports:
                by_port[",".join(sorted({bus(port) for port in ports}))] += 1
                for port in ports:
                    per_bit[port] += 1
            else:
                by_module[",".join(sorted({module(end) for end in ends})) or "none"] += 1
    if total == 0:
        print("hold summary: %s lists no hold cell" % args.cells, file=sys.stderr)
        return 1

    print("hold cells %d, %d on port paths, %d between registers"
          % (total, sum(by_port.values()), sum(by_module.values())))
    for name, count in by_port.most_common():
        print("port %-40s %6d" % (name, count))
    bits = collections.defaultdict(list)
    for port, count in per_bit.items():
        bits[bus(port)].append(count)
    for name in sorted(bits):
        counts = bits[name]
        print("bits %-14s %4d bits, %.2f cells a bit (%d to %d)"
              % (name, len(counts), sum(counts) / len(counts), min(counts), max(counts)))
    for name, count in by_module.most_common():
        print("module %-38s %6d" % (name, count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
