#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

# VIEWS
# File name, what it is, the target that made it, and whether its figures
# rest on the SRAM's typical view. Every timing figure of the top does.
KINDS = [
    (r"cre_tile/cre_tile\.gds$", "GDS", "make final-tile", False),
    (r"cre_tile/cre_tile\.lef$", "LEF abstract with the L outline", "make abstract-tile", False),
    (r"cre_tile/cre_tile\.v$", "final netlist", "make final-tile", False),
    (r"cre_tile/cre_tile_(ss|tt|ff)\.lib$", "Liberty, {corner}", "make views-tile", False),
    (r"cre_tile/cre_tile_(ss|tt|ff)\.spef$", "SPEF, {corner}", "make final-tile", False),
    (r"cre_tile/cre_tile_chains\.txt$", "chain description", "make handoff-views", False),
    (r"cre_tile/sdc/cre_tile_(\w+)_(ss|tt|ff)\.sdc$", "SDC, {mode} mode, {corner}",
     "make handoff-views", False),
    (r"cre_top/cre_top\.gds$", "GDS with the eight tiles merged", "make final-top", False),
    (r"cre_top/cre_top\.lef$", "LEF abstract", "make handoff-views", False),
    (r"cre_top/cre_top\.v$", "final netlist", "make final-top", False),
    (r"cre_top/cre_top_(ss|tt|ff)\.lib$", "Liberty, {corner}", "make handoff-views", True),
    (r"cre_top/cre_top_(ss|tt|ff)\.spef$", "SPEF, {corner}", "make final-top", False),
    (r"cre_top/cre_top_chains\.txt$", "chain description", "make handoff-views", False),
    (r"cre_top/sdc/cre_top_(\w+)_(ss|tt|ff)\.sdc$", "SDC, {mode} mode, {corner}",
     "make handoff-views", True),
    (r"sdc_check\.txt$", "comparison of the stand-alone SDC with the project's", "make handoff-sdc-check",
     True),
]


def describe(path):
    for pattern, what, target, estimate in KINDS:
        match = re.search(pattern, path.replace(os.sep, "/"))
        if not match:
            continue
        groups = match.groups()
        corner = groups[-1].upper() if groups else ""
        mode = groups[0] if len(groups) == 2 else ""
        return what.format(corner=corner, mode=mode), target, estimate
    return None


def git(*words):
    result = subprocess.run(["git"] + list(words), capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("git %s: %s" % (" ".join(words), result.stderr.strip()))
    return result.stdout.strip()


def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M UTC")


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# The stage keys of a layout hold the digests of the committed files that
# each stage read. A key written after the final database, or a digest that
# no longer matches the checkout, shows a layout made from other sources.
def layout_sources(folder):
    database = os.path.join(folder, "final.odb")
    made = os.path.getmtime(database)
    later, changed, read = [], set(), set()
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".key"):
            continue
        key = os.path.join(folder, name)
        if os.path.getmtime(key) > made:
            later.append(name)
            continue
        with open(key) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 2 or words[1].startswith("build/"):
                    continue
                read.add(words[1])
                if not os.path.isfile(words[1]) or digest(words[1]) != words[0]:
                    changed.add(words[1])
    return later, sorted(changed), len(read)


