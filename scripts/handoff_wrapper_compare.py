#!/usr/bin/env python3
# Wrapper timing, model against block

import argparse
import math
import sys

KINDS = ("arrival_late", "arrival_early", "setup", "hold")

parser = argparse.ArgumentParser(description="Compare the port timing of the block and of its model in the wrapper")
parser.add_argument("label", help="mode and corner, such as func_slow")
parser.add_argument("block")
parser.add_argument("model")
parser.add_argument("--bound", type=float, default=5.0, help="ps")
parser.add_argument("--out", help="joined table")
args = parser.parse_args()


def cannot_run(message):
    print("compare: %s" % message)
    sys.exit(2)


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        cannot_run("unparsed line %d of %s" % (line, path))
    if not math.isfinite(value):
        cannot_run("unparsed line %d of %s" % (line, path))
    return value


def read(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        cannot_run("can't read %s: %s" % (path, error))
    for count, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 6 or fields[1] not in KINDS:
            cannot_run("unparsed line %d of %s" % (count, path))
        port, kind, clock, value, slew, driver = fields
        if (port, kind) in rows:
            cannot_run("%s %s twice in %s" % (port, kind, path))
        rows[(port, kind)] = {
            "clock": clock,
            "value": None if value == "none" else number(value, path, count),
            "slew": number(slew, path, count),
            "driver": None if driver == "none" else number(driver, path, count),
        }
    if not rows:
        cannot_run("no rows in %s" % path)
    return rows


block = read(args.block)
model = read(args.model)

# pair the rows, each port and kind on both sides
failures = []
for key in sorted(set(block) ^ set(model)):
    side = "block" if key in block else "model"
    failures.append("%s %s: only in the %s's table" % (key[0], key[1], side))

compared = []
unpaired = 0
neither = 0
for key in sorted(set(block) & set(model)):
    left, right = block[key], model[key]
    if left["clock"] != right["clock"]:
        failures.append("%s %s: clock %s in the block, %s in the model" % (key + (left["clock"], right["clock"])))
        continue
    if left["value"] is None and right["value"] is None:
        neither += 1
        continue
    if left["value"] is None or right["value"] is None:
        unpaired += 1
        failures.append("%s %s: a path in the %s only" % (key[0], key[1], "block" if right["value"] is None else "model"))
        continue
    difference = (right["value"] - left["value"]) * 1000
    driver = None
    if left["driver"] is not None and right["driver"] is not None:
        driver = (right["driver"] - left["driver"]) * 1000
    compared.append((key[0], key[1], left["clock"], left["value"], right["value"], difference, right["slew"], driver))
    if abs(difference) > args.bound:
        failures.append("%s %s: model %.4f ns, block %.4f ns, %+.2f ps%s" % (
            key[0], key[1], right["value"], left["value"], difference,
            "" if driver is None else ", driver %+.2f ps" % driver))

# summarize each kind and clock
print("compare %s: %d checks compared, %d with no path on either side, bound %.1f ps"
      % (args.label, len(compared), neither, args.bound))
print("  %-14s %-5s %6s %10s %10s %5s  %s" % ("kind", "clock", "ports", "mean ps", "worst ps", "over", "worst port"))
for kind in KINDS:
    for clock in sorted({row[2] for row in compared}):
        rows = [row for row in compared if row[1] == kind and row[2] == clock]
        if not rows:
            continue
        worst = max(rows, key=lambda row: abs(row[5]))
        over = sum(1 for row in rows if abs(row[5]) > args.bound)
        print("  %-14s %-5s %6d %+10.2f %+10.2f %5d  %s" % (
            kind, clock, len(rows), sum(row[5] for row in rows) / len(rows), worst[5], over, worst[0]))

print("  worst ports:")
for row in sorted(compared, key=lambda row: -abs(row[5]))[:8]:
    print("    %-16s %-14s block %8.4f  model %8.4f  %+8.2f ps  pin slew %.3f ns%s" % (
        row[0], row[1], row[3], row[4], row[5], row[6], "" if row[7] is None else ", driver %+.2f ps" % row[7]))

if args.out:
    with open(args.out, "w") as out:
        out.write("port\tkind\tclock\tblock_ns\tmodel_ns\tdifference_ps\tpin_slew_ns\tdriver_difference_ps\n")
        for row in compared:
            out.write("%s\t%s\t%s\t%.6f\t%.6f\t%.3f\t%.4f\t%s\n" % (
                row[:7] + ("" if row[7] is None else "%.3f" % row[7],)))

for failure in failures:
    print("FAIL: %s" % failure)
if not compared:
    print("FAIL: no check compared")
    sys.exit(1)
if failures:
    print("compare %s: %d failure(s)" % (args.label, len(failures)))
    sys.exit(1)
print("PASS: %s model within %.1f ps of the block in the wrapper" % (args.label, args.bound))
