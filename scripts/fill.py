# Usage: klayout -zz -r scripts/fill.py -rd input=GDS -rd layout_def=DEF -rd output=GDS [-rd tile=200]
import re
import sys
import time

import pya


def fail(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


for name in ("input", "layout_def", "output"):
    if name not in globals():
        fail(f"missing -rd {name}=...")

FILL_DATATYPE = 22
PIN_DATATYPE = 2
EDGE_KEEPOUT = 1.0   # from the die edge, so that no fill abuts a neighbour at the top level
PIN_KEEPOUT = 5.0    # around the block's pins, where the top level's wires land

# FILL RULES
# Each layer is filled in passes: large squares first, then smaller shapes in the gaps that remain. A pass is
# (width, height, pitch across, pitch up, least distance to drawn shapes); fill keeps the gap of its own pitch to
# earlier fill. Metal squares of 4 um on a 5 um pitch give 64% in open areas, under the local ceiling of 75%; the
# global rules want 35% to 60%. Filler cells hold nothing on Metal1 but their rails, which alone leave Metal1
# under 35%, so a pass of ROWS puts one rectangle between the rails of each row, on the rows' own pitch.
ROWS = None
METALS = {
    "Metal1": (8, [(4.0, 4.0, 5.0, 5.0, 1.0), (1.6, 2.2, 2.1, ROWS, 0.45), (1.6, 1.6, 2.1, 2.1, 0.5)]),
    "Metal2": (10, [(4.0, 4.0, 5.0, 5.0, 1.0), (1.6, 1.6, 2.1, 2.1, 0.5)]),
    "Metal3": (30, [(4.0, 4.0, 5.0, 5.0, 1.0), (1.6, 1.6, 2.1, 2.1, 0.5)]),
    "Metal4": (50, [(4.0, 4.0, 5.0, 5.0, 1.0), (1.6, 1.6, 2.1, 2.1, 0.5)]),
    "Metal5": (67, [(4.0, 4.0, 5.0, 5.0, 1.0), (1.6, 1.6, 2.1, 2.1, 0.5)]),
    "TopMetal1": (126, [(8.0, 8.0, 11.0, 11.0, 3.0), (5.0, 5.0, 8.0, 8.0, 3.0)]),
}
MACRO_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")   # layers that the SRAMs take whole

# Activ squares stay outside every cell outline, so that no device layer lies over a cell. A cell's n-well
# reaches 0.39 um past its outline and its contacts and Activ less, so 1.5 um around the outlines keeps the
# squares 1.1 um from any contact or poly and 1 um from any n-well inside a cell; shapes drawn in the top cell
# itself are kept out by their own distances.
ACTIV = 1
ACTIV_PASSES = [(4.0, 4.0, 5.0, 5.0), (1.6, 1.6, 2.1, 2.1)]
ACTIV_KEEPOUT = {1: 0.6, 5: 1.1, 6: 1.1, 31: 1.0}   # Activ, GatPoly, Cont, NWell
ACTIV_FILL_SPACE = 0.5
CELL_KEEPOUT = 1.5

layout = pya.Layout()
layout.read(input)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{input} has {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu
die = top.bbox()
tile = float(globals().get("tile", 200.0))

# Rows of the DEF, in its own units.
rows = []
with open(layout_def) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
        match = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", line)
        if match:
            rows.append(int(match.group(2)))
rows = sorted(set(rows))
if len(rows) < 2:
    fail(f"{layout_def} has fewer than two rows")
row_height = min(upper - lower for lower, upper in zip(rows, rows[1:])) / def_units
row_origin = rows[0] / def_units


def um(value):
    return int(round(value / dbu))


def shapes_near(layer, datatype, box):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec_touching(index, box))


def top_shapes_near(layer, datatype, box):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.shapes(index)) & pya.Region(box)


# Cell outlines, from the instances' boxes; macros are told by their size.
cell_outlines = pya.Region()
macro_outlines = pya.Region()
for instance in top.each_inst():
    box = instance.bbox()
    cell_outlines.insert(box)
    if box.height() > um(20.0):
        macro_outlines.insert(box)
