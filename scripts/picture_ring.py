# ------------------------------------------------------------------
# picture_ring.py      Core ring corner of the chip GDS
# ------------------------------------------------------------------
# Draws a window of the chip's final GDS with TopMetal1 (126/0),
# TopVia2 (133/0) and TopMetal2 (134/0), so the ring's loops and the
# space between them can be seen and measured.
# klayout -zz -r scripts/picture_ring.py -rd gds=GDS -rd top=TOP
#     -rd window="X0 Y0 X1 Y1" -rd png=PNG -rd pixels=WIDTH
import pya

layout = pya.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None:
    raise RuntimeError(f"picture_ring: no cell {top} in {gds}")
x0, y0, x1, y1 = (float(value) for value in window.split())

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview_index = index
shown = view.cellview(index).layout()
shown.dbu = layout.dbu
picture = shown.create_cell("ring")
box = pya.Box(pya.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
colors = {(126, 0): 0x98b0e8, (133, 0): 0x202020, (134, 0): 0xd07020}
counts = {}
for (number, datatype), color in colors.items():
    source = layout.find_layer(number, datatype)
    target = shown.layer(number, datatype)
    if source is not None:
        region = pya.Region(cell.begin_shapes_rec_touching(source, box)) & pya.Region(box)
        picture.shapes(target).insert(region)
        counts[f"{number}/{datatype}"] = region.count()
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.select_cell(picture.cell_index(), index)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(pya.DBox(x0, y0, x1, y1))
columns = int(pixels)
view.save_image(png, columns, max(100, int(columns * (y1 - y0) / (x1 - x0))))
print(f"picture_ring: window {x0} {y0} {x1} {y1}, shapes {counts}")
