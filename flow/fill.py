# Metal fill

import argparse
import multiprocessing
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("input", help="merged GDS without fill")
parser.add_argument("output", help="GDS with fill")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=200.0, help="um")
args = parser.parse_args()
start = time.time()

# Fill shapes of Metal4, Metal5 and TopMetal1, in um: width, height and the space to the next shape, one grid
# a pass. Each pass fills what the one before left, and the bars run along the layer's routing direction.
FILL_DATATYPE = 22
HORIZONTAL = [(3.0, 3.0, 0.8), (4.0, 1.0, 0.6), (1.0, 1.0, 0.6)]
VERTICAL = [(3.0, 3.0, 0.8), (1.0, 4.0, 0.6), (1.0, 1.0, 0.6)]
TOP = [(7.0, 7.0, 3.2)]

# A grid fits badly between the dense wires of Metal1 to Metal3, where gaps of 2 to 3 um run between the
# keep-outs. There the fill is the free area itself, cut into cells of 5 um (the widest fill shape) by lines of
# 0.5 um and opened to the least fill width.
TRACED = []
CUT_PITCH = 5.5
CUT_WIDTH = 0.5
MIN_WIDTH = 1.0
MIN_SPACE = 0.5
FILL_SPACE = {"TopMetal1": 3.1}

LAYERS = [
    # name, layer, passes, keep-out from drawn shapes, fill over SRAMs
    ("Metal1", 8, TRACED, 0.5, False),
    ("Metal2", 10, TRACED, 0.5, False),
    ("Metal3", 30, TRACED, 0.5, False),
    ("Metal4", 50, VERTICAL, 0.5, False),
    ("Metal5", 67, HORIZONTAL, 0.5, True),
    ("TopMetal1", 126, TOP, 3.4, True),
]
EDGE_MARGIN = {"TopMetal1": 5.0}
GRID = 0.005
EDGE_MARGIN_METAL = 2.0

print("fill: reading %s" % args.input, flush=True)
layout = db.Layout()
layout.read(args.input)
tops = layout.top_cells()
if len(tops) != 1:
    raise SystemExit("fill: FAIL, %d top cells" % len(tops))
top = tops[0]
dbu = layout.dbu
die = top.bbox()
print("fill: top cell %s, die %.2f x %.2f um, %.0f s" % (top.name, die.width() * dbu, die.height() * dbu,
                                                       time.time() - start), flush=True)


def units(value):
    return int(round(value / dbu))


# SRAM outlines, from the macros placed in the top cell
macros = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13_"):
        macros.insert(instance.bbox())
print("fill: %d SRAM outlines" % macros.count(), flush=True)

# Read every datatype of a layer but its fill, so that pins and the SRAMs' own shapes are kept out too.
blocking = {}
for name, number, *_ in LAYERS:
    blocking[name] = [index for index in layout.layer_indexes()
                      if layout.get_info(index).layer == number and layout.get_info(index).datatype != FILL_DATATYPE]


