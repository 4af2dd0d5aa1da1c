# ------------------------------------------------------------------
# fill_front.py      Activ and GatPoly fill of the chip in tiles
# ------------------------------------------------------------------
# klayout -zz -r fill_front.py -rd input=IN.gds -rd output=OUT.gds

import klayout.db as db

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)

# One tile is 5.0 x 7.0 um: an Activ square of 3.4 um, and above it a
# GatPoly bar of 3.6 x 1.4 um, 1.1 um from the Activ squares of its own
# tile and of the tile above.
TILE = (5.0, 7.0)
ACTIV_BOX = (0.8, 0.0, 4.2, 3.4)
GATPOLY_BOX = (0.7, 4.5, 4.3, 5.9)

# Cell outlines stand in for their drawn front end. This margin covers
# the largest fill spacing to Activ, GatPoly, Cont and NWell (1.1 um).
KEEP_OUT = 1.1

# The seal ring draws Activ and GatPoly up to its inner edge, so the
# fill stays this far inside it.
SEAL_KEEP_OUT = 5.0

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


def box(corners):
    return db.Box(*[to_dbu(value) for value in corners])


# --- Fill area ----------------------------------------------------
seal_layer = layout.find_layer(*EDGE_SEAL)
if seal_layer is None:
    raise SystemExit("no seal ring (39/0) in the layout")
seal = db.Region(top.begin_shapes_rec(seal_layer)).merged()
inside = seal.holes()

outlines = db.Region()
for instance in top.each_inst():
    if instance.cell.name.lower().startswith("sealring"):
        continue
    outlines.insert(instance.bbox())
outlines.merge()

area = inside.sized(-to_dbu(SEAL_KEEP_OUT)) - outlines.sized(to_dbu(KEEP_OUT))

# --- Tiles --------------------------------------------------------
tile = layout.create_cell("atr_front_fill")
tile.shapes(layout.layer(*ACTIV_FILL)).insert(box(ACTIV_BOX))
tile.shapes(layout.layer(*GATPOLY_FILL)).insert(box(GATPOLY_BOX))

tile_box = db.Box(0, 0, to_dbu(TILE[0]), to_dbu(TILE[1]))
top.fill_region(area, tile.cell_index(), tile_box, None)

count = sum(1 for instance in top.each_inst() if instance.cell_index == tile.cell_index())
print(f"front-end fill: {count} tiles in {area.area() * dbu * dbu / 1e6:.3f} mm2")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
