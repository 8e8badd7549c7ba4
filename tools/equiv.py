#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_ports(text, ports):
    for port in ports:
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        kept = ", ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
                      r"wire\1 %s;" % port, text, count=1)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--stages", default="")
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--const", nargs="*", default=[])
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--ignore-cells", nargs="*", default=[])
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # The checker refuses inputs in its own folder and paths through links.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # REFERENCE
    command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(work, "findings.txt"), "--threads", str(args.threads)]
    for lib in args.libs:
        command += ["--lib", lib]
    for module in args.blackbox:
        command += ["--blackbox", module]
    for port in args.remove_port:
        command += ["--remove-port", port]
    sources = []
    for source in args.sources:
        if source.endswith(".f"):
            with open(source) as handle:
                sources += [line.strip() for line in handle
                            if line.strip() and not line.startswith(("#", "//"))]
        else:
            sources.append(source)
    with open(os.path.join(work, "ref.log"), "w") as log:
        status = subprocess.call(command + sources, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        print("equivalence: the reference could not be written, see %s/ref.log" % work)
        return 5

    # NETLIST COPY
    with open(args.netlist) as handle:
        netlist = strip_ports(handle.read(), args.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)
    hints = []
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    # JOB
    boxes = "in/ref.v.boxes"
    constants = ", ".join("%s: %s" % tuple(item.split("=")) for item in args.const)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', '%s']" % boxes,
        "  - ['in/net.v', '%s']" % boxes,
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % ", ".join("'%s'" % lib for lib in args.libs),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [%s]" % ", ".join(args.clock),
        "budget_wall_s: %d" % args.wall,
        "threads: %d" % args.threads,
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {%s}" % constants)
    if args.ignore_cells:
        lines.append("ignored_cells: [%s]" % ", ".join("'%s'" % cell for cell in args.ignore_cells))
    if hints:
        lines.append("hints: [%s]" % ", ".join("'%s'" % hint for hint in hints))
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # RUN
    try:
        status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work,
                                 timeout=args.wall + 120)
    except subprocess.TimeoutExpired:
        print("equivalence: no answer within %d s" % (args.wall + 120))
        return 2
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer",
               3: "netlist refused", 4: "job refused", 5: "checker could not run"}
    print("equivalence: %s (exit %d)" % (verdict.get(status, "unknown"), status))
    return status


if __name__ == "__main__":
    sys.exit(main())
