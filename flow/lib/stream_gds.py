# ------------------------------------------------------------------
# stream_gds.py      DEF to GDS with the kit's cell layouts
# ------------------------------------------------------------------
# klayout -zz -r flow/lib/stream_gds.py -rd design=IN.def -rd gds=OUT.gds
#     -rd map=LAYERS.map -rd lefs="TECH.lef CELLS.lef .." -rd layouts="CELLS.gds .."
import sys

import klayout.db as db

# ------------------------------------------------------------------
# Reader settings
# ------------------------------------------------------------------
# Every cell is taken from its GDS (FOREIGN), never drawn from LEF.
# Pins go to the map's pin datatype with their names as text, which
# LVS needs to find the ports.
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

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
# A cell that no layout file holds comes out empty, and a DEF read
# without its vias loses them with a warning only.
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"stream_gds: {len(top)} top cells")
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.cell_index() != top[0].cell_index())
if empty:
    sys.exit("stream_gds: no layout for " + " ".join(empty[:20]))

# No time stamps, so that the same DEF always gives the same file.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds, save)
print(f"stream_gds: {top[0].name} written to {gds}, {layout.cells()} cells")
