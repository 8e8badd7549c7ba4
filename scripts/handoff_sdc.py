#!/usr/bin/env python3
import argparse
import os
import re
import sys

HELPER_SOURCE = re.compile(r"^\s*source\s+\S*sdc\.tcl\s*$")
REFERENCE_SET = re.compile(r"^\s*set\s+(\w+)\s+\[\s*at_mean_arrival\s+(\S+)\s*\]\s*$")
EXPANDED = re.compile(r"\{\*\}\$(\w+)")
DELAY_COMMAND = re.compile(r"^\s*(set_input_delay|set_output_delay)\s")
BOUND = re.compile(r"(\s-(max|min)\s+)(-?\d+(?:\.\d*)?)(?=\s|$)")


def read_references(path):
    references = {}
    calls = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 7 and words[0] == "reference":
                name, clock, pin = words[1:4]
                edge, early, late = (float(word) for word in words[4:7])
                references[name] = {"clock": clock, "pin": pin,
                                    "early": early - edge, "late": late - edge}
            elif len(words) >= 5 and words[0] == "output_call":
                calls[int(words[1])] = {"clock": words[2], "side": words[3],
                                        "count": int(words[4]), "flags": words[5:], "ports": []}
            elif len(words) == 4 and words[0] == "output":
                credit = None if words[3] == "none" else float(words[3])
                calls[int(words[1])]["ports"].append((words[2], credit))
    return references, calls


def logical_lines(text):
    pending = ""
    for line in text.split("\n"):
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield pending + line
        pending = ""
    if pending:
        yield pending


def picoseconds(value):
    text = "%.3f" % value
    return "0.000" if text == "-0.000" else text


# An input delay with a reference pin counts from that pin's clock arrival,
# late for -max and early for -min, which a number can stand for exactly.
def rewrite_input(line, reference, where, errors):
    bounds = BOUND.findall(line)
    if len(bounds) != 1:
        errors.append("%s: give exactly one of -max and -min with a number" % where)
        return [line]
    arrival = reference["late"] if bounds[0][1] == "max" else reference["early"]
    line = EXPANDED.sub("-clock %s" % reference["clock"], line, count=1)
    return [BOUND.sub(lambda match: match.group(1) + picoseconds(float(match.group(3)) + arrival),
                      line, count=1)]


# An output delay with a reference pin ends on that pin's clock path, early
# for -max and late for -min, less the tree that it shares with the launching
# register. That credit differs from port to port, so each port gets its own
# line, with the credit of its worst path. A port without a timed path takes
# the arrival alone.
def rewrite_output(line, reference, call, where, errors):
    bounds = BOUND.findall(line)
    if len(bounds) != 1:
        errors.append("%s: give exactly one of -max and -min with a number" % where)
        return [line]
    side, delay = bounds[0][1], float(bounds[0][2])
    if call is None or call["clock"] != reference["clock"] or call["side"] != side:
        errors.append("%s: no output credits were measured for this line" % where)
        return [line]
    if not call["ports"] or len(call["ports"]) != call["count"]:
        errors.append("%s: %d ports measured of %d" % (where, len(call["ports"]), call["count"]))
        return [line]
    arrival = reference["early"] if side == "max" else reference["late"]
    flags = "".join(" " + flag for flag in call["flags"])
    lines = ["# %s, a port each" % line.strip()]
    for port, credit in call["ports"]:
        value = delay - (arrival if credit is None else credit)
        lines.append("set_output_delay -clock %s -%s %s [get_ports {%s}]%s" % (
            reference["clock"], side, picoseconds(value), port, flags))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the project's constraint file of one mode")
    parser.add_argument("--references", required=True, help="reference arrivals of one corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--layout", required=True, help="the database the arrivals come from")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    references, calls = read_references(args.references)
    with open(args.sdc) as handle:
        text = handle.read()
    corner = args.corner.upper()
    lines = ["# Stand-alone constraints written by scripts/handoff_sdc.py from %s with the clock "
             "arrivals of %s at %s. Do not edit." % (args.sdc, args.layout, corner)]
    errors = []
    helper_seen = False
    output_calls = 0
    for line_number, line in enumerate(logical_lines(text), 1):
        where = "%s line %d" % (args.sdc, line_number)
        if HELPER_SOURCE.match(line):
            helper_seen = True
            lines.append("# Every port delay below counts from this layout's clock arrivals, so the "
                         "clocks are propagated.")
            lines.append("set_propagated_clock [all_clocks]")
            continue
        match = REFERENCE_SET.match(line)
        if match:
            name, clock = match.groups()
            reference = references.get(name)
            if reference is None or reference["clock"] != clock:
                errors.append("%s: no reference arrival of %s for $%s" % (where, clock, name))
                continue
            lines.append("# %s reaches %s, the register nearest its mean arrival at %s, %s ps early "
                         "and %s ps late." % (clock, reference["pin"], corner,
                                              picoseconds(reference["early"]),
                                              picoseconds(reference["late"])))
            continue
        used = EXPANDED.findall(line)
        if used:
            name = used[0]
            if len(used) > 1 or name not in references or not DELAY_COMMAND.match(line):
                errors.append("%s: $%s is used outside a single port delay" % (where, name))
                continue
            if DELAY_COMMAND.match(line).group(1) == "set_input_delay":
                lines.extend(rewrite_input(line, references[name], where, errors))
            else:
                output_calls += 1
                if output_calls == 1:
                    lines.append("# The timer credits each output path with the clock tree that its "
                                 "register shares with the reference register, so every output port "
                                 "has its own figure.")
                lines.extend(rewrite_output(line, references[name], calls.get(output_calls),
                                            where, errors))
            continue
        for name in references:
            if re.search(r"\$%s\b" % name, line):
                errors.append("%s: $%s is used outside a port delay" % (where, name))
        if "at_mean_arrival" in line or "mean_clock_arrival" in line:
            errors.append("%s: a clock arrival is asked for outside 'set NAME [at_mean_arrival CLOCK]'"
                          % where)
        lines.append(line)
    if output_calls != len(calls):
        errors.append("%s: %d output delays with a reference in the file, %d measured"
                      % (args.sdc, output_calls, len(calls)))
    if references and not helper_seen:
        errors.append("%s: references were measured, but the file sources no helper" % args.sdc)

    while lines and lines[-1] == "":
        lines.pop()
    for line in lines:
        if re.search(r"(^|[\s\[{\"])/\w", line):
            errors.append("%s: the stand-alone file would name a path of this machine: %s"
                          % (args.sdc, line.strip()))
    if errors:
        for error in errors:
            print("MISS  %s" % error, file=sys.stderr)
        if os.path.exists(args.output):
            os.remove(args.output)
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("stand-alone constraints written to %s" % args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
