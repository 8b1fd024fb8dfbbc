# Metal fill into the final DEF

import argparse
import os
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="final GDS with the metal fill")
parser.add_argument("def_file", metavar="def", help="final DEF, without fill")
parser.add_argument("--map", required=True, help="layer map of the platform (the FILL rows name each fill layer)")
parser.add_argument("--floating", required=True, help="DEF to write with the fill as a FILLS section")
parser.add_argument("--grounded", required=True, help="DEF to write with the fill as wires of a ground net")
parser.add_argument("--areas", required=True,
                    help="table to write: layer, rectangles, area and area of the grounded copy in um2")
parser.add_argument("--net", default="fill_ground", help="name of the ground net of the grounded copy")
args = parser.parse_args()
start = time.time()


def fail(message):
    print("fill_def: FAIL, %s" % message, flush=True)
    sys.exit(1)


def cannot_run(message):
    print("fill_def: FAIL, cannot run, %s" % message, flush=True)
    sys.exit(2)


# fill layers of the layer map, in stack order
fill_layers = []
with open(args.map) as source:
    for line in source:
        words = line.split()
        if len(words) == 4 and words[1] == "FILL":
            fill_layers.append((words[0], int(words[2]), int(words[3])))
if not fill_layers:
    cannot_run("no FILL rows in %s" % args.map)

# design name, units and die of the DEF
design = units = die = None
with open(args.def_file) as source:
    for line in source:
        words = line.split()
        if words[:1] == ["DESIGN"]:
            design = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            if len(numbers) != 4:
                cannot_run("a die that is not a rectangle: %s" % line.strip())
            die = db.Box(*numbers)
        elif words[:1] == ["COMPONENTS"]:
            break
if design is None or units is None or die is None:
    cannot_run("no DESIGN, UNITS or DIEAREA in %s" % args.def_file)

print("fill_def: reading %s" % args.gds, flush=True)
layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != design:
    cannot_run("top cells %s in the GDS, design %s in the DEF" % ([cell.name for cell in tops], design))
top = tops[0]
scale = 1.0 / (layout.dbu * units)
if abs(scale - round(scale)) > 1e-9:
    cannot_run("the GDS unit of %g um is no divisor of the DEF unit of 1/%d um" % (layout.dbu, units))
scale = int(round(scale))
print("fill_def: %s, die %.2f x %.2f um, %.0f s" % (design, die.width() / units, die.height() / units,
                                                   time.time() - start), flush=True)

# Split each fill polygon into rectangles, the only shape that DEF fill and special wiring take. The traced fill of
# Metal1 to Metal3 has L, T and comb shapes, and the bars of Metal4 and up are rectangles already.
rectangles = {}
areas = {}
for name, number, datatype in fill_layers:
    index = layout.find_layer(number, datatype)
    fill = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    fill.merge()
    pieces = []
    for polygon in fill.each():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not piece.is_box():
                cannot_run("%s fill at %s is not Manhattan" % (name, piece.bbox()))
            pieces.append(piece.bbox())
    split = db.Region(pieces)
    if not (split ^ fill).is_empty() or split.area() != fill.area():
        cannot_run("the rectangles of %s differ from its fill" % name)
    if pieces and not split.bbox().inside(die):
        fail("%s fill reaches outside the die" % name)
    rectangles[name] = [db.Box(box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)
                        for box in pieces]
    area = fill.area() * layout.dbu ** 2
    areas[name] = area
    print("fill_def: %-9s %d/%d  %8d polygons  %8d rectangles  %12.2f um2" % (name, number, datatype, fill.count(),
                                                                               len(pieces), area), flush=True)
total = sum(len(boxes) for boxes in rectangles.values())
if total == 0:
    fail("no fill in %s" % args.gds)


def fills_section():
    yield "FILLS %d ;\n" % total
    for name, boxes in rectangles.items():
        for box in boxes:
            yield "    - LAYER %s RECT ( %d %d ) ( %d %d ) ;\n" % (name, box.left, box.bottom, box.right, box.top)
    yield "END FILLS\n"


# Widen each rectangle whose width and height are both odd by one unit, because special wiring needs one of them
# even. The grounded copy is a bound from above, and only grows by this.
def odd(box):
    return box.width() % 2 == 1 and box.height() % 2 == 1


grounded_boxes = {}
grounded_areas = {}
for name, boxes in rectangles.items():
    grounded_boxes[name] = [db.Box(box.left, box.bottom, box.right + 1, box.top) if odd(box) else box
                            for box in boxes]
    widened = [box for box in boxes if odd(box)]
    added = sum(box.height() for box in widened) / units / units
    grounded_areas[name] = areas[name] + added
    if widened:
        print("fill_def: %-9s %d rectangles widened by %g um in the grounded copy, %.3f um2" % (
            name, len(widened), 1.0 / units, added))


def ground_net():
    yield "    - %s + USE GROUND\n" % args.net
    for name, boxes in grounded_boxes.items():
        for box in boxes:
            yield "      + RECT %s ( %d %d ) ( %d %d )\n" % (name, box.left, box.bottom, box.right, box.top)
    yield "    ;\n"


# Copy the DEF twice: the floating copy gains a FILLS section at the end, the grounded one a special net.
with open(args.def_file) as source, open(args.floating, "w") as floating_out, \
        open(args.grounded, "w") as grounded_out:
    specials = False
    for line in source:
        words = line.split()
        if words[:1] == ["FILLS"]:
            cannot_run("%s has a FILLS section already" % args.def_file)
        if words[:1] == ["SPECIALNETS"]:
            specials = True
            grounded_out.write("SPECIALNETS %d ;\n" % (int(words[1]) + 1))
            floating_out.write(line)
            continue
        if words[:2] == ["END", "SPECIALNETS"]:
            grounded_out.writelines(ground_net())
        elif words[:2] == ["END", "DESIGN"]:
            if not specials:
                cannot_run("no SPECIALNETS section in %s" % args.def_file)
            floating_out.writelines(fills_section())
        floating_out.write(line)
        grounded_out.write(line)

with open(args.areas, "w") as out:
    for name, boxes in rectangles.items():
        out.write("%s\t%d\t%.4f\t%.4f\n" % (name, len(boxes), areas[name], grounded_areas[name]))
print("fill_def: wrote %s and %s, %d rectangles, %.0f s" % (os.path.basename(args.floating),
                                                         os.path.basename(args.grounded), total, time.time() - start))
