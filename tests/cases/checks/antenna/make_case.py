# Generates antenna_case.gds, the bad input of checks/antenna.py: $PYTHON_EXE make_case.py [OUT]

import sys
from pathlib import Path

import klayout.db as kdb

# layers as the kit's antenna deck reads them
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)

VIA = 0.19

layout = kdb.Layout()
layout.dbu = 0.001
layers = {spec: layout.layer(*spec) for spec in (ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1)}


def draw(cell, spec, left, bottom, right, top, net=None):
    box = kdb.DBox(left, bottom, right, top)
    if net is None:
        cell.shapes(layers[spec]).insert(box)
    else:
        # The flow's GDS carries each routed shape's net name as property 1.
        cell.shapes(layers[spec]).insert(box, layout.properties_id([[1, net]]))


# gate cell
gate = layout.create_cell("nmos_gate")
draw(gate, ACTIV, 0, 0, 1.2, 1.0)
draw(gate, GATPOLY, 0.535, -0.3, 0.665, 1.4)
draw(gate, GATPOLY, 0.44, 1.3, 0.76, 1.62)
draw(gate, CONT, 0.52, 1.38, 0.68, 1.54)
draw(gate, METAL1, 0.45, 1.32, 0.75, 1.6)

# diode cell: 1 um2 of n-type active, contacted
diode = layout.create_cell("n_diode")
draw(diode, ACTIV, 0, 0, 1.0, 1.0)
draw(diode, CONT, 0.42, 0.42, 0.58, 0.58)
draw(diode, METAL1, 0.3, 0.3, 0.7, 0.7)

top = layout.create_cell("antenna_case")


def place(cell, x, y):
    top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(kdb.DVector(x, y))))


def via1(x, y, net):
    draw(top, VIA1, x - VIA / 2, y - VIA / 2, x + VIA / 2, y + VIA / 2, net)
    draw(top, METAL1, x - 0.15, y - 0.15, x + 0.15, y + 0.15, net)
    draw(top, METAL2, x - 0.15, y - 0.15, x + 0.15, y + 0.15, net)


# long_wire: Metal1 riser, then 300 um of Metal2
place(gate, 0, 0)
draw(top, METAL1, 0.5, 1.4, 0.7, 2.8, "long_wire")
via1(0.6, 2.7, "long_wire")
draw(top, METAL2, 0.5, 2.6, 300.5, 2.8, "long_wire")

# short_wire: 10 um of Metal1
place(gate, 0, 20)
draw(top, METAL1, 0.5, 21.4, 0.7, 22.8, "short_wire")
draw(top, METAL1, 0.5, 22.6, 10.5, 22.8, "short_wire")

# high_diode: 200 um of Metal1, diode bridged in on Metal2
place(gate, 0, 40)
draw(top, METAL1, 0.5, 41.4, 0.7, 42.8, "high_diode")
draw(top, METAL1, 0.5, 42.6, 200.5, 42.8, "high_diode")
place(diode, 203.0, 42.2)
via1(200.35, 42.7, "high_diode")
via1(203.5, 42.7, "high_diode")
draw(top, METAL2, 200.2, 42.6, 203.65, 42.8, "high_diode")

# low_diode: the same Metal1, diode joined on Metal1
place(gate, 0, 60)
draw(top, METAL1, 0.5, 61.4, 0.7, 62.8, "low_diode")
draw(top, METAL1, 0.5, 62.6, 203.6, 62.8, "low_diode")
place(diode, 203.0, 62.2)

out = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent / "antenna_case.gds"
options = kdb.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(str(out), options)
print(f"wrote {out}")
