# Usage: klayout -zz -r tests/cases/topmetal2_shape.py -rd output=GDS
import pya

# A block that holds one TopMetal2 square, on the fill datatype in a cell below
# the top, where a look at the top cell's drawing layer alone would miss it. The
# top cell also holds a TopMetal1 strap, so that the square is the only fault.
TOPMETAL1 = (126, 0)
TOPMETAL2_FILL = (134, 22)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_shape")
fill = layout.create_cell("topmetal2_shape_fill")

top.shapes(layout.layer(*TOPMETAL1)).insert(pya.DBox(0.0, 0.0, 10.0, 100.0))
fill.shapes(layout.layer(*TOPMETAL2_FILL)).insert(pya.DBox(-2.5, -2.5, 2.5, 2.5))
top.insert(pya.DCellInstArray(fill.cell_index(), pya.DTrans(pya.DVector(50.0, 50.0))))

layout.write(output)
print(f"topmetal2_shape: wrote {output}")
