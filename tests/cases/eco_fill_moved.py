# Usage: klayout -zz -r tests/cases/eco_fill_moved.py -rd before=GDS -rd after=GDS
import pya

# Two blocks that differ as a metal-only ECO may, by a Metal2 wire and a Metal2 fill square that gave way to it,
# and also by one Activ fill square moved by 0.5 um, which no metal-only change may do.
METAL2 = (10, 0)
METAL2_FILL = (10, 22)
ACTIV_FILL = (1, 22)


def block(path, after):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco_fill_moved")
    cell = layout.create_cell("sg13g2_inv_1")
    cell.shapes(layout.layer(*METAL2)).insert(pya.DBox(0.0, 0.0, 1.0, 3.0))
    top.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(pya.DVector(20.0, 20.0))))
    top.shapes(layout.layer(*ACTIV_FILL)).insert(pya.DBox(0.0, 0.0, 4.0, 4.0).moved(0.5 if after else 0.0, 0.0))
    if after:
        top.shapes(layout.layer(*METAL2)).insert(pya.DBox(30.0, 0.0, 30.2, 40.0))
    else:
        top.shapes(layout.layer(*METAL2_FILL)).insert(pya.DBox(28.0, 10.0, 32.0, 14.0))
    layout.write(path)


block(before, False)
block(after, True)
print(f"eco_fill_moved: wrote {before} and {after}")
