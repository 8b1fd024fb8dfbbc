# Metal fill

import argparse
import multiprocessing
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("input", help="merged GDS without fill")
parser.add_argument("output", help="GDS with fill")
parser.add_argument("--keepout", required=True,
                    help="TSV of clock and worst-path wires: kind, layer, x0, y0, x1, y1 in um, net")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=200.0, help="um")
args = parser.parse_args()
start = time.time()

# Fill shapes of Metal4, Metal5 and TopMetal1, in um: width, height and the space to the next shape, one grid
# a pass. Each pass fills what the ones before left, and the bars run along the layer's routing direction. The
# TRACE pass of Metal4 fills the gaps between its dense upright wires, where no grid shape fits. It runs before the
# small squares, because these cut the gaps into slivers too narrow to trace: on jabbah_irc_c8 a trace after them
# found room for 0.41% of the die and one before them for 4.83%.
FILL_DATATYPE = 22
TRACE = None
HORIZONTAL = [(3.0, 3.0, 0.8), (4.0, 1.0, 0.6), (1.0, 1.0, 0.6)]
VERTICAL = [(3.0, 3.0, 0.8), (1.0, 4.0, 0.6), TRACE, (1.0, 1.0, 0.6)]
TOP = [(7.0, 7.0, 3.2)]

# A grid fits badly between the dense wires of Metal1 to Metal3, where gaps of 2 to 3 um run between the
# keep-outs. There the fill is the free area itself, cut into cells of 5 um (the widest fill shape) by lines of
# 0.5 um and opened to the least fill width. A TRACE pass does the same with the area that the grids before it
# left.
TRACED = []
CUT_PITCH = 5.5
CUT_WIDTH = 0.5
MIN_WIDTH = 1.0
MIN_SPACE = 0.5
FILL_SPACE = {"TopMetal1": 3.1}

LAYERS = [
    # name, layer, passes, keep-out from supply metal, fill over SRAMs
    ("Metal1", 8, TRACED, 0.5, False),
    ("Metal2", 10, TRACED, 0.5, False),
    ("Metal3", 30, TRACED, 0.5, False),
    ("Metal4", 50, VERTICAL, 0.5, False),
    ("Metal5", 67, HORIZONTAL, 0.5, True),
    ("TopMetal1", 126, TOP, 3.4, True),
]
STACK = [name for name, *_ in LAYERS]

# Densities in percent that the fill brings each layer to: every tile of 200 um to the window minimum (25%) plus a
# margin of 1 point, then every window of the kit's rule that its tiles left short to the same, and then the whole
# layer to its global minimum (35% on Metal1 to Metal5, 25% on TopMetal1) plus the same margin. TopMetal1 has no
# window rule. The window step takes the shapes left in the window, and the global step those left anywhere on the
# die, farthest from signal wires first. The margin is small because Metal2 to Metal4 reach their targets only with
# fill from the zone of the listed nets below.
MARGIN = 1.0
WINDOW_MINIMUM = {"Metal1": 25.0, "Metal2": 25.0, "Metal3": 25.0, "Metal4": 25.0, "Metal5": 25.0, "TopMetal1": None}
GLOBAL_MINIMUM = {"Metal1": 35.0, "Metal2": 35.0, "Metal3": 35.0, "Metal4": 35.0, "Metal5": 35.0, "TopMetal1": 25.0}

# The kit checks the window minimum in windows of 800 um, half a window apart from the die's lower left corner,
# with one more row and column flush with the top and right edges where the steps fall short of them.
WINDOW = 800.0

# Metal at least this wide (the power straps and stripes) is supply and keeps the kit's fill space alone. Narrower
# metal is taken as signal wiring.
WIDE = 1.0

# Keep-outs from signal wires in um, the farthest tried first. Fill is taken from the farther bands before the
# nearer ones until the tile reaches its target, and the last band is the closest fill comes to a signal wire. It
# is 0.43 um, because the kit asks 0.42 um and the 5 nm snap below may move a fill edge by 2.5 nm.
SIGNAL_SPACE = {"TopMetal1": [3.4]}
SIGNAL_LADDER = [3.0, 2.0, 1.5, 1.0, 0.7, 0.43]

