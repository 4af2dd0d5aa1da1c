# ------------------------------------------------------------------
# picture.py      The change's wires and spares in the host's corner
# ------------------------------------------------------------------
# klayout -zz -r flow/atr_chip_metal/picture.py -rd def_path=DEF
#     -rd lef=CELL_LEF -rd nets=TOUCHED_NETS -rd spares=USED_SPARES
#     -rd png=PNG -rd area="x0 y0 x1 y1"
# Cells grey, used spares blue, the touched nets' wires red.
import re

import pya

sizes = {}
macro = None
for line in open(lef):
    found = re.match(r"\s*MACRO\s+(\S+)", line)
    if found:
        macro = found.group(1)
    found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
    if found and macro:
        sizes[macro] = (float(found.group(1)), float(found.group(2)))

touched = {line.split()[0] for line in open(nets) if line.strip() and not line.startswith("#")}
used = {line.strip() for line in open(spares) if line.strip()}
x0, y0, x1, y1 = (float(value) for value in area.split())
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("change")
layer = {kind: layout.layer(number, 0) for number, kind in enumerate(["cell", "spare", "wire"], 1)}
units = 1000.0
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
section = None
net = None
segments = 0
with open(def_path) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("NETS "):
            section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "components":
            found = placed.match(line)
            if not found or found.group(2) not in sizes:
                continue
            x, y = int(found.group(3)) / units, int(found.group(4)) / units
            if not (x0 - 20 < x < x1 and y0 - 4 < y < y1):
                continue
            width, height = sizes[found.group(2)]
            kind = "spare" if found.group(1) in used else "cell"
            top.shapes(layer[kind]).insert(pya.DBox(x + 0.05, y + 0.05, x + width - 0.05, y + height - 0.05))
        elif section == "nets":
            if line.startswith("    - "):
                net = line.split()[1]
            if net not in touched or ("ROUTED" not in line and "NEW" not in line):
                continue
            last = None
            for px, py in point.findall(line):
                x = last[0] if px == "*" else int(px) / units
                y = last[1] if py == "*" else int(py) / units
                if last is not None:
                    box = pya.DBox(min(last[0], x) - 0.6, min(last[1], y) - 0.6,
                                   max(last[0], x) + 0.6, max(last[1], y) + 0.6)
                    top.shapes(layer["wire"]).insert(box)
                    segments += 1
                last = (x, y)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for index, (kind, color) in enumerate((("cell", 0xb8b8b8), ("spare", 0x2050e0), ("wire", 0xe02020)), 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(png, 480, 720)
print(f"picture: {segments} wire segments of {len(touched)} touched nets, {len(used)} used spares")
