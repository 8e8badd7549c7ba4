#!/usr/bin/env python3
import argparse
import re
import sys

SUMMARY_KEYS = ["setup_wns", "setup_tns", "setup_endpoints", "hold_wns", "hold_tns", "hold_endpoints"]
MESSAGE = re.compile(r"\b(warning|error)\b", re.IGNORECASE)


def read_figures(path):
    figures = {"ports": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "port" and len(words) == 4:
                figures["ports"][words[1]] = words[2:4]
            elif len(words) == 2:
                figures[words[0]] = words[1]
    return figures


# The messages that reading the constraint file gave, between the markers
# that the timing session prints around it.
def reading_messages(path):
    messages = []
    inside = ended = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("constraints begin "):
                inside = True
                continue
            if line.startswith("constraints end"):
                inside, ended = False, True
                continue
            if inside and MESSAGE.search(line):
                messages.append(line.strip())
    if not ended:
        messages.append("the constraint file was not read to its end")
    return messages


def differ(first, second, tolerance):
    if first == "none" or second == "none":
        return first != second
    return abs(float(first) - float(second)) > tolerance


def compare(label, project, standalone, log, tolerance):
    misses = []
    for key in SUMMARY_KEYS:
        if key not in project or key not in standalone:
            misses.append("%s %s is missing" % (label, key))
            continue
        limit = 0 if key.endswith("endpoints") else tolerance
        if differ(project[key], standalone[key], limit):
            misses.append("%s %s %s with the project's constraints, %s stand-alone" % (
                label, key, project[key], standalone[key]))
    ports = sorted(set(project["ports"]) | set(standalone["ports"]))
    worst = 0.0
    for port in ports:
        if port not in project["ports"] or port not in standalone["ports"]:
            misses.append("%s port %s is timed on one side only" % (label, port))
            continue
        for side, first, second in zip(("setup", "hold"), project["ports"][port],
                                       standalone["ports"][port]):
            if differ(first, second, tolerance):
                misses.append("%s port %s %s slack %s with the project's constraints, %s stand-alone"
                              % (label, port, side, first, second))
            if "none" not in (first, second):
                worst = max(worst, abs(float(first) - float(second)))
    for message in reading_messages(log):
        misses.append("%s reading the stand-alone file: %s" % (label, message))
    return misses, worst, len(ports)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", nargs=4, action="append", required=True,
                        metavar=("LABEL", "PROJECT", "STANDALONE", "LOG"),
                        help="figures with the project's constraints and with the stand-alone file, "
                        "and the log of the stand-alone session")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = ["%-22s %10s %10s %10s %10s %9s %9s %6s %9s  %s" % (
        "case", "setup", "alone", "hold", "alone", "endpoints", "alone", "ports", "port_diff", "result")]
    all_misses = []
    for label, project_path, standalone_path, log in args.case:
        try:
            project = read_figures(project_path)
            standalone = read_figures(standalone_path)
            misses, worst, ports = compare(label, project, standalone, log, args.tolerance)
        except OSError as error:
            all_misses.append("%s cannot be compared: %s" % (label, error))
            rows.append("%-22s %s" % (label, "MISS  not run"))
            continue
        all_misses.extend(misses)
        rows.append("%-22s %10s %10s %10s %10s %9s %9s %6d %9.3f  %s" % (
            label, project.get("setup_wns"), standalone.get("setup_wns"), project.get("hold_wns"),
            standalone.get("hold_wns"), project.get("setup_endpoints"),
            standalone.get("setup_endpoints"), ports, worst, "MISS" if misses else "same"))

    rows.append("")
    rows.append("Slacks in ps, the worst of each mode and corner and of every port, set up and hold; "
                "the tolerance is %.1f ps. Endpoints count those with a finite setup slack."
                % args.tolerance)
    with open(args.out, "w") as handle:
        handle.write("\n".join(rows + ["MISS  " + miss for miss in all_misses]) + "\n")
    print("\n".join(rows))
    for miss in all_misses:
        print("MISS  " + miss)
    return 1 if all_misses else 0


if __name__ == "__main__":
    sys.exit(main())