# Keep-outs from the listed clock and worst-path wires: from the wires on their own layer, and from their outline on
# the layers directly above and below. Fill is also taken last from the zone within CLEAR_SPACE of them on their own
# layer, or within CLEAR_OVERLAP of their outline up to two layers above and below, because a keep-out on the
# adjacent layers alone still added about 2% to the clock nets of release 1.1's routed layout. Metal2 carries most
# of the clock leaves and is 23% drawn, so it keeps smaller keep-outs and reaches its target from the zone.
NET_SPACE = {"Metal2": 1.0}
NET_SPACE_METAL = 2.0
NET_OVERLAP = {"Metal2": 0.5, "TopMetal1": 3.0}
NET_OVERLAP_METAL = 1.0
CLEAR_SPACE = 2.0
CLEAR_OVERLAP = {"TopMetal1": 3.0}
CLEAR_OVERLAP_METAL = 1.0
CLEAR_REACH = 2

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

# clock and worst-path wires, by layer
guarded = {name: db.Region() for name in STACK}
trunks = {name: db.Region() for name in STACK}
guarded_count = 0
with open(args.keepout) as source:
    for line in source:
        words = line.rstrip("\n").split("\t")
        if len(words) != 7 or words[1] not in guarded:
            raise SystemExit("fill: FAIL, cannot read keep-out line %r" % line)
        guarded[words[1]].insert(db.Box(*[units(float(word)) for word in words[2:6]]))
        if words[0] == "trunk":
            trunks[words[1]].insert(db.Box(*[units(float(word)) for word in words[2:6]]))
        guarded_count += 1
if guarded_count == 0:
    raise SystemExit("fill: FAIL, no wires in %s" % args.keepout)
for name in STACK:
    guarded[name].merge()
    trunks[name].merge()
print("fill: %d clock and worst-path segments from %s" % (guarded_count, args.keepout), flush=True)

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


def trace(area, box):
    half = units(MIN_WIDTH / 2) + 10
    return (area - cut_lines(box)).sized(-half).sized(half) & area


def drawn_area(number, box):
    drawn = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == number and layout.get_info(index).datatype == 0:
            drawn += db.Region(db.RecursiveShapeIterator(layout, top, index, box, False))
    return (drawn & db.Region(box)).area()


def spread_key(polygon):
    center = polygon.bbox().center()
    return (center.x * 73856093 ^ center.y * 19349663) % 1000003


