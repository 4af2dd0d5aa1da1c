#!/usr/bin/env python3
# ------------------------------------------------------------------
# digest_moved_shape.py      Chip GDS with one Metal5 shape moved
# ------------------------------------------------------------------
# Copies a GDS with the lowest-left Metal5 shape of the top cell moved
# by 0.2 um in x. The digest check must fail on 67/0 alone.
import sys

import klayout.db as db

source, copy = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
layer = layout.find_layer(67, 0)
if layer is None:
    sys.exit(f"{source} has no layer 67/0")

shapes = [shape for shape in top.shapes(layer).each() if not shape.is_text()]
if not shapes:
    sys.exit(f"the top cell of {source} has no shape on 67/0")
shape = min(shapes, key=lambda shape: (shape.bbox().left, shape.bbox().bottom, str(shape)))
before = str(shape)
shape.transform(db.Trans(200, 0))
print(f"moved {before} on 67/0 of {top.name} by 0.2 um in x")
layout.write(copy)
