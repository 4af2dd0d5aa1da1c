# ------------------------------------------------------------------
# picture_change.py      The change's cells among the host's cells
# ------------------------------------------------------------------
# klayout -zz -r flow/atr_chip_eco/picture_change.py -rd def_path=DEF
#     -rd lef=CELL_LEF -rd png=PNG -rd area="x0 y0 x1 y1"
import re

import pya

cell_sizes = {}
macro = None
for line in open(lef):
    found = re.match(r"\s*MACRO\s+(\S+)", line)
    if found:
        macro = found.group(1)
    found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
    if found and macro:
        cell_sizes[macro] = (float(found.group(1)), float(found.group(2)))

x0, y0, x1, y1 = (float(value) for value in area.split())
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("change")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["start", "new", "filler"], 1)}

units = 1000.0
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
in_components = False
counts = {"start": 0, "new": 0, "filler": 0}
for line in open(def_path):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    if line.startswith("COMPONENTS"):
        in_components = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    if not in_components:
        continue
    found = placed.match(line)
    if not found or found.group(2) not in cell_sizes:
        continue
    name, master = found.group(1), found.group(2)
    x, y = int(found.group(3)) / units, int(found.group(4)) / units
    if x > x1 or y > y1 or x < x0 - 20 or y < y0 - 4:
        continue
    width, height = cell_sizes[master]
    if name.startswith("change_fill") or master.startswith("sg13g2_fill"):
        kind = "filler"
    elif name.startswith("change_") or name.startswith("u_host.dropped_count"):
        kind = "new"
    else:
        kind = "start"
    counts[kind] += 1
    box = pya.DBox(x + 0.05, y + 0.05, x + width - 0.05, y + height - 0.05)
    top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.max_hier()
for kind, color in (("start", 0x9a9a9a), ("new", 0xe02020), ("filler", 0xf4f4f4)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(kind) + 1}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(png, 440, 600)
print(f"picture_change: {counts['new']} new cells, {counts['start']} start cells, {counts['filler']} fillers in view")
