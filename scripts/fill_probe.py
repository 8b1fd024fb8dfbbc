#!/usr/bin/env python3
# Fill extraction probe

import argparse
import os
import sys

KINDS = ["none", "floating", "grounded"]
EXTRACTIONS = ["signoff", "layout"]

# Two Metal2 wires 80 um long and 2.4 um apart, a Metal2 fill bar between them 0.5 um from each, and 35 Metal3
# fill bars across both, in DEF units of 1 nm.
HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN probe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 4 ;
- a_in + NET a + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 50000 10000 ) N ;
- a_out + NET a + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 50000 90000 ) N ;
- b_in + NET b + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 52400 10000 ) N ;
- b_out + NET b + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 52400 90000 ) N ;
END PINS
"""
NETS = """NETS 2 ;
- a ( PIN a_in ) ( PIN a_out ) + USE SIGNAL + ROUTED Metal2 ( 50000 10000 ) ( 50000 90000 ) ;
- b ( PIN b_in ) ( PIN b_out ) + USE SIGNAL + ROUTED Metal2 ( 52400 10000 ) ( 52400 90000 ) ;
END NETS
"""
FILL = [("Metal2", 50600, 12000, 51800, 88000)] + [("Metal3", 45000, y, 58000, y + 1000)
                                                    for y in range(15000, 85000, 2000)]


def write(folder, net):
    os.makedirs(folder, exist_ok=True)
    fills = ("FILLS %d ;\n" % len(FILL) + "".join("- LAYER %s RECT ( %d %d ) ( %d %d ) ;\n" % box for box in FILL)
             + "END FILLS\n")
    ground = ("SPECIALNETS 1 ;\n- %s + USE GROUND\n" % net
              + "".join("  + RECT %s ( %d %d ) ( %d %d )\n" % box for box in FILL) + "  ;\nEND SPECIALNETS\n")
    texts = {"none": HEAD + NETS, "floating": HEAD + NETS + fills, "grounded": HEAD + ground + NETS}
    for kind, text in texts.items():
        with open(os.path.join(folder, kind + ".def"), "w") as out:
            out.write(text + "END DESIGN\n")
    areas = {}
    for layer, left, bottom, right, top in FILL:
        count, area = areas.get(layer, (0, 0.0))
        areas[layer] = (count + 1, area + (right - left) * (top - bottom) / 1e6)
    with open(os.path.join(folder, "areas.tsv"), "w") as out:
        for layer, (count, area) in areas.items():
            out.write("%s\t%d\t%.4f\t%.4f\n" % (layer, count, area, area))
    print("fill_probe: wrote %s" % ", ".join(kind + ".def" for kind in texts))


def capacitance(path):
    """Total capacitance of net a in pF."""
    names = {}
    if not os.path.exists(path):
        print("fill_probe: FAIL, cannot run, no %s" % path)
        sys.exit(2)
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif words[:1] == ["*D_NET"] and names.get(words[1], words[1]) == "a":
                return float(words[2])
    print("fill_probe: FAIL, cannot run, no net a in %s" % path)
    sys.exit(2)


def check(folder):
    values = {(extraction, kind): capacitance(os.path.join(folder, "%s_%s.spef" % (extraction, kind)))
              for extraction in EXTRACTIONS for kind in KINDS}
    for extraction in EXTRACTIONS:
        print("fill_probe: %-7s net a %s" % (extraction, ", ".join(
            "%s %.2f fF" % (kind, values[(extraction, kind)] * 1000) for kind in KINDS)))
    sees_fill = values[("signoff", "floating")] != values[("signoff", "none")]
    print("fill_probe: sign-off's extraction %s fill shapes" % ("sees" if sees_fill else "ignores"))

    # The timing with fill rests on these: the layout tool's extraction takes fill shapes as floating metal, and
    # both take the wires of a ground net as grounded metal.
    failures = 0
    for ok, what in [
            (values[("layout", "none")] < values[("layout", "floating")] < values[("layout", "grounded")],
             "the layout tool's extraction puts floating fill between no fill and grounded fill"),
            (values[("signoff", "none")] < values[("signoff", "grounded")],
             "sign-off's extraction sees the grounded fill")]:
        print("%s: %s" % ("PASS" if ok else "FAIL", what))
        failures += not ok
    sys.exit(1 if failures else 0)


parser = argparse.ArgumentParser()
parser.add_argument("step", choices=["write", "check"])
parser.add_argument("folder")
parser.add_argument("--net", default="fill_ground", help="name of the ground net of the grounded copy")
args = parser.parse_args()
if args.step == "write":
    write(args.folder, args.net)
else:
    check(args.folder)
