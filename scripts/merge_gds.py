# Usage: klayout -zz -r scripts/merge_gds.py -rd layout_def=DEF -rd tech=LYT -rd lefs="LEF ..." -rd gds="GDS ..."
#        -rd out=GDS [-rd allow_empty=REGEX]
import re
import sys
from pathlib import Path

import pya


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


for name in ("layout_def", "tech", "lefs", "gds", "out"):
    if name not in globals():
        fail(f"missing -rd {name}=...")

empty_allowed = re.compile(globals().get("allow_empty", "") or "(?!)")

# LEF AND DEF READER
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = str(Path(technology.base_path()) / config.map_file)
config.lef_files = [str(Path(path).resolve()) for path in lefs.split()]
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# Cells come from the kit's GDS by name: the LEF views give only pins and obstructions.
libraries = []
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(layout_def, options)

# TOP CELL
design = None
with open(layout_def) as text:
    for line in text:
        match = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
        if match:
            design = match.group(1)
            break
if design is None:
    fail(f"no DESIGN statement in {layout_def}")
top = layout.cell(design)
if top is None:
    fail(f"the DEF made no cell {design}")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Every cell that the design places must have a layout.
missing = []
for cell_index in top.called_cells():
    cell = layout.cell(cell_index)
    if cell.is_empty() and cell.child_instances() == 0 and not empty_allowed.match(cell.name):
        missing.append(cell.name)
if missing:
    fail(f"no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# No dates in the library and cell headers, so that a rebuild gives the same file.
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"merge_gds: wrote {out} with top cell {design}, {len(list(top.called_cells()))} cells below it")
