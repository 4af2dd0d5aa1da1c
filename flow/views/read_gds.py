# ------------------------------------------------------------------
# read_gds.py      Hand-off GDS read back, against its LEF outline
# ------------------------------------------------------------------
# klayout -zz -r read_gds.py -rd gds=FILE.gds -rd top=NAME -rd lef=FILE.lef
import re
import sys

import klayout.db as db

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
failures = 0


def item(ok, name, detail):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL':5} {name:34} {detail}")


item(tops == [top], f"gds/{top}", f"top cells {' '.join(tops) or 'none'}, {layout.cells()} cells")

# The die outline of the LEF must hold the whole layout.
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", open(lef).read(), re.M)
if tops == [top] and size:
    box = layout.top_cell().dbbox()
    width, height = float(size.group(1)), float(size.group(2))
    inside = box.left >= -0.001 and box.bottom >= -0.001 \
        and box.right <= width + 0.001 and box.top <= height + 0.001
    item(inside, f"gds/{top}/outline",
         f"layout ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}) um, LEF {width:.3f} x {height:.3f} um")
else:
    item(False, f"gds/{top}/outline", "no single top cell, or no SIZE in the LEF")

sys.exit(1 if failures else 0)