def table(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def extraction_corners(rules):
    with open(rules) as handle:
        return len(re.findall(r"^DensityModel\s+\d+", handle.read(), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--rules", required=True, help="the kit's extraction rules")
    parser.add_argument("--layout", nargs=2, action="append", default=[], metavar=("LEVEL", "FOLDER"))
    parser.add_argument("--kit-view", action="append", default=[])
    parser.add_argument("--eco", nargs=3, action="append", default=[], metavar=("LEVEL", "CHANGES", "START"),
                        help="a level whose layout is a metal-only ECO, by CHANGES, on the database in START")
    parser.add_argument("--output", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    # EVERY VIEW PRESENT
    misses = []
    rows = []
    for path in args.views:
        kind = describe(os.path.relpath(path, args.root))
        if kind is None:
            misses.append("%s is no known view" % path)
            continue
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            misses.append("%s is missing or empty" % path)
            continue
        what, target, estimate = kind
        rows.append([os.path.relpath(path, args.root), what, "%d" % os.path.getsize(path), target,
                     "estimate" if estimate else ""])
    top_gds = os.path.join(args.root, "cre_top", "cre_top.gds")
    if os.path.isfile(top_gds):
        with open(top_gds, "rb") as handle:
            if b"cre_tile" not in handle.read():
                misses.append("%s holds no cre_tile structure" % top_gds)
    for view in args.kit_view:
        if not os.path.isfile(view):
            misses.append("kit view %s is missing" % view)
    models = extraction_corners(args.rules)
    if models != 1:
        misses.append("the extraction rules hold %d process corners, and the SPEF files are one "
                      "extraction copied to each corner" % models)

    # CHECKOUT AND LAYOUTS
    commit = git("rev-parse", "HEAD")
    described = git("describe", "--always", "--dirty")
    modified = git("diff", "--name-only", "HEAD").splitlines()
    layouts = []
    for level, folder in args.layout:
        database = os.path.join(folder, "final.odb")
        if not os.path.isfile(database):
            misses.append("%s has no final database in %s" % (level, folder))
            continue
        later, changed, read = layout_sources(folder)
        layouts.append((level, database, stamp(database), later, changed, read))

    if misses:
        for miss in misses:
            print("MISS  %s" % miss, file=sys.stderr)
        return 1

    # MANIFEST
    lines = ["Dividend-CRE hand-off", "=====================", ""]
    lines += ["The views were made by ``make handoff`` (``make handoff-views`` once the layouts "
              "exist) in the checkout at commit %s (``git describe``: %s)." % (commit, described)]
    if modified:
        lines += ["The working tree differed from that commit in %d tracked files, first %s."
                  % (len(modified), ", ".join(modified[:5]))]
    else:
        lines += ["The working tree was clean."]
    lines += ["", "Layouts", "-------", ""]
    for level, changes, start in args.eco:
        if not os.path.isfile(changes):
            print("MISS  the change file %s is missing" % changes, file=sys.stderr)
            return 1
        lines += ["The %s layout is the metal-only ECO of ``%s`` (sha256 %s) on the final database in "
                  "``%s``, which this checkout builds as it is." % (level, changes, digest(changes), start), ""]
    for level, database, written, later, changed, read in layouts:
        text = "The %s views come from ``%s``, written %s." % (level, database, written)
        if not read and not later:
            text += " No stage key was found beside it, so its sources are not known."
        elif changed:
            text += " Of the %d source digests in its earlier stage keys, %d differ from the checkout: %s." % (
                read, len(changed), ", ".join(changed[:6]) + (" and more" if len(changed) > 6 else ""))
        elif read:
            text += " The %d source digests in its earlier stage keys match the checkout." % read
        if len(later) == 1:
            text += " Its stage key %s was rewritten after it, by a later run on changed sources." % later[0]
        elif later:
            text += " Its stage keys %s were rewritten after it, by later runs on changed sources." % (
                ", ".join(later))
        lines += [text, ""]

    lines += ["Views", "-----", ""]
    lines += table(["file", "view", "bytes", "made by", "figures"], rows)
    lines += [""]
    lines += [
        "Notes",
        "-----",
        "",
        "- The kit's extraction rules hold one process corner, so the SS, TT and FF SPEF files "
        "of a level are the same extraction of its final database. Neither the rules nor the "
        "kit's technology LEF give the vias a resistance, so the SPEF files have none, while the "
        "sign-off extraction adds one.",
        "- The SRAM (fakeram7_64x256) has a typical Liberty view only, which the top reads at every "
        "corner with a 10% derate. Every timing figure of the top is an estimate: its Liberty "
        "views, the arrivals and output credits in its SDC files, and its rows in sdc_check.txt. "
        "The tile has no SRAM inside, and its figures are not estimates.",
        "- The SRAM has no GDS, so its instances are empty in the top's GDS. Its LEF and Liberty "
        "views are the kit's: %s." % ", ".join("``%s``" % os.path.basename(view) for view in args.kit_view),
        "- Each Liberty view was written in a session of its own corner, from the flow's "
        "constraints without their driving cell. Path exceptions given with -through or -to are "
        "left out of the views, which may therefore be tighter than the block on those paths.",
        "- Each SDC file is one mode at one corner. Its port delays count from the layout's "
        "register clock arrivals at that corner, given as numbers, and sdc_check.txt shows that it "
        "times as the project's constraints do.",
        "- The chain descriptions come from the final netlists, on which the chain flush and "
        "capture run (``make dft-checks``).",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("manifest of %d views written to %s" % (len(rows), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
