# ------------------------------------------------------------------
# stream.py      Chip DEF to GDS with pads, SRAMs and atr_corr
# ------------------------------------------------------------------
# klayout -zz -r stream.py -rd design=IN.def -rd gds=OUT.gds
#     -rd map=LAYERS.map -rd lefs="TECH.lef .." -rd layouts="CELLS.gds .."
import sys

import klayout.db as db

# The kit's SRAM layouts refer to bit-cell kits that the kit does not
# ship (RM_IHPSG13_*_BITKIT_*). Those cells stay empty inside the SRAMs,
# which sign-off takes as black boxes. Any other empty cell is an error.
SHIPPED_EMPTY = ("RM_IHPSG13_1P_BITKIT_", "RM_IHPSG13_2P_BITKIT_")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.dbu = 0.001
config.map_file = map
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = layouts.split()
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False
config.produce_pins = True
config.produce_labels = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = True
config.produce_fills = True

layout = db.Layout()
layout.dbu = 0.001
layout.read(design, options)

top = layout.top_cells()
if len(top) != 1:
    print(f"stream: {len(top)} top cells", file=sys.stderr)
    sys.exit(1)
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.cell_index() != top[0].cell_index()
               and not cell.name.startswith(SHIPPED_EMPTY))
if empty:
    print("stream: no layout for " + " ".join(empty[:20]), file=sys.stderr)
    sys.exit(1)

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds, save)
print(f"stream: {top[0].name} written to {gds}, {layout.cells()} cells")
