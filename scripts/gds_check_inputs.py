# ==============================================================================
# gds_check_inputs.py : small layouts that the GDS checks must pass and fail
# ==============================================================================
# $PYTHON_EXE scripts/gds_check_inputs.py OUT_DIR
#
# Writes, in sky130 GDS layers, each with the top cell 'top':
#   antenna_bad.gds   a gate whose 200 um met1 wire reaches no diffusion
#                     (side-area ratio about 1,870 against 400)
#   antenna_late.gds  the same wire with a driver joined to it only on met2,
#                     which does not protect the met1
#   antenna_good.gds  the same wire with a driver's drain on its met1
#   via_bad.gds       two overlapping via3 cuts, which merge into one cut
#                     that is not a rectangle (rule via3.1), with a met4 pin
#   via_good.gds      one via3 cut, with the same pin
# These files are generated; nothing else writes them.

import os
import sys

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit("usage: gds_check_inputs.py OUT_DIR")
out_dir = sys.argv[1]
os.makedirs(out_dir, exist_ok=True)


def new_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    return layout, layout.create_cell("top")


def box(layout, cell, number, datatype, x1, y1, x2, y2):
    cell.shapes(layout.layer(number, datatype)).insert(db.DBox(x1, y1, x2, y2))


def gate_with_wire(layout, cell):
    box(layout, cell, 65, 20, 0.0, 0.0, 1.0, 0.5)      # diff
    box(layout, cell, 66, 20, 0.4, -0.2, 0.55, 0.7)    # poly across it: 0.075 um2 of gate
    box(layout, cell, 66, 20, 0.4, 0.7, 0.75, 1.0)     # poly pad
    box(layout, cell, 66, 44, 0.5, 0.75, 0.67, 0.92)   # licon
    box(layout, cell, 67, 20, 0.4, 0.7, 0.8, 1.0)      # li1
    box(layout, cell, 67, 44, 0.5, 0.75, 0.67, 0.92)   # mcon
    box(layout, cell, 68, 20, 0.4, 0.7, 200.4, 1.0)    # met1, 200 um


def driver(layout, cell, x):
    box(layout, cell, 65, 20, x, 0.0, x + 1.0, 0.5)
    box(layout, cell, 66, 44, x + 0.3, 0.1, x + 0.47, 0.27)
    box(layout, cell, 67, 20, x, 0.0, x + 1.3, 1.0)
    box(layout, cell, 67, 44, x + 0.5, 0.75, x + 0.67, 0.92)


layout, cell = new_layout()
gate_with_wire(layout, cell)
layout.write(os.path.join(out_dir, "antenna_bad.gds"))

layout, cell = new_layout()
gate_with_wire(layout, cell)
driver(layout, cell, 202.0)
box(layout, cell, 68, 20, 202.4, 0.7, 203.0, 1.0)     # the driver's own met1
box(layout, cell, 68, 44, 202.5, 0.77, 202.65, 0.92)  # via up from it
box(layout, cell, 68, 44, 200.1, 0.77, 200.25, 0.92)  # via up from the wire
box(layout, cell, 69, 20, 200.0, 0.7, 202.8, 1.0)     # met2 joining them
layout.write(os.path.join(out_dir, "antenna_late.gds"))

layout, cell = new_layout()
gate_with_wire(layout, cell)
driver(layout, cell, 199.0)
layout.write(os.path.join(out_dir, "antenna_good.gds"))

for name, overlap in (("via_bad.gds", True), ("via_good.gds", False)):
    layout, cell = new_layout()
    box(layout, cell, 70, 20, 0.0, 0.0, 2.0, 2.0)
    box(layout, cell, 71, 20, 0.0, 0.0, 2.0, 2.0)
    box(layout, cell, 70, 44, 0.5, 0.5, 0.7, 0.7)
    if overlap:
        box(layout, cell, 70, 44, 0.6, 0.6, 0.8, 0.8)
    box(layout, cell, 71, 16, 1.0, 1.0, 1.5, 1.5)
    layout.write(os.path.join(out_dir, name))

print("gds_check_inputs: 5 layouts written to %s" % out_dir)
