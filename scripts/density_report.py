#!/usr/bin/env python3
# Metal density of a GDS

import argparse
import multiprocessing
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds", nargs="?", default="build/flow/final/jabbah_irc.gds")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--window", type=float, default=800.0, help="um")
parser.add_argument("--floor", type=float, default=25.0, help="count windows under this, %%")
parser.add_argument("--windows", help="table to write: lower left corner of each window in um, density of each layer")
args = parser.parse_args()
start = time.time()

# Drawn and fill datatypes, as the kit's density rules take them; slits (24) are left out of the metal.
LAYERS = [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
          ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]
DRAWN = 0
FILL = 22
SLIT = 24

print("density: reading %s" % args.gds, flush=True)
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cells()[0]
dbu = layout.dbu
die = top.bbox()

# Place the windows as the kit's rules do: half a window apart from the lower left corner, and one more row and
# column flush with the top and right edges where the steps fall short of them.
size = int(round(args.window / dbu))
step = size // 2


def origins(low, high):
    starts = list(range(low, max(high - size, low) + 1, step))
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts


windows = [db.Box(x, y, x + size, y + size) for x in origins(die.left, die.right)
           for y in origins(die.bottom, die.top)]

# Cut the die along every window edge, so that each window is a sum of whole cells.
xs = sorted({die.left, die.right} | {box.left for box in windows} | {box.right for box in windows})
ys = sorted({die.bottom, die.top} | {box.bottom for box in windows} | {box.top for box in windows})
cells = [db.Box(x0, y0, x1, y1) for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])]


def indexes(number, datatype):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer == number and layout.get_info(index).datatype == datatype]


def measure(task):
    name, number, cell = task
    box = db.Box(*cell)
    clip = db.Region(box)
    material = db.Region()
    for datatype in (DRAWN, FILL):
        for index in indexes(number, datatype):
            material += db.Region(db.RecursiveShapeIterator(layout, top, index, box, False)) & clip
    for index in indexes(number, SLIT):
        material -= db.Region(db.RecursiveShapeIterator(layout, top, index, box, False))
    return name, cell, material.merged().area()


tasks = [(name, number, (cell.left, cell.bottom, cell.right, cell.top)) for name, number in LAYERS for cell in cells]
print("density: %d windows of %g um, %d cells, %d threads" % (len(windows), args.window, len(cells), args.threads),
      flush=True)
areas = {}
with multiprocessing.get_context("fork").Pool(args.threads) as pool:
    for name, cell, area in pool.imap_unordered(measure, tasks):
        areas[(name, cell)] = area

# Report global density and the spread over the windows
# Measure every layer in every window
ratios = {}
for name, number in LAYERS:
    for window in windows:
        inside = [cell for cell in cells if window.contains(cell.p1) and window.contains(cell.p2)]
        area = sum(areas[(name, (cell.left, cell.bottom, cell.right, cell.top))] for cell in inside)
        ratios[(name, window.left, window.bottom)] = 100.0 * area / window.area()
if args.windows:
    with open(args.windows, "w") as out:
        out.write("\t".join(["x", "y"] + [name for name, _ in LAYERS]) + "\n")
        for window in windows:
            out.write("\t".join(["%.2f" % ((window.left - die.left) * dbu), "%.2f" % ((window.bottom - die.bottom) * dbu)]
                                 + ["%.2f" % ratios[(name, window.left, window.bottom)] for name, _ in LAYERS]) + "\n")

print("%-10s %8s %8s %8s %s" % ("layer", "global", "window", "window", "windows under %g%%" % args.floor))
print("%-10s %8s %8s %8s" % ("", "%", "min %", "max %"))
for name, number in LAYERS:
    total = sum(areas[(name, (cell.left, cell.bottom, cell.right, cell.top))] for cell in cells)
    layer_ratios = [ratios[(name, window.left, window.bottom)] for window in windows]
    under = sum(1 for ratio in layer_ratios if ratio < args.floor)
    print("%-10s %8.2f %8.2f %8.2f %d" % (name, 100.0 * total / die.area(), min(layer_ratios), max(layer_ratios),
                                          under))
print("density: %s, %.0f s" % (args.gds, time.time() - start))
