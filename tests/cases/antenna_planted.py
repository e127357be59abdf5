# ==============================================================================
# antenna_planted.py: four gates with large Metal2 plates, for the strict
# antenna check
# ==============================================================================

# Writes the GDS named on the command line. Each case is one gate of
# 0.2 um2 (GatPoly 0.2 um wide across 1 um of Activ), contacted on the field
# poly, with Metal1, Via1 and a Metal2 plate:
#   x = 10  plate of 60 um2 (ratio 300), no diode: fails
#   x = 40  the same plate, a diode of 1 um2 joined through Metal1: passes
#   x = 70  the same plate, a diode joined only through Metal3: fails in the
#           strict deck, which counts Metal1 and Metal2 without the diode
#   x = 100 plate of 42 um2 (ratio 211): over 200, within the 220 that stands
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("planted")
numbers = {"activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "metal1": (8, 0), "via1": (19, 0),
           "metal2": (10, 0), "via2": (29, 0), "metal3": (30, 0)}
layers = {name: layout.layer(*number) for name, number in numbers.items()}


def draw(layer, x0, y0, x1, y1):
    top.shapes(layers[layer]).insert(db.DBox(x0, y0, x1, y1))


def gate(x, plate_width):
    draw("activ", x, 10.0, x + 2.0, 11.0)
    draw("gatpoly", x + 0.9, 9.5, x + 1.1, 13.0)
    draw("cont", x + 0.92, 12.52, x + 1.08, 12.68)
    draw("metal1", x + 0.8, 12.3, x + 1.2, 12.9)
    draw("via1", x + 0.905, 12.505, x + 1.095, 12.695)
    draw("metal2", x + 0.5, 12.3, x + 0.5 + plate_width, 18.3)


def diode(x):
    draw("activ", x, 10.0, x + 1.0, 11.0)
    draw("cont", x + 0.42, 10.42, x + 0.58, 10.58)
    draw("metal1", x + 0.2, 10.2, x + 0.8, 10.8)


gate(10.0, 10.0)

gate(40.0, 10.0)
diode(44.0)
draw("metal1", 40.8, 12.3, 44.8, 12.9)
draw("metal1", 44.2, 10.2, 44.8, 12.9)

gate(70.0, 10.0)
diode(82.0)
draw("via1", 82.405, 10.405, 82.595, 10.595)
draw("metal2", 82.2, 10.2, 82.8, 10.8)
draw("via2", 82.405, 10.405, 82.595, 10.595)
draw("metal3", 78.5, 10.2, 82.8, 10.8)
draw("metal3", 78.5, 10.2, 79.1, 15.0)
draw("via2", 78.705, 14.505, 78.895, 14.695)

gate(100.0, 7.0)

layout.write(sys.argv[1])
