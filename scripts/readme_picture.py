import sys

import pya


def fail(message):
    print(f"readme_picture: {message}", file=sys.stderr)
    sys.exit(1)


for name in ("gds", "output"):
    if name not in globals():
        fail(f"missing -rd {name}=...")

source = pya.Layout()
source.read(gds)
top = source.top_cell()
die = top.bbox()

# SIMPLIFIED LAYOUT
# The picture is drawn from a small layout of outlines and straps, because the GDS with fill has over a million
# shapes that turn to noise at a few microns a pixel.
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")


def layer(name, number):
    return picture.layer(number, 0, name)


outline_layer = layer("die", 1)
filler_layer = layer("fill and decap cells", 2)
logic_layer = layer("logic cells", 3)
sram_layer = layer("SRAMs", 4)
metal5_layer = layer("Metal5 straps", 5)
topmetal1_layer = layer("TopMetal1 straps and ring", 6)
tap_layer = layer("supply taps", 7)

canvas.shapes(outline_layer).insert(die)

# CELLS
logic = pya.Region()
filler = pya.Region()
srams = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13"):
        canvas.shapes(sram_layer).insert(instance.bbox())
        srams += 1
    elif name.startswith(("sg13g2_fill", "sg13g2_decap")):
        filler.insert(instance.bbox())
    elif name.startswith("sg13g2_"):
        logic.insert(instance.bbox())
if srams == 0 or logic.is_empty():
    fail(f"no SRAM or standard cell found in {gds}")
canvas.shapes(filler_layer).insert(filler.merged())
canvas.shapes(logic_layer).insert(logic.merged())

# POWER GRID
# Straps are told from signal wires by width: every supply shape on these layers is 3 um or wider, and no signal
# wire is wider than 2 um.
strap_width = round(2.0 / source.dbu)
straps = 0
for (number, datatype), target in (((67, 0), metal5_layer), ((126, 0), topmetal1_layer)):
    index = source.find_layer(number, datatype)
    if index is None:
        fail(f"no layer {number}/{datatype} in {gds}")
    for shape in top.shapes(index).each():
        if shape.is_path() and shape.path.width >= strap_width:
            canvas.shapes(target).insert(shape.path)
            straps += 1
        elif shape.is_box() and min(shape.box.width(), shape.box.height()) >= strap_width:
            # The supply pins at the taps are the only boxes this wide on TopMetal1. They are drawn 30 um
            # square to stay visible at a few microns a pixel.
            if number == 126:
                center = shape.box.center()
                half = round(15.0 / source.dbu)
                canvas.shapes(tap_layer).insert(pya.Box(center.x - half, center.y - half, center.x + half, center.y + half))
            else:
                canvas.shapes(target).insert(shape.box)
            straps += 1
if straps == 0:
    fail(f"no power strap found in {gds}")

# VIEW
# Fill and decap cells are faint, so the logic stands out in the rows between the SRAMs.
styles = (
    (filler_layer, 0xe4e4e4, 0xe4e4e4, 0),
    (logic_layer, 0x6f8fb3, 0x6f8fb3, 0),
    (sram_layer, 0xf0cf9a, 0x8a5a1c, 0),
    (metal5_layer, 0xb07a3a, 0xb07a3a, 0),
    (topmetal1_layer, 0x2f6b2f, 0x2f6b2f, 0),
    (tap_layer, 0xd01c1c, 0xd01c1c, 0),
    (outline_layer, 0x000000, 0x000000, 1),
)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, fill, frame, hollow in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(index).layer}/0@1"
    node.name = picture.get_info(index).name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if hollow else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# A margin of 1% keeps the die's frame inside the picture.
picture_width = int(globals().get("width", "800"))
area = pya.DBox(die.to_dtype(source.dbu)).enlarged(die.width() * source.dbu * 0.01)
picture_height = round(picture_width * area.height() / area.width())
view.zoom_box(area)
view.save_image_with_options(output, picture_width, picture_height, 1, 3, 0, area, False)
print(f"readme_picture: {output}, {picture_width} x {picture_height} pixels, {srams} SRAMs, {straps} strap shapes")
