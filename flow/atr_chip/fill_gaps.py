# ------------------------------------------------------------------
# fill_gaps.py      Small metal fill between cells, Metal1 to Metal3
# ------------------------------------------------------------------
# klayout -zz -r fill_gaps.py -rd input=IN.gds -rd output=OUT.gds

import klayout.db as db

# The kit's fill bars (5 x 2 um) do not fit between the rails over the
# filler cells, and the cell columns beside the macros stay just under
# the 25% local density of Metal1 and Metal2. Squares of 1.6 um, 0.6 um
# apart, go into what is left, at least 0.72 um from any other metal.
# The band between the rails is 2.5 um, so larger tiles miss the rows.
# Metal3 gets the same squares, since the kit's fill left it at 22% in
# 800 um windows in the south-east of the core (run 036).
LAYERS = {
    "Metal1": ((8, 0), (8, 2), (8, 22)),
    "Metal2": ((10, 0), (10, 2), (10, 22)),
    "Metal3": ((30, 0), (30, 2), (30, 22)),
}
SQUARE = 1.6
PITCH = 2.2
CLEARANCE = 0.42
EDGE_SEAL = (39, 0)

# Cells whose outlines are kept out: the macros and the pad ring.
KEEP_OUT_PREFIXES = ("RM_IHPSG13", "atr_corr", "sg13g2_IO", "sg13g2_Corner",
                     "sg13g2_Filler", "bondpad")

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


seal = db.Region(top.begin_shapes_rec(layout.find_layer(*EDGE_SEAL))).merged()
inside = seal.holes()

blocked = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith(KEEP_OUT_PREFIXES):
        blocked.insert(instance.bbox())
area = inside.sized(-to_dbu(1.0)) - blocked.merged().sized(to_dbu(1.0))

tile_box = db.Box(0, 0, to_dbu(PITCH), to_dbu(PITCH))
margin = to_dbu((PITCH - SQUARE) / 2)

for name, (drawing, pin, filler) in LAYERS.items():
    metal = db.Region()
    for layer in (drawing, pin, filler):
        index = layout.find_layer(*layer)
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            for prefix in KEEP_OUT_PREFIXES:
                shapes.unselect_cells(prefix + "*")
            metal += db.Region(shapes)
    free = area - metal.merged().sized(to_dbu(CLEARANCE))

    tile = layout.create_cell(f"atr_gap_fill_{name}")
    tile.shapes(layout.layer(*filler)).insert(
        db.Box(margin, margin, to_dbu(PITCH) - margin, to_dbu(PITCH) - margin))
    before = free.area()
    top.fill_region(free, tile.cell_index(), tile_box, None)
    print(f"{name}: free area {before * dbu * dbu / 1e6:.3f} mm2 filled in squares")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
