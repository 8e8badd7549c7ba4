import argparse
import glob
import os
import sys


# The worst figure of each new net over the modes and corners, and the
# nets whose setup, hold or slew misses.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-slew-ps", type=float, default=320.0)
    args = parser.parse_args()

    worst = {}
    runs = sorted(glob.glob(os.path.join(args.folder, "*_*.txt")))
    runs = [run for run in runs if not run.endswith("summary.txt")]
    if not runs:
        sys.exit("eco_paths: no report in %s" % args.folder)
    for run in runs:
        name = os.path.basename(run)[:-4]
        lines = [line.split() for line in open(run) if line.strip() and not line.startswith("#")]
        if not lines:
            sys.exit("eco_paths: %s names no net" % run)
        for words in lines:
            if len(words) != 6:
                sys.exit("eco_paths: cannot read '%s' in %s" % (" ".join(words), run))
            net, setup, hold, slew = words[0], words[1], words[2], float(words[3])
            entry = worst.setdefault(net, {"setup": None, "hold": None, "slew": 0.0})
            for side, value in (("setup", setup), ("hold", hold)):
                if value != "-" and (entry[side] is None or float(value) < entry[side][0]):
                    entry[side] = (float(value), name)
            entry["slew"] = max(entry["slew"], slew)

    lines = ["%-30s %10s %-12s %10s %-12s %8s" % ("net", "setup_ps", "where", "hold_ps", "where", "slew_ps")]
    misses = []
    for net in sorted(worst):
        entry = worst[net]
        setup = entry["setup"] or (float("nan"), "-")
        hold = entry["hold"] or (float("nan"), "-")
        lines.append("%-30s %10.1f %-12s %10.1f %-12s %8.1f" % (net, setup[0], setup[1], hold[0], hold[1], entry["slew"]))
        if setup[0] < 0 or hold[0] < 0 or entry["slew"] > args.max_slew_ps:
            misses.append(net)
    lines.append("")
    lines.append("%d nets over %d runs; %s" % (len(worst), len(runs),
                                             "misses: " + ", ".join(misses) if misses else "no miss"))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
