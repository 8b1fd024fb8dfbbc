#!/usr/bin/env python3
# Timing with the metal fill, report

import argparse
import sys

EXTRACTIONS = ["signoff_none", "signoff_grounded", "layout_none", "layout_floating", "layout_grounded"]
CORNERS = ["slow", "fast"]
MODES = ["func", "capture", "shift"]
ITEMS = ["unannotated", "setup", "setup_misses", "hold", "hold_misses"]

# The sign-off extraction with the fill as grounded metal binds: it is sign-off's own extraction, and grounding the
# fill can only add capacitance to a net.
GATE = "signoff_grounded"

parser = argparse.ArgumentParser()
parser.add_argument("rows", nargs="+", help="tables of fill_timing.tcl, one for each extraction, corner and mode")
parser.add_argument("--areas", required=True, help="fill table of fill_def.py")
parser.add_argument("--out", required=True, help="report to write")
args = parser.parse_args()


def cannot_run(message):
    print("FAIL: timing with fill cannot run, %s" % message, flush=True)
    sys.exit(2)


# read the rows, each extraction, corner, mode and item once
values = {}
paths = {}
for path in args.rows:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        cannot_run(str(error))
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 7 or fields[3] not in ITEMS:
            cannot_run("unread line in %s: %s" % (path, line))
        key = tuple(fields[:4])
        if key in values:
            cannot_run("%s twice" % " ".join(key))
        try:
            values[key] = float(fields[4])
        except ValueError:
            cannot_run("unread number in %s: %s" % (path, line))
        paths[key] = fields[5:]
missing = [" ".join(key) for key in
           [(extraction, corner, mode, item) for extraction in EXTRACTIONS for corner in CORNERS for mode in MODES
            for item in ITEMS] if key not in values]
if missing:
    cannot_run("%d figures missing, %s" % (len(missing), ", ".join(missing[:3])))
unannotated = [key for key in values if key[3] == "unannotated" and values[key] > 0]
if unannotated:
    key = unannotated[0]
    cannot_run("%d nets without parasitics in %s %s %s (%s)" % (values[key], key[0], key[1], key[2], paths[key][0]))

fill = []
for line in open(args.areas).read().splitlines():
    layer, count, area, _ = line.split("\t")
    fill.append((layer, int(count), float(area)))


def figure(extraction, corner, mode, check):
    return values[(extraction, corner, mode, check)]


def estimate(corner, mode, check):
    """The shift that floating fill makes in the layout tool's extraction, on the sign-off extraction."""
    return (figure("signoff_none", corner, mode, check) + figure("layout_floating", corner, mode, check)
            - figure("layout_none", corner, mode, check))


lines = ["Timing with the metal fill", ""]
lines.append("fill of the final GDS: " + ", ".join("%s %d (%.0f um2)" % row for row in fill if row[1]))
lines.append("signoff: the extraction that sign-off runs; layout: the layout tool's; estimate: signoff none "
             "plus the change from layout none to layout floating")
for check in ("setup", "hold"):
    lines += ["", "%s slack, ns" % check]
    lines.append("%-6s %-8s %9s %9s %9s %9s %9s %9s" % ("corner", "mode", "signoff", "signoff", "layout", "layout",
                                                       "layout", "estimate"))
    lines.append("%-6s %-8s %9s %9s %9s %9s %9s %9s" % ("", "", "none", "grounded", "none", "floating", "grounded",
                                                       "floating"))
    for corner in CORNERS:
        for mode in MODES:
            row = [figure(extraction, corner, mode, check) for extraction in EXTRACTIONS]
            lines.append("%-6s %-8s" % (corner, mode) + "".join(" %+9.3f" % value for value in row)
                         + " %+9.3f" % estimate(corner, mode, check))

# worst path of every extraction with fill that misses
lines.append("")
for extraction in EXTRACTIONS:
    if extraction.endswith("_none"):
        continue
    for corner in CORNERS:
        for mode in MODES:
            for check in ("setup", "hold"):
                key = (extraction, corner, mode, check)
                if values[key] < 0:
                    lines.append("%s %s %s %s: %.3f ns, %d ends, worst from %s to %s" % (
                        extraction, corner, mode, check, values[key], values[key[:3] + (check + "_misses",)],
                        *paths[key]))

# the gate
misses = [(values[key], key) for key in values if key[0] == GATE and key[3] in ("setup", "hold") and values[key] < 0]
worst = {check: min((values[key], key) for key in values if key[0] == GATE and key[3] == check)
         for check in ("setup", "hold")}
verdict = "FAIL" if misses else "PASS"
lines.append("%s: sign-off extraction with the fill grounded, setup %+.3f ns (%s %s), hold %+.3f ns (%s %s)" % (
    verdict, worst["setup"][0], worst["setup"][1][1], worst["setup"][1][2], worst["hold"][0], worst["hold"][1][1],
    worst["hold"][1][2]))
for value, key in sorted(misses):
    lines.append("FAIL: %s %s %s %.3f ns, from %s to %s" % (key[1], key[2], key[3], value, *paths[key]))

with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines), flush=True)
sys.exit(1 if misses else 0)