def cut_lines(box):
    lines = db.Region()
    pitch = units(CUT_PITCH)
    width = units(CUT_WIDTH)
    for x in range(die.left + (box.left - die.left) // pitch * pitch, box.right + pitch, pitch):
        lines.insert(db.Box(x, box.bottom - pitch, x + width, box.top + pitch))
    for y in range(die.bottom + (box.bottom - die.bottom) // pitch * pitch, box.top + pitch, pitch):
        lines.insert(db.Box(box.left - pitch, y, box.right + pitch, y + width))
    return lines


def fill_tile(task):
    name, number, passes, keepout, over_macros, corners = task
    box = db.Box(*corners)
    margin = units(EDGE_MARGIN.get(name, EDGE_MARGIN_METAL))
    inner = die.enlarged(-margin, -margin)

    # Keep half the largest space off the tile edges, so that shapes of two tiles stay apart.
    edge = units(max([CUT_WIDTH] + [space for _, _, space in passes])) // 2 + 1
    area = db.Region(box.enlarged(-edge, -edge) & inner)

    iterator = db.RecursiveShapeIterator(layout, top, blocking[name], box.enlarged(units(keepout) + 1), True)
    iterator.shape_flags = db.Shapes.SAll & ~db.Shapes.STexts
    area -= db.Region(iterator).sized(units(keepout))
    if not over_macros:
        area -= macros.sized(units(keepout))

    # Trace the free area into pieces, or fill it with each pass in turn, each shape at least the next pass's space
    # from those placed before.
    if not passes:
        half = units(MIN_WIDTH / 2) + 10
        fill = (area - cut_lines(box)).sized(-half).sized(half) & area
    else:
        scratch = db.Layout()
        scratch.dbu = dbu
        target = scratch.layer(number, FILL_DATATYPE)
        holder = scratch.create_cell("tile")
        for index, (width, height, space) in enumerate(passes):
            if area.is_empty():
                break
            shape = scratch.create_cell("fill%d" % index)
            shape_box = db.Box(0, 0, units(width), units(height))
            shape.shapes(target).insert(shape_box)
            holder.fill_region(area, shape.cell_index(), shape_box, db.Vector(units(width + space), 0),
                               db.Vector(0, units(height + space)), None, None, db.Vector(), None)
            if index + 1 < len(passes):
                area -= db.Region(holder.begin_shapes_rec(target)).sized(units(passes[index + 1][2]))
        fill = db.Region(holder.begin_shapes_rec(target))

    # Snap the fill to the kit's 5 nm grid, because the grids that fill_region aligns to each free polygon start
    # anywhere on the database unit, and DRC marks every vertex off the grid.
    fill = fill.snapped(units(GRID), units(GRID))

    # Drop every shape that breaks the width or space rule. Pieces that meet at a corner leave diagonal necks
    # and slivers, and so do grids that the fill aligns to each free polygon on its own.
    fill.merge()
    least = units(FILL_SPACE.get(name, MIN_SPACE))
    fill -= fill.interacting(fill.width_check(units(MIN_WIDTH)).polygons(1) + fill.space_check(least).polygons(1))
    return name, [([(point.x, point.y) for point in polygon.each_point_hull()],
                   [[(point.x, point.y) for point in polygon.each_point_hole(hole)] for hole in range(polygon.holes())])
                  for polygon in fill.each()]


# Cut the die into tiles and fill them in worker processes, which share the layout read above.
step = units(args.tile)
tasks = []
for layer in LAYERS:
    for x in range(die.left, die.right, step):
        for y in range(die.bottom, die.top, step):
            tasks.append(layer + ((x, y, min(x + step, die.right), min(y + step, die.top)),))
print("fill: %d layers in %d tiles of %g um, %d threads" % (len(LAYERS), len(tasks) // len(LAYERS), args.tile,
                                                           args.threads), flush=True)

counts = {name: 0 for name, *_ in LAYERS}
areas = {name: 0 for name, *_ in LAYERS}
shapes = {name: top.shapes(layout.layer(number, FILL_DATATYPE)) for name, number, *_ in LAYERS}
done = 0
with multiprocessing.get_context("fork").Pool(args.threads) as pool:
    for name, polygons in pool.imap_unordered(fill_tile, tasks, chunksize=4):
        for hull, holes in polygons:
            polygon = db.Polygon([db.Point(x, y) for x, y in hull])
            for hole in holes:
                polygon.insert_hole([db.Point(x, y) for x, y in hole])
            shapes[name].insert(polygon)
            areas[name] += polygon.area()
        counts[name] += len(polygons)
        done += 1
        if done % 200 == 0:
            print("fill: %d of %d tiles, %.0f s" % (done, len(tasks), time.time() - start), flush=True)

# Report the fill and write the layout
die_area = die.area()
for name, number, *_ in LAYERS:
    print("fill: %-9s %d/%d  %8d shapes  %6.2f%% of the die" % (name, number, FILL_DATATYPE, counts[name],
                                                                 100.0 * areas[name] / die_area))
layout.write(args.output)
print("fill: wrote %s, %.0f s" % (args.output, time.time() - start))
