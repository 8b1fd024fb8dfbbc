#!/usr/bin/env python3
# Output ports off a netlist
#
# drop_outputs.py PORT.. < NETLIST.v > OUT.v keeps each named output as a wire of the top module.

import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

# take the ports off the header of the first module
header_end = text.index(");", text.index("module "))
header = text[:header_end]
kept = [part for part in re.split(r",\s*", header[header.index("(") + 1:]) if part.strip() not in names]
found = len(re.split(r",\s*", header[header.index("(") + 1:])) - len(kept)
text = header[:header.index("(") + 1] + ",\n    ".join(part.strip() for part in kept) + text[header_end:]

# declare them as wires instead
for name in names:
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(name), r"\1wire\2%s;" % name, text, count=1, flags=re.M)
    found += count
if found != 2 * len(names):
    sys.exit("drop_outputs: found %d of %d header entries and declarations" % (found, 2 * len(names)))
sys.stdout.write(text)
print("drop_outputs: %s kept as wires" % " ".join(sorted(names)), file=sys.stderr)
