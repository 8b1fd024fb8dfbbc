#!/usr/bin/env python3
# Timing cost of the metal fill

import argparse
import os
import sys

CORNERS = ["slow", "fast"]
MODES = ["func", "capture", "shift"]
CLOCKS = ["clk", "hclk"]

parser = argparse.ArgumentParser()
parser.add_argument("before", help="folder of the timing without fill")
parser.add_argument("after", help="folder of the timing with the fill grounded")
parser.add_argument("--setup-limit", type=float, default=0.1, help="ns the fill may take from the worst setup slack")
parser.add_argument("--clock-limit", type=float, default=0.02, help="ns the fill may move insertion or skew")
parser.add_argument("--out", required=True, help="report to write")
args = parser.parse_args()


def cannot_run(message):
    print("FAIL: fill cost cannot run, %s" % message, flush=True)
    sys.exit(2)


def read_rows(path, width):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        cannot_run(str(error))
    rows = [line.split("\t") for line in lines]
    for row in rows:
        if len(row) != width:
            cannot_run("unread line in %s: %s" % (path, "\t".join(row)))
    return rows


# Read the worst slack of each check, corner and mode.
def slacks(folder):
    values = {}
    for corner in CORNERS:
        for mode in MODES:
            for row in read_rows(os.path.join(folder, "%s_%s.tsv" % (corner, mode)), 7):
                if row[3] == "unannotated" and row[4] != "0":
                    cannot_run("%s nets without parasitics in %s %s %s" % (row[4], folder, corner, mode))
                if row[3] in ("setup", "hold"):
                    try:
                        values[(corner, mode, row[3])] = (float(row[4]), row[6])
                    except ValueError:
                        cannot_run("unread slack in %s: %s" % (folder, row))
    if len(values) != len(CORNERS) * len(MODES) * 2:
        cannot_run("%d of %d slacks in %s" % (len(values), len(CORNERS) * len(MODES) * 2, folder))
    return values


# Read each clock's median and latest arrival and its skew at each corner.
def clocks(folder):
    values = {}
    for corner in CORNERS:
        for row in read_rows(os.path.join(folder, "insertion_%s.tsv" % corner), 6):
            name, _, _, least, median, most = row
            try:
                least, median, most = float(least), float(median), float(most)
            except ValueError:
                cannot_run("unread arrival in %s: %s" % (folder, row))
            values[(name, corner)] = {"median": median, "latest": most, "skew": most - least}
    missing = [(name, corner) for name in CLOCKS for corner in CORNERS if (name, corner) not in values]
    if missing:
        cannot_run("no insertion of %s at the %s corner in %s" % (missing[0] + (folder,)))
    return values


before_slacks = slacks(args.before)
after_slacks = slacks(args.after)
before_clocks = clocks(args.before)
after_clocks = clocks(args.after)
print("fill cost: %s against %s" % (args.after, args.before), flush=True)

lines = ["%-8s %-8s %-6s %9s %9s %9s  %s" % ("corner", "mode", "check", "no fill", "fill", "change", "end with fill")]
for corner in CORNERS:
    for mode in MODES:
        for check in ("setup", "hold"):
            old, _ = before_slacks[(corner, mode, check)]
            new, end = after_slacks[(corner, mode, check)]
            lines.append("%-8s %-8s %-6s %+9.3f %+9.3f %+9.3f  %s" % (corner, mode, check, old, new, new - old, end))
lines.append("")
lines.append("%-8s %-8s %-6s %9s %9s %9s" % ("clock", "corner", "item", "no fill", "fill", "change"))
failures = []
for name in CLOCKS:
    for corner in CORNERS:
        for item in ("median", "latest", "skew"):
            old = before_clocks[(name, corner)][item]
            new = after_clocks[(name, corner)][item]
            lines.append("%-8s %-8s %-6s %9.3f %9.3f %+9.3f" % (name, corner, item, old, new, new - old))
            if abs(new - old) > args.clock_limit + 1e-9:
                failures.append("%s %s %s moved by %+.3f ns" % (name, corner, item, new - old))

# Hold the worst setup slack of the slow corner, over every mode, to the limit.
old = min(before_slacks[("slow", mode, "setup")][0] for mode in MODES)
new = min(after_slacks[("slow", mode, "setup")][0] for mode in MODES)
if old - new > args.setup_limit + 1e-9:
    failures.append("worst setup at the slow corner moved by %+.3f ns" % (new - old))

lines.append("")
for failure in failures:
    lines.append("FAIL: %s, limits %.3f ns setup and %.3f ns clock" % (failure, args.setup_limit, args.clock_limit))
if not failures:
    lines.append("PASS: setup within %.3f ns, insertion and skew within %.3f ns" % (args.setup_limit,
                                                                                     args.clock_limit))
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
