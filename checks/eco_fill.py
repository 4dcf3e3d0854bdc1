# Usage: klayout -zz -r checks/eco_fill.py -rd before=GDS -rd after=GDS -rd layers=LYP -rd metals="NAME ..."
#        [-rd report=FILE]
# A metal-only ECO keeps every shape below the first metal, and every cell placement, as they were. Metal fill may
# change only where new wires need room; the changes are counted per layer, with the area that they span.
import re
import sys
from xml.etree import ElementTree

import pya


def fail(message):
    print(f"FAIL eco_fill: {message}")
    sys.exit(1)


for name in ("before", "after", "layers", "metals"):
    if name not in globals():
        fail(f"missing -rd {name}=...")

# LAYER NAMES
# The kit's layer table gives each layer's number; every datatype of a metal or via layer counts as metal.
try:
    table = ElementTree.parse(layers)
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the layer table {layers}: {error}")
numbers = {}
for properties in table.iter("properties"):
    purpose = (properties.findtext("name") or "").split(".")[0]
    source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
    if purpose and source:
        numbers.setdefault(int(source.group(1)), purpose)
metal_names = set(metals.split())
missing = metal_names - set(numbers.values())
if missing:
    fail(f"layers not in {layers}: {sorted(missing)}")
metal_numbers = {number for number, name in numbers.items() if name in metal_names}


def load(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


layout_before, top_before = load(before)
layout_after, top_after = load(after)

# PLACEMENTS
# Vias of the routing are cells of their own in the top cell, and may change with the wires.
def placements(layout, top):
    cells = []
    vias = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        (vias if name.startswith("VIA") else cells).append((name, str(instance.trans)))
    return sorted(cells), sorted(vias)


placed_before, vias_before = placements(layout_before, top_before)
placed_after, vias_after = placements(layout_after, top_after)
if placed_before != placed_after:
    lost = sorted(set(placed_before) - set(placed_after))[:5]
    new = sorted(set(placed_after) - set(placed_before))[:5]
    fail(f"cell placements differ: {len(placed_before)} before, {len(placed_after)} after; lost {lost}, new {new}")
print(f"eco_fill: {len(placed_after)} cell placements, all as before")
via_removed = len(set(vias_before) - set(vias_after))
via_added = len(set(vias_after) - set(vias_before))
print(f"eco_fill: routing vias: {via_removed} removed, {via_added} added")

# SHAPES OF THE TOP CELL
def layer_map(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


map_before = layer_map(layout_before)
map_after = layer_map(layout_after)
report_lines = []
faults = []
for key in sorted(set(map_before) | set(map_after)):
    region_before = pya.Region(top_before.shapes(map_before[key])) if key in map_before else pya.Region()
    region_after = pya.Region(top_after.shapes(map_after[key])) if key in map_after else pya.Region()
    removed = region_before - region_after
    added = region_after - region_before
    name = numbers.get(key[0], str(key[0]))
    if removed.is_empty() and added.is_empty():
        continue
    span = (removed + added).bbox()
    dbu = layout_after.dbu
    line = (f"{name} {key[0]}/{key[1]}: {removed.count()} shapes removed, {added.count()} added, "
            f"{(removed.area() + added.area()) * dbu * dbu:.1f} um2 changed within "
            f"({span.left * dbu:.1f}, {span.bottom * dbu:.1f}) to ({span.right * dbu:.1f}, {span.top * dbu:.1f})")
    report_lines.append(line)
    print(f"eco_fill: {line}")
    if key[0] not in metal_numbers:
        faults.append(line)

if "report" in globals():
    open(report, "w").write("\n".join(report_lines) + "\n")
if faults:
    fail(f"{len(faults)} layers below the first metal changed, such as {faults[0]}")
print(f"PASS eco_fill: front-end layers and placements unchanged; {len(report_lines)} metal or via layers changed")