cell_outlines.merge()
macro_outlines.merge()

# The block's own pins lie in the top cell; the cells' pins below it are no concern here.
pins = pya.Region()
for layer, *_ in METALS.values():
    index = layout.find_layer(layer, PIN_DATATYPE)
    if index is not None:
        pins.insert(top.shapes(index))
pin_keepout = pins.sized(um(PIN_KEEPOUT))
inside = pya.Region(die).sized(-um(EDGE_KEEPOUT))


def fill_cell(name, layer, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(
        pya.Box(-um(width) // 2, -um(height) // 2, um(width) // 2, um(height) // 2))
    return cell


def fill(name, layer, width, height, pitch_x, pitch_y, blocked):
    """Fill the die with rectangles clear of blocked, tile by tile on one raster, and return their count."""
    cell = fill_cell(f"{name}_fill_{width}x{height}", layer, width, height)
    margin = (um(pitch_x) - um(width)) // 2
    footprint = pya.Box(-um(width) // 2 - margin, -um(height) // 2 - margin,
                        um(width) // 2 + margin, um(height) // 2 + margin)
    if pitch_y is ROWS:
        step_y = um(row_height)
        origin = pya.Point(die.left, um(row_origin) + (step_y - footprint.height()) // 2)
    else:
        step_y = um(pitch_y)
        origin = pya.Point(die.left, die.bottom)
    scratch = layout.create_cell(f"{name}_fill_scratch")
    for x in range(die.left, die.right, um(tile)):
        for y in range(die.bottom, die.top, um(tile)):
            box = pya.Box(x, y, min(x + um(tile), die.right), min(y + um(tile), die.top))
            region = (inside & pya.Region(box)) - blocked(box, margin)
            if not region.is_empty():
                scratch.fill_region(region, cell.cell_index(), footprint, pya.Vector(um(pitch_x), 0),
                                    pya.Vector(0, step_y), origin, None, pya.Vector(), None, pya.Box())
    scratch.flatten(True)
    target = layout.layer(layer, FILL_DATATYPE)
    top.shapes(target).insert(scratch.shapes(target))
    count = scratch.shapes(target).size()
    scratch.delete()
    return count


def near(box, distance):
    return box.enlarged(um(distance + 1.0), um(distance + 1.0))


# METAL FILL
for name, (layer, passes) in METALS.items():
    for width, height, pitch_x, pitch_y, keepout in passes:
        def metal_blocked(box, margin, layer=layer, keepout=keepout, name=name):
            grown = near(box, keepout)
            drawn = shapes_near(layer, 0, grown) + shapes_near(layer, PIN_DATATYPE, grown)
            drawn += shapes_near(layer, FILL_DATATYPE, grown)
            blocked = drawn.sized(um(keepout) - margin) + (pin_keepout & pya.Region(grown)).sized(-margin)
            if name in MACRO_LAYERS:
                blocked += (macro_outlines & pya.Region(grown)).sized(um(keepout) - margin)
            return blocked

        started = time.time()
        count = fill(name, layer, width, height, pitch_x, pitch_y, metal_blocked)
        print(f"fill: {name} {count} shapes of {width} x {height} um in {time.time() - started:.0f} s")


# ACTIV FILL
for width, height, pitch_x, pitch_y in ACTIV_PASSES:
    def activ_blocked(box, margin):
        grown = near(box, CELL_KEEPOUT)
        blocked = (cell_outlines & pya.Region(grown)).sized(um(CELL_KEEPOUT) - margin)
        for layer, keepout in ACTIV_KEEPOUT.items():
            blocked += top_shapes_near(layer, 0, grown).sized(um(keepout) - margin)
        blocked += top_shapes_near(ACTIV, FILL_DATATYPE, grown).sized(um(ACTIV_FILL_SPACE) - margin)
        return blocked

    started = time.time()
    count = fill("Activ", ACTIV, width, height, pitch_x, pitch_y, activ_blocked)
    print(f"fill: Activ {count} shapes of {width} x {height} um in {time.time() - started:.0f} s")

# No dates in the library and cell headers, so that a rebuild gives the same file.
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"fill: wrote {output}")
