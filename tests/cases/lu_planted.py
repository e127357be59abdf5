# ==============================================================================
# lu_planted.py: a layout with three abutted ties too long for LU.c1
# ==============================================================================

# Writes the GDS named on the command line, 600 x 100 um, so that tiles of
# 300 um meet at x = 300 um. Each tie is 20 um of P+ Activ abutting N+ Activ
# whose only contact sits at one end, and LU.c1 flags the 13.45 um beyond
# 6 um of that contact. The second tie crosses the tile edge.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("planted")
layers = {"activ": (1, 0), "cont": (6, 0), "nsd": (7, 0), "psd": (14, 0)}
layers = {name: layout.layer(*number) for name, number in layers.items()}


def draw(layer, x0, y0, x1, y1):
    top.shapes(layers[layer]).insert(db.DBox(x0, y0, x1, y1))


for x in (10.0, 290.0, 500.0):
    draw("activ", x, 10.0, x + 20.0, 11.0)
    draw("psd", x - 0.3, 9.7, x + 20.3, 11.0)
    draw("activ", x, 11.0, x + 20.0, 12.0)
    draw("nsd", x - 0.3, 11.0, x + 20.3, 12.3)
    draw("cont", x + 0.3, 11.4, x + 0.46, 11.56)

# Corners of the outline
for x, y in ((0.0, 0.0), (599.0, 99.0)):
    draw("activ", x, y, x + 1.0, y + 1.0)
    draw("nsd", x, y, x + 1.0, y + 1.0)

layout.write(sys.argv[1])