def fill_tile(task):
    name, number, passes, supply_space, over_macros, corners = task
    box = db.Box(*corners)
    margin = units(EDGE_MARGIN.get(name, EDGE_MARGIN_METAL))
    inner = die.enlarged(-margin, -margin)

    drawn = drawn_area(number, box & die)

    # Keep half the largest space off the tile edges, so that shapes of two tiles stay apart.
    edge = units(max([CUT_WIDTH] + [fill_pass[2] for fill_pass in passes if fill_pass is not TRACE])) // 2 + 1
    area = db.Region(box.enlarged(-edge, -edge) & inner)

    # Split the drawn metal into supply and signal by width.
    ladder = SIGNAL_SPACE.get(name, SIGNAL_LADDER)
    reach = units(max(ladder + [supply_space, NET_SPACE_METAL, CLEAR_SPACE, NET_OVERLAP.get(name, NET_OVERLAP_METAL),
                                CLEAR_OVERLAP.get(name, CLEAR_OVERLAP_METAL)])) + 1
    iterator = db.RecursiveShapeIterator(layout, top, blocking[name], box.enlarged(reach, reach), True)
    iterator.shape_flags = db.Shapes.SAll & ~db.Shapes.STexts
    metal = db.Region(iterator)
    metal.merged_semantics = False
    supply = metal.with_bbox_min(units(WIDE), die.width(), False)
    signal = metal.with_bbox_min(units(WIDE), die.width(), True)

    area -= supply.sized(units(supply_space))
    area -= signal.sized(units(ladder[-1]))
    if not over_macros:
        area -= macros.sized(units(supply_space))

    # Keep off the listed wires of this layer and the layers next to it, and mark the zone around them.
    window = db.Region(box.enlarged(reach, reach))
    area -= (guarded[name] & window).sized(units(NET_SPACE.get(name, NET_SPACE_METAL)))
    near = (guarded[name] & window).sized(units(CLEAR_SPACE))
    position = STACK.index(name)
    for neighbour in STACK[max(position - CLEAR_REACH, 0):position + CLEAR_REACH + 1]:
        if neighbour == name:
            continue
        wires = guarded[neighbour] & window
        if abs(STACK.index(neighbour) - position) == 1:
            area -= wires.sized(units(NET_OVERLAP.get(name, NET_OVERLAP_METAL)))
        near += wires.sized(units(CLEAR_OVERLAP.get(name, CLEAR_OVERLAP_METAL)))

    # Mark the column under and over the trunk nets on every layer, taken after the zone. Under a Metal5 trunk with
    # Metal4 kept clear, the Metal3 and Metal2 fill became the nearest metal below and added 4% to clock_trunk_3_out.
    column = db.Region()
    for other in STACK:
        if other != name:
            column += (trunks[other] & window).sized(units(CLEAR_OVERLAP.get(name, CLEAR_OVERLAP_METAL)))

    # Trace the free area into pieces, or fill it with each pass in turn, each shape at least the next pass's space
    # from those placed before. Snap each grid to the kit's 5 nm grid as soon as it is placed, because fill_region
    # aligns it to each free polygon anywhere on the database unit, and the next pass must keep its space from the
    # snapped shapes.
    traced = db.Region()
    if not passes:
        fill = trace(area, box)
    else:
        scratch = db.Layout()
        scratch.dbu = dbu
        target = scratch.layer(number, FILL_DATATYPE)
        fill = db.Region()
        for index, fill_pass in enumerate(passes):
            if area.is_empty():
                break
            if fill_pass is TRACE:
                pieces = trace(area, box)
                traced += pieces
                fill += pieces
            else:
                width, height, space = fill_pass
                holder = scratch.create_cell("tile%d" % index)
                shape = scratch.create_cell("fill%d" % index)
                shape_box = db.Box(0, 0, units(width), units(height))
                shape.shapes(target).insert(shape_box)
                holder.fill_region(area, shape.cell_index(), shape_box, db.Vector(units(width + space), 0),
                                   db.Vector(0, units(height + space)), None, None, db.Vector(), None)
                fill += db.Region(holder.begin_shapes_rec(target)).snapped(units(GRID), units(GRID))
            if index + 1 < len(passes):
                following = passes[index + 1]
                area -= fill.sized(units(MIN_SPACE if following is TRACE else following[2]))

    # Snap the traced pieces too, whose edges along the tile border lie off the grid. DRC marks every vertex off the
    # grid.
    fill = fill.snapped(units(GRID), units(GRID))

    # Drop every shape that breaks the width or space rule. Pieces that meet at a corner leave diagonal necks
    # and slivers, and so do grids that the fill aligns to each free polygon on its own.
    fill.merge()
    least = units(FILL_SPACE.get(name, MIN_SPACE))
    fill -= fill.interacting(fill.width_check(units(MIN_WIDTH)).polygons(1) + fill.space_check(least).polygons(1))

    # Rank each shape: first whether it stays out of the listed nets' zone and the trunk column, then by the widest
    # signal keep-out that it clears.
    band_of = {}
    for index, space in enumerate(ladder[:-1]):
        for polygon in fill.not_interacting(signal.sized(units(space))).each():
            band_of.setdefault(polygon.bbox().to_s(), index)
    close = dict((polygon.bbox().to_s(), 1) for polygon in fill.interacting(near).each())
    close.update((polygon.bbox().to_s(), 2) for polygon in fill.interacting(column).each())
    pieces = set(polygon.bbox().to_s() for polygon in fill.interacting(traced).each())
    shapes = [(close.get(polygon.bbox().to_s(), 0), band_of.get(polygon.bbox().to_s(), len(ladder) - 1),
               spread_key(polygon), polygon.area(), (polygon.bbox().center().x, polygon.bbox().center().y),
               polygon.bbox().to_s() in pieces,
               [(point.x, point.y) for point in polygon.each_point_hull()],
               [[(point.x, point.y) for point in polygon.each_point_hole(hole)] for hole in range(polygon.holes())])
              for polygon in fill.each()]
    return name, corners, (box & die).area(), drawn, shapes


