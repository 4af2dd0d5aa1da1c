# ------------------------------------------------------------------
# picture_spares.py      Placed cells with spare islands marked
# ------------------------------------------------------------------
# klayout -zz -r scripts/picture_spares.py -rd def_path=DEF
#     -rd lefs="CELL_LEF MACRO_LEF.." -rd png=PNG -rd pixels=WIDTH
import re

import pya

sizes = {}
macro = None
for lef in lefs.split():
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            macro = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and macro:
            sizes[macro] = (float(found.group(1)), float(found.group(2)))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
kinds = ["cell", "macro", "spare", "revision"]
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}

# Components, with the orientation's effect on the outline
units = 1000.0
die = None
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
counts = dict.fromkeys(kinds, 0)
in_components = False
for line in open(def_path):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    found = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
    if found:
        die = [int(value) / units for value in found.groups()]
    if line.startswith("COMPONENTS"):
        in_components = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    if not in_components:
        continue
    found = placed.match(line)
    if not found or found.group(2) not in sizes:
        continue
    name, master, orient = found.group(1), found.group(2), found.group(5)
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_Filler") or master.startswith("sg13g2_Corner"):
        continue
    x, y = int(found.group(3)) / units, int(found.group(4)) / units
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if name.startswith("spare_"):
        kind = "spare"
    elif "u_revision" in name:
        kind = "revision"
    elif width > 20 and height > 20:
        kind = "macro"
    else:
        kind = "cell"
    counts[kind] += 1
    top.shapes(layers[kind]).insert(pya.DBox(x, y, x + width, y + height))

# Marked cells are drawn again as larger boxes, so a few um of cell
# still show at the picture's scale.
x0, y0, x1, y1 = die
mark = max(x1 - x0, y1 - y0) / 150
for kind in ("spare", "revision"):
    region = pya.Region(top.begin_shapes_rec(layers[kind]))
    top.shapes(layers[kind]).insert(region.sized(int(mark / layout.dbu)).merged())

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for kind, color in (("cell", 0xb0b0b0), ("macro", 0x6070a0), ("spare", 0xe02020), ("revision", 0x2040e0)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{kinds.index(kind) + 1}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if kind != "macro" else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.zoom_box(pya.DBox(x0, y0, x1, y1))
columns = int(pixels)
view.save_image(png, columns, max(100, int(columns * (y1 - y0) / (x1 - x0))))
print(f"picture_spares: {counts['spare']} spare cells, {counts['revision']} revision cells, "
      f"{counts['cell']} other cells, {counts['macro']} macros")
