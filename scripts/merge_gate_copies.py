#!/usr/bin/env python3
# Clock gate copies merged back

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="flat gate-level Verilog")
parser.add_argument("output")
parser.add_argument("--cell", default="sg13g2_slgcp_1")
parser.add_argument("--buffers", default=r"sg13g2_(buf|dlygate)\w*",
                    help="cells that pass a signal unchanged, traced through")
parser.add_argument("--inverters", default=r"sg13g2_inv_\w*", help="cells that invert a signal, traced through")
args = parser.parse_args()

text = open(args.netlist).read()
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")
buffer_cell = re.compile(args.buffers + "$")
inverter_cell = re.compile(args.inverters + "$")

# read the cells and the driver of every net
cells = {}
driver = {}
for match in instance.finditer(text):
    cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
    pins = {pin: net.strip() for pin, net in connection.findall(body)}
    cells[name] = (cell, pins, match.span())
    for pin in ("X", "Q", "GCLK", "Y"):
        if pin in pins:
            driver[pins[pin]] = name
print("merge_gate_copies: %d cells read from %s" % (len(cells), args.netlist), flush=True)

# pair each copy with its gate
copies = {}
for name, (cell, pins, _) in cells.items():
    found = re.match(r"(.*)_split\d+$", name)
    if cell != args.cell or not found:
        continue
    original = found.group(1)
    if original not in cells:
        sys.exit("merge_gate_copies: FAIL, %s has no gate %s" % (name, original))
    copies[name] = (pins["GCLK"], cells[original][1]["GCLK"], original)
if not copies:
    sys.exit("merge_gate_copies: FAIL, no copy of %s in %s" % (args.cell, args.netlist))
renames = {old: new for old, new, _ in copies.values()}


def source(net):
    inverted = False
    seen = set()
    while net in driver and net not in seen:
        seen.add(net)
        cell, pins, _ = cells[driver[net]]
        if "A" not in pins or not (buffer_cell.match(cell) or inverter_cell.match(cell)):
            break
        inverted ^= bool(inverter_cell.match(cell))
        net = pins["A"]
    return renames.get(net, net), inverted


# Check that each copy takes the same clock, enable and test enable as its gate, through buffers and pairs of
# inverters alone. The output of a copy upstream counts as its gate's.
for name, (_, _, original) in copies.items():
    pins = cells[name][1]
    gate_pins = cells[original][1]
    for pin in ("CLK", "GATE", "SCE"):
        ours, theirs = source(pins[pin]), source(gate_pins[pin])
        if ours != theirs:
            sys.exit("merge_gate_copies: FAIL, %s %s comes from %s%s, its gate's from %s%s"
                     % (name, pin, ours[0], " inverted" * ours[1], theirs[0], " inverted" * theirs[1]))
print("merge_gate_copies: %d copies take their gate's clock, enable and test enable" % len(copies), flush=True)

# Drop the copies and hang their loads on their gate's output.
kept = []
last = 0
for start, end in sorted(cells[name][2] for name in copies):
    kept.append(text[last:start])
    last = end
kept.append(text[last:])
merged = "".join(kept)
pattern = re.compile(r"\.(\w+)\s*\(\s*(" + "|".join(re.escape(net) + (r"(?=\s)" if net.startswith("\\") else r"\b")
                                                   for net in renames) + r")\s*\)")
merged = pattern.sub(lambda found: ".%s(%s%s)" % (found.group(1), renames[found.group(2).strip()],
                                                  " " if renames[found.group(2).strip()].startswith("\\") else ""),
                     merged)
open(args.output, "w").write(merged)
print("merge_gate_copies: %d copies merged into their gates, wrote %s" % (len(copies), args.output), flush=True)
