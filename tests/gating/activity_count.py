#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r'^set "::so::activity\((?P<pin>.+)\)" \{(?P<toggles>\S+) (?P<duty>\S+)\}$')
SRAM_CLOCK = re.compile(r"^(?P<instance>.*\bu_ram)(?P<separator>[./])clk$")

# The file prints six significant digits, so each figure may be off by 5e-6
# of itself. Three of them meet in one comparison.
ROUNDING = 2e-5


def read_activity(path):
    activity = {}
    applier = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue

            # The figures are followed by the loops that hand them to the
            # power tool, which hold no figure of their own.
            if text.startswith("foreach {objects setter}"):
                applier = True
                continue
            if applier and (text[0] in " \t" or text == "}"):
                continue

            match = LINE.match(text)
            if not match or applier:
                raise ValueError("%s:%d: unparsed line: %s" % (path, number, text[:120]))
            pin = re.sub(r"\\(.)", r"\1", match.group("pin"))
            try:
                activity[pin] = (float(match.group("toggles")), float(match.group("duty")))
            except ValueError:
                raise ValueError("%s:%d: unparsed figures: %s" % (path, number, text[:120]))
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="activity.tcl of the power check")
    parser.add_argument("--clock", default="core_clk", help="the SRAMs' clock port")
    parser.add_argument("--srams", type=int, help="number of SRAMs that must be found")
    args = parser.parse_args()

    try:
        activity = read_activity(args.activity)
    except (OSError, ValueError) as error:
        print("activity count: %s" % error)
        print("activity count: FAIL, file not read")
        return 1

    if args.clock not in activity:
        print("activity count: FAIL, no figure for the clock port %s" % args.clock)
        return 1
    frequency = activity[args.clock][0] / 2.0

    # WINDOW
    # Every figure is a whole number of toggles over the same window, so the
    # smallest nonzero rate is at least one toggle over the window (the core
    # reset's release, as a rule).
    rates = [toggles for toggles, _ in activity.values() if toggles > 0]
    if not rates:
        print("activity count: FAIL, no pin toggles")
        return 1
    per_window = min(rates)

    # BOUNDS
    # ce_in changes only at clock edges, and the gate passes an edge exactly
    # when ce_in was high in the cycle before it. Over a window of T, a cycle
    # cut at each end leaves the rises R within (f D T - 2, f D T + 1), and
    # the clock pin's toggles within 2R +- 1. The bounds on toggles / 2T are
    # f D - 2.5 / T and f D + 1.5 / T.
    upper_slack = 1.5 * per_window + ROUNDING * frequency
    lower_slack = 2.5 * per_window + ROUNDING * frequency

    srams = []
    for pin in sorted(activity):
        match = SRAM_CLOCK.match(pin)
        if match:
            srams.append((match.group("instance"), pin, match.group("instance") + match.group("separator") + "ce_in"))
    if not srams:
        print("activity count: FAIL, no SRAM clock pin (a pin ending in u_ram.clk or u_ram/clk)")
        return 1

    print("activity count: %s at %.2f MHz, window at least %.1f ns, %d SRAMs"
          % (args.clock, frequency / 1e6, 1e9 / per_window, len(srams)))
    failed = 0
    for instance, clock_pin, enable_pin in srams:
        if enable_pin not in activity:
            print("activity count: %s: no figure for %s: FAIL" % (instance, enable_pin))
            failed += 1
            continue
        rises = activity[clock_pin][0] / 2.0
        duty = activity[enable_pin][1]
        expected = frequency * duty
        low = expected - lower_slack
        high = expected + upper_slack
        if rises > high:
            verdict = "FAIL, clocked at edges without ce_in"
        elif rises < low:
            verdict = "FAIL, stopped at edges with ce_in"
        else:
            verdict = "pass"
        print("activity count: %s: clock rises at %.3f MHz, ce_in duty %.5f, allowed %.3f to %.3f MHz: %s"
              % (instance, rises / 1e6, duty, max(low, 0.0) / 1e6, high / 1e6, verdict))
        failed += verdict != "pass"

    if args.srams is not None and len(srams) != args.srams:
        print("activity count: FAIL, %d SRAMs found, %d expected" % (len(srams), args.srams))
        return 1
    if failed:
        print("activity count: FAIL, %d of %d SRAMs" % (failed, len(srams)))
        return 1
    print("activity count: PASS, %d SRAMs" % len(srams))
    return 0


if __name__ == "__main__":
    sys.exit(main())
