# Usage: klayout -zz -r checks/topmetal2.py -rd gds=GDS -rd layers=LYP
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya


def fail(message):
    print(f"FAIL topmetal2: {message}")
    sys.exit(1)


for name in ("gds", "layers"):
    if name not in globals():
        fail(f"missing -rd {name}=...")

# LAYER NUMBER
# Every purpose of TopMetal2 in the kit's layer table (drawing, pin, fill and the rest) shares one GDS layer
# number, and every datatype of it counts.
try:
    table = ElementTree.parse(layers)
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the layer table {layers}: {error}")
numbers = set()
for properties in table.iter("properties"):
    purpose = (properties.findtext("name") or "").split(".")[0]
    source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
    if purpose == "TopMetal2" and source:
        numbers.add(int(source.group(1)))
if len(numbers) != 1:
    fail(f"the layer table {layers} gives TopMetal2 {len(numbers)} layer numbers")
number = numbers.pop()

# LAYOUT
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds} has {len(tops)} top cells")
top = tops[0]
if top.bbox().empty():
    fail(f"{gds} holds no shape below its top cell {top.name}")

# SHAPES ON TOPMETAL2
# Shapes are counted once for each placement, in the top cell and every cell below it, so that a kit cell or
# macro that brings TopMetal2 with it is named.
datatypes = set()
holders = {}
count = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != number:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        datatypes.add(info.datatype)
        holder = layout.cell(shapes.cell_index()).name
        holders[holder] = holders.get(holder, 0) + 1
        count += 1
        shapes.next()

cells = len(top.called_cells())
below = "1 cell" if cells == 1 else f"{cells} cells"
scope = f"on layer {number}, every datatype, in {top.name} and the {below} below it"
if count == 0:
    print(f"PASS topmetal2: 0 shapes {scope}")
    sys.exit(0)
ranked = sorted(holders.items(), key=lambda item: (-item[1], item[0]))
named = ", ".join(f"{name} ({held})" for name, held in ranked[:5])
if len(ranked) > 5:
    named += f" and {len(ranked) - 5} more cells"
plural = "" if count == 1 else "s"
fail(f"{count} shape{plural} {scope}, datatypes {sorted(datatypes)}, held by {named}")