def window_drawn(task):
    name, number, corners = task
    return name, corners, drawn_area(number, db.Box(*corners) & die)


# Cut the die into tiles and fill them in worker processes, which share the layout read above.
step = units(args.tile)
tasks = []
for layer in LAYERS:
    for x in range(die.left, die.right, step):
        for y in range(die.bottom, die.top, step):
            tasks.append(layer + ((x, y, min(x + step, die.right), min(y + step, die.top)),))
print("fill: %d layers in %d tiles of %g um, %d threads" % (len(LAYERS), len(tasks) // len(LAYERS), args.tile,
                                                           args.threads), flush=True)

# Place the windows as the kit's rule does
size = units(WINDOW)


def origins(low, high):
    starts = list(range(low, max(high - size, low) + 1, size // 2))
    if starts[-1] + size < high:
        starts.append(high - size)
    return [(start, min(start + size, high)) for start in starts]


columns = origins(die.left, die.right)
rows = origins(die.bottom, die.top)
windows = [db.Box(left, bottom, right, top) for left, right in columns for bottom, top in rows]


def windows_at(center):
    x, y = center
    return [column * len(rows) + row for column, (left, right) in enumerate(columns) if left <= x < right
            for row, (bottom, top) in enumerate(rows) if bottom <= y < top]


# Measure the drawn metal of the windows that are not whole tiles, such as the ones flush with the top and right
# edges.
def on_tiles(low, high, start, end):
    return (low - start) % step == 0 and ((high - start) % step == 0 or high == end)


off_grid = [window for window in windows if not (on_tiles(window.left, window.right, die.left, die.right)
                                                  and on_tiles(window.bottom, window.top, die.bottom, die.top))]
window_tasks = [(name, number, (window.left, window.bottom, window.right, window.top))
                for name, number, *_ in LAYERS if WINDOW_MINIMUM[name] is not None for window in off_grid]
print("fill: %d windows of %g um, %d of them off the tile grid" % (len(windows), WINDOW, len(off_grid)), flush=True)

candidates = {name: [] for name in STACK}
drawn_total = {name: 0 for name in STACK}
window_drawn_area = {}
done = 0
with multiprocessing.get_context("fork").Pool(args.threads) as pool:
    results = pool.imap_unordered(fill_tile, tasks, chunksize=4)
    measures = pool.map_async(window_drawn, window_tasks)
    for name, corners, tile_area, drawn, shapes in results:
        candidates[name].append((corners, tile_area, drawn, shapes))
        drawn_total[name] += drawn
        done += 1
        if done % 200 == 0:
            print("fill: %d of %d tiles, %.0f s" % (done, len(tasks), time.time() - start), flush=True)
    for name, corners, drawn in measures.get():
        window_drawn_area[(name, corners)] = drawn
print("fill: %d tiles and %d windows measured, %.0f s" % (len(tasks), len(window_tasks), time.time() - start),
      flush=True)

# Take the shapes farthest from signal wires first at every step. Tiles and windows go in a fixed order, so that
# the result does not depend on the workers.
die_area = die.area()
chosen = {name: [] for name in STACK}
short = {name: 0 for name in STACK}
for name in STACK:
    tiles = sorted(candidates[name], key=lambda tile: tile[0])
    floor = WINDOW_MINIMUM[name]
    placed = 0
    left = []

    # Fill every tile to the window floor
    for corners, tile_area, drawn, shapes in tiles:
        shapes.sort(key=lambda shape: shape[:3])
        need = 0 if floor is None else (floor + MARGIN) / 100.0 * tile_area - drawn
        taken = 0
        for index, shape in enumerate(shapes):
            if taken >= need:
                left.extend(shapes[index:])
                break
            chosen[name].append(shape)
            taken += shape[3]
        if taken < need:
            short[name] += 1
        placed += taken

    # Fill every window that the tiles left short from the shapes left in it. A shape counts in the windows that
    # hold its centre, and the windows go round until none takes a shape, because they overlap.
    if floor is not None:
        goal = (floor + MARGIN) / 100.0
        drawn_in = []
        for window in windows:
            corners = (window.left, window.bottom, window.right, window.top)
            if (name, corners) in window_drawn_area:
                drawn_in.append(window_drawn_area[(name, corners)])
            else:
                drawn_in.append(sum(drawn for tile, _, drawn, _ in tiles
                                    if window.contains(db.Point(tile[0], tile[1]))
                                    and window.contains(db.Point(tile[2], tile[3]))))
        window_fill = [0] * len(windows)
        for shape in chosen[name]:
            for index in windows_at(shape[4]):
                window_fill[index] += shape[3]
        offered = [[] for _ in windows]
        for shape in left:
            for index in windows_at(shape[4]):
                offered[index].append(shape)
        for shapes in offered:
            shapes.sort(key=lambda shape: shape[:3])

        def lacking(index):
            return goal * windows[index].area() - drawn_in[index] - window_fill[index]

        short_before = sum(1 for index in range(len(windows)) if lacking(index) > 0)
        taken = set()
        changed = True
        while changed:
            changed = False
            for index in range(len(windows)):
                for shape in offered[index]:
                    if lacking(index) <= 0:
                        break
                    if id(shape) in taken:
                        continue
                    taken.add(id(shape))
                    chosen[name].append(shape)
                    placed += shape[3]
                    for other in windows_at(shape[4]):
                        window_fill[other] += shape[3]
                    changed = True
        left = [shape for shape in left if id(shape) not in taken]
        short_after = sum(1 for index in range(len(windows)) if lacking(index) > 0)
        least = min((drawn_in[index] + window_fill[index]) / windows[index].area() for index in range(len(windows)))
        print("fill: %-9s %d of %d windows under %g%% after the tiles, %d after the window step, least window %.2f%%"
              % (name, short_before, len(windows), floor + MARGIN, short_after, 100.0 * least), flush=True)

    # Fill the layer to its global target from the shapes left anywhere on the die
    need = (GLOBAL_MINIMUM[name] + MARGIN) / 100.0 * die_area - drawn_total[name] - placed
    left.sort(key=lambda shape: shape[:3])
    for shape in left:
        if need <= 0:
            break
        chosen[name].append(shape)
        need -= shape[3]
    print("fill: %-9s drawn %.2f%%, %d tiles short of the window floor, %.2f%% short of the global target" % (
        name, 100.0 * drawn_total[name] / die_area, short[name], max(need, 0) * 100.0 / die_area), flush=True)

counts = {}
areas = {}
bands = {}
zone = {}
column_area = {}
traced_area = {}
for name, number, *_ in LAYERS:
    target_shapes = top.shapes(layout.layer(number, FILL_DATATYPE))
    for close, band, _, area, _, traced, hull, holes in chosen[name]:
        polygon = db.Polygon([db.Point(x, y) for x, y in hull])
        for hole in holes:
            polygon.insert_hole([db.Point(x, y) for x, y in hole])
        target_shapes.insert(polygon)
        bands.setdefault(name, {}).setdefault(band, 0)
        bands[name][band] += area
        if close:
            zone[name] = zone.get(name, 0) + area
        if close == 2:
            column_area[name] = column_area.get(name, 0) + area
        if traced:
            traced_area[name] = traced_area.get(name, 0) + area
    counts[name] = len(chosen[name])
    areas[name] = sum(shape[3] for shape in chosen[name])

# Report the fill and write the layout
for name, number, passes, *_ in LAYERS:
    ladder = SIGNAL_SPACE.get(name, SIGNAL_LADDER)
    split = ", ".join("%g um %.2f%%" % (ladder[band], 100.0 * area / die_area)
                      for band, area in sorted(bands.get(name, {}).items()))
    after_grid = ", %.2f%% traced between the grids" % (100.0 * traced_area.get(name, 0) / die_area) \
        if TRACE in passes else ""
    print("fill: %-9s %d/%d  %8d shapes  %6.2f%% of the die, %.2f%% near listed nets, %.2f%% by trunks%s"
          "  (by signal keep-out: %s)" % (name, number, FILL_DATATYPE, counts[name], 100.0 * areas[name] / die_area,
                                          100.0 * zone.get(name, 0) / die_area,
                                          100.0 * column_area.get(name, 0) / die_area, after_grid, split))
layout.write(args.output)
print("fill: wrote %s, %.0f s" % (args.output, time.time() - start))
