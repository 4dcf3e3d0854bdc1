# Usage: klayout -zz -r scripts/eco_picture.py -rd gds=GDS -rd marks=TSV -rd output=PNG [-rd detail=PNG]
import sys

import pya


def fail(message):
    print(f"eco_picture: {message}", file=sys.stderr)
    sys.exit(1)


for name in ("gds", "marks", "output"):
    if name not in globals():
        fail(f"missing -rd {name}=...")

# MARKS
spares = []
endpoints = []
links = []
for line in open(marks):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "spare":
        spares.append((fields[1], float(fields[2]), float(fields[3])))
    elif fields[0] == "endpoint":
        endpoints.append((fields[1], float(fields[2]), float(fields[3])))
    elif fields[0] == "link":
        links.append(tuple(float(value) for value in fields[2:6]))
    else:
        fail(f"unknown mark '{line.strip()}'")
if not spares or not endpoints:
    fail(f"no spare gate or endpoint in {marks}")

# VIEW
view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
top = view.cellview(0).layout().top_cell()
die = top.dbbox()


def mark(box, color, width):
    marker = pya.Marker(view)
    marker.set(box)
    marker.color = color
    marker.frame_color = color
    marker.line_width = width
    marker.dither_pattern = 1
    view_markers.append(marker)


def draw(size, width):
    for x, y in (point[1:] for point in spares):
        mark(pya.DBox(x - size, y - size, x + size, y + size), 0xff2020, width)
    for x, y in (point[1:] for point in endpoints):
        mark(pya.DBox(x - size, y - size, x + size, y + size), 0xffff00, width)
    for x0, y0, x1, y1 in links:
        marker = pya.Marker(view)
        marker.set(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], 0))
        marker.color = 0xffffff
        marker.line_width = max(1, width // 2)
        view_markers.append(marker)


# Spare gates in red, the registers that they now feed in yellow, joined by white lines.
view_markers = []
draw(25.0, 4)
view.zoom_box(die)
view.save_image(output, 1600, round(1600 * die.height() / die.width()))
print(f"eco_picture: {output}, {len(spares)} spare gates and {len(endpoints)} endpoints marked")

if "detail" in globals():
    view_markers = []
    view.clear_markers() if hasattr(view, "clear_markers") else None
    points = [point[1:] for point in spares + endpoints]
    area = pya.DBox(min(x for x, _ in points) - 60, min(y for _, y in points) - 60,
                    max(x for x, _ in points) + 60, max(y for _, y in points) + 60)
    draw(4.0, 3)
    view.zoom_box(area)
    view.save_image(detail, 1600, round(1600 * area.height() / area.width()))
    print(f"eco_picture: {detail}, area {area}")
