# ------------------------------------------------------------------
# tm2_wide_space_pairs.py      Bad input of the TM2.bR check
# ------------------------------------------------------------------
# Writes a small GDS of four pairs of TopMetal2 bars (layer 134/0),
# of which only the first breaks TM2.bR:
#   1. 10 um wide, 100 um run, 4.0 um apart   marker at (50.00, 12.00)
#   2. 10 um wide, 100 um run, 5.0 um apart   meets the rule
#   3.  4 um wide, 100 um run, 4.0 um apart   neither line wider than 5 um
#   4. 10 um wide,  40 um run, 4.0 um apart   run not over 50 um
# The check must fail on that marker alone. Run it in KLayout:
#   klayout -b -r tm2_wide_space_pairs.py -rd out=FILE.gds
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_pairs")
metal = layout.layer(134, 0)
bars = [
    (0, 0, 100, 10), (0, 14, 100, 24),
    (0, 100, 100, 110), (0, 115, 100, 125),
    (0, 200, 100, 204), (0, 208, 100, 212),
    (200, 0, 240, 10), (200, 14, 240, 24),
]
for x0, y0, x1, y1 in bars:
    top.shapes(metal).insert(db.DBox(x0, y0, x1, y1))
layout.write(out)  # noqa: F821 (given with -rd out=FILE)
