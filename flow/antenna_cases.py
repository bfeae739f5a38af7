import pya

# klayout -zz -r flow/antenna_cases.py -rd cells=STDCELL_GDS -rd output=GDS
#
# Two small layouts for the strict antenna check, each with one sg13g2_inv_1
# from the kit's cell GDS:
#   antenna_bad   a 0.5 x 400 um Metal2 strip on the inverter's input through
#                 one Via1, 200 um2 of metal on a 0.2418 um2 gate (ratio about
#                 830, against the rule's 200), with no diode: must fail
#   antenna_good  the same via with a 0.5 x 2 um Metal2 stub (ratio about 4):
#                 must pass
# The input pin A of sg13g2_inv_1 is Metal1 0.31 1.52 0.625 1.85 in the kit's
# LEF; the via sits at its centre.
METAL2 = (10, 0)
VIA1 = (19, 0)

library = pya.Layout()
library.read(cells)
layout = pya.Layout()
layout.dbu = library.dbu
inverter = layout.create_cell("sg13g2_inv_1")
source = library.cell("sg13g2_inv_1")
if source is None:
    raise RuntimeError("sg13g2_inv_1 is not in the cell GDS")
inverter.copy_tree(source)
if inverter.bbox().empty():
    raise RuntimeError("sg13g2_inv_1 copied empty")


def um(value):
    return round(value / layout.dbu)


def case(name, length):
    top = layout.create_cell(name)
    top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans()))
    via = layout.layer(*VIA1)
    metal2 = layout.layer(*METAL2)
    cx, cy = 0.4675, 1.685
    top.shapes(via).insert(pya.Box(um(cx - 0.095), um(cy - 0.095), um(cx + 0.095), um(cy + 0.095)))
    top.shapes(metal2).insert(pya.Box(um(cx + 0.25 - length), um(cy - 0.25), um(cx + 0.25), um(cy + 0.25)))


case("antenna_bad", 400.0)
case("antenna_good", 2.0)
layout.write(output)
print(f"antenna cases written to {output}")
