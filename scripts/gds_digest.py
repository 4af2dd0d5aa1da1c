#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_digest.py      Per-layer shape digest of a chip GDS
# ------------------------------------------------------------------
import argparse
import hashlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import numpy
import klayout.db as db

# ------------------------------------------------------------------
# Orientations
# ------------------------------------------------------------------
# Codes 0 to 7 as the layout library numbers them (r0 to r270, then
# m0 to m135), each as its integer matrix.
def orientation_matrix(code):
    trans = db.Trans(code % 4, code >= 4, 0, 0)
    x_axis = trans * db.Point(1, 0)
    y_axis = trans * db.Point(0, 1)
    return [[x_axis.x, y_axis.x], [x_axis.y, y_axis.y]]


MATRICES = numpy.array([orientation_matrix(code) for code in range(8)], dtype=numpy.int64)
MIRRORED = numpy.array([numpy.linalg.det(matrix) < 0 for matrix in MATRICES])


def matrix_code(matrix):
    for code in range(8):
        if numpy.array_equal(MATRICES[code], matrix):
            return code
    raise ValueError(f"no orientation for {matrix.tolist()}")


COMPOSE = numpy.array([[matrix_code(MATRICES[outer] @ MATRICES[inner]) for inner in range(8)]
                       for outer in range(8)], dtype=numpy.int8)

# Coordinates beyond this would overflow the sort key of a polygon.
COORDINATE_LIMIT = 1 << 30


class DigestError(Exception):
    pass


# ------------------------------------------------------------------
# Layer names
# ------------------------------------------------------------------
def kit_layer_names(properties_file):
    names = {}
    if not properties_file:
        return names
    root = ElementTree.parse(properties_file).getroot()
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source") or ""
        found = re.match(r"\s*(\d+)/(\d+)", source)
        if name and found:
            names.setdefault((int(found[1]), int(found[2])), name.strip())
    return names


# ------------------------------------------------------------------
# Placements of every cell under the top
# ------------------------------------------------------------------
def instance_transforms(instance):
    if instance.is_complex():
        complex_trans = instance.cplx_trans
        if not complex_trans.is_ortho() or abs(complex_trans.mag - 1.0) > 1e-12:
            raise DigestError(f"instance of {instance.cell.name} has the transformation {complex_trans}")
        trans = db.Trans(complex_trans.s_trans())
    else:
        trans = instance.trans
    code = trans.rot
    x = trans.disp.x
    y = trans.disp.y
    if not instance.is_regular_array():
        return code, numpy.array([x], dtype=numpy.int64), numpy.array([y], dtype=numpy.int64)
    step_a = instance.a
    step_b = instance.b
    index_a, index_b = numpy.meshgrid(numpy.arange(instance.na, dtype=numpy.int64),
                                      numpy.arange(instance.nb, dtype=numpy.int64), indexing="ij")
    xs = x + index_a * step_a.x + index_b * step_b.x
    ys = y + index_a * step_a.y + index_b * step_b.y
    return code, xs.ravel(), ys.ravel()


def flat_placements(layout, top):
    """Every placement of every cell in the top's coordinates, as
    arrays of orientation codes and displacements."""
    pending = {top.cell_index(): [(numpy.zeros(1, numpy.int8), numpy.zeros(1, numpy.int64),
                                   numpy.zeros(1, numpy.int64))]}
    placements = {}
    for index in layout.each_cell_top_down():
        if index not in pending:
            continue
        parts = pending.pop(index)
        codes = numpy.concatenate([part[0] for part in parts])
        xs = numpy.concatenate([part[1] for part in parts])
        ys = numpy.concatenate([part[2] for part in parts])
        placements[index] = (codes, xs, ys)

        local = {}
        for instance in layout.cell(index).each_inst():
            code, local_x, local_y = instance_transforms(instance)
            local.setdefault(instance.cell_index, []).append((code, local_x, local_y))

        matrices = MATRICES[codes]
        for child, entries in local.items():
            child_codes = numpy.concatenate([numpy.full(len(entry[1]), entry[0], numpy.int8) for entry in entries])
            child_x = numpy.concatenate([entry[1] for entry in entries])
            child_y = numpy.concatenate([entry[2] for entry in entries])
            combined_codes = COMPOSE[codes[:, None], child_codes[None, :]].ravel()
            combined_x = (matrices[:, 0, 0, None] * child_x + matrices[:, 0, 1, None] * child_y + xs[:, None]).ravel()
            combined_y = (matrices[:, 1, 0, None] * child_x + matrices[:, 1, 1, None] * child_y + ys[:, None]).ravel()
            pending.setdefault(child, []).append((combined_codes, combined_x, combined_y))
    return placements


# ------------------------------------------------------------------
# Shapes of one cell on one layer
# ------------------------------------------------------------------
def clockwise(points):
    area = sum(points[i][0] * points[i - 1][1] - points[i - 1][0] * points[i][1] for i in range(len(points)))
    return points if area >= 0 else points[::-1]


def local_shapes(cell, layer_index):
    """Boxes, polygons by point count and texts of a cell's own shapes.
    Paths become polygons, and a polygon that is a rectangle a box."""
    boxes = []
    polygons = {}
    texts = []
    for shape in cell.shapes(layer_index).each():
        if shape.is_text():
            text = shape.text
            texts.append((text.string, text.x, text.y))
            continue
        if shape.is_box():
            box = shape.box
            boxes.append((box.left, box.bottom, box.right, box.top))
            continue
        if not (shape.is_polygon() or shape.is_simple_polygon() or shape.is_path()):
            raise DigestError(f"shape of type {shape.type()} in {cell.name}")
        polygon = shape.polygon
        if polygon.holes():
            raise DigestError(f"polygon with holes in {cell.name}")
        if polygon.is_box():
            box = polygon.bbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
            continue
        points = clockwise([(point.x, point.y) for point in polygon.each_point_hull()])
        polygons.setdefault(len(points), []).append(points)
    return boxes, polygons, texts


# ------------------------------------------------------------------
# Flat shapes of one layer
# ------------------------------------------------------------------
def placed_boxes(boxes, codes, xs, ys):
    local = numpy.array(boxes, dtype=numpy.int64)
    rows = []
    for code in numpy.unique(codes):
        chosen = codes == code
        dx = xs[chosen][:, None]
        dy = ys[chosen][:, None]
        matrix = MATRICES[code]
        x1 = matrix[0, 0] * local[:, 0] + matrix[0, 1] * local[:, 1] + dx
        y1 = matrix[1, 0] * local[:, 0] + matrix[1, 1] * local[:, 1] + dy
        x2 = matrix[0, 0] * local[:, 2] + matrix[0, 1] * local[:, 3] + dx
        y2 = matrix[1, 0] * local[:, 2] + matrix[1, 1] * local[:, 3] + dy
        rows.append(numpy.stack([numpy.minimum(x1, x2), numpy.minimum(y1, y2),
                                 numpy.maximum(x1, x2), numpy.maximum(y1, y2)], axis=-1).reshape(-1, 4))
    return rows


def placed_polygons(polygons, codes, xs, ys):
    """Rows of 2n coordinates, clockwise from the lowest point of the
    smallest x, so that a polygon has one form however it is placed."""
    local = numpy.array(polygons, dtype=numpy.int64)
    count = local.shape[1]
    rows = []
    for code in numpy.unique(codes):
        chosen = codes == code
        dx = xs[chosen][:, None, None]
        dy = ys[chosen][:, None, None]
        matrix = MATRICES[code]
        x = matrix[0, 0] * local[None, :, :, 0] + matrix[0, 1] * local[None, :, :, 1] + dx
        y = matrix[1, 0] * local[None, :, :, 0] + matrix[1, 1] * local[None, :, :, 1] + dy
        if MIRRORED[code]:
            x = x[:, :, ::-1]
            y = y[:, :, ::-1]
        key = x * (2 * COORDINATE_LIMIT) + y
        start = numpy.argmin(key, axis=-1)
        order = (start[..., None] + numpy.arange(count)) % count
        x = numpy.take_along_axis(x, order, axis=-1)
        y = numpy.take_along_axis(y, order, axis=-1)
        rows.append(numpy.stack([x, y], axis=-1).reshape(-1, 2 * count))
    return rows


def sorted_rows(rows):
    if len(rows) == 0:
        return rows
    order = numpy.lexsort(rows.T[::-1])
    return rows[order]


def layer_digest(layout, placements, layer_index):
    boxes = []
    polygons = {}
    text_rows = []
    for index, (codes, xs, ys) in placements.items():
        cell = layout.cell(index)
        if cell.shapes(layer_index).is_empty():
            continue
        cell_boxes, cell_polygons, cell_texts = local_shapes(cell, layer_index)
        if cell_boxes:
            boxes.extend(placed_boxes(cell_boxes, codes, xs, ys))
        for count, entries in cell_polygons.items():
            polygons.setdefault(count, []).extend(placed_polygons(entries, codes, xs, ys))
        for string, x, y in cell_texts:
            matrices = MATRICES[codes]
            text_rows.extend(zip([string] * len(codes),
                                 (matrices[:, 0, 0] * x + matrices[:, 0, 1] * y + xs).tolist(),
                                 (matrices[:, 1, 0] * x + matrices[:, 1, 1] * y + ys).tolist()))

    hasher = hashlib.sha256()
    shapes = 0
    box_rows = numpy.concatenate(boxes) if boxes else numpy.zeros((0, 4), numpy.int64)
    if box_rows.size and numpy.abs(box_rows).max() >= COORDINATE_LIMIT:
        raise DigestError("coordinates beyond the sort key's range")
    hasher.update(b"boxes %d\n" % len(box_rows))
    hasher.update(sorted_rows(box_rows).astype("<i8").tobytes())
    shapes += len(box_rows)
    del box_rows, boxes

    for count in sorted(polygons):
        polygon_rows = numpy.concatenate(polygons[count])
        if numpy.abs(polygon_rows).max() >= COORDINATE_LIMIT:
            raise DigestError("coordinates beyond the sort key's range")
        hasher.update(b"polygons of %d points %d\n" % (count, len(polygon_rows)))
        hasher.update(sorted_rows(polygon_rows).astype("<i8").tobytes())
        shapes += len(polygon_rows)

    hasher.update(b"texts %d\n" % len(text_rows))
    for string, x, y in sorted(text_rows):
        hasher.update(b"%s %d %d\n" % (string.encode(), x, y))
    shapes += len(text_rows)
    return shapes, hasher.hexdigest()


# ------------------------------------------------------------------
# Digest of a GDS
# ------------------------------------------------------------------
def gds_digest(path, log=None):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise DigestError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DigestError(f"{path} has {len(tops)} top cells, one wanted")
    top = tops[0]
    placements = flat_placements(layout, top)
    layers = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        started = time.time()
        shapes, digest = layer_digest(layout, placements, layer_index)
        if shapes:
            layers[(info.layer, info.datatype)] = (shapes, digest)
        if log:
            log(f"{info.layer}/{info.datatype}: {shapes} shapes, {time.time() - started:.1f} s")
    return {"top": top.name, "dbu": f"{layout.dbu:g}", "layers": layers}


def layer_label(key):
    return f"{key[0]}/{key[1]}"


def write_digest(digest, names, out, source, name):
    lines = [
        "# " + "-" * 66,
        f"# {name}      Per-layer shape digest of a chip GDS",
        "# " + "-" * 66,
        "# Generated by scripts/gds_digest.py, not edited by hand, from",
        f"# {source}.",
        f"top     {digest['top']}",
        f"dbu     {digest['dbu']}",
        "",
        f"# {'layer':<8} {'name':<22} {'shapes':>10}  sha256 of the sorted shapes",
    ]
    for key in sorted(digest["layers"]):
        shapes, value = digest["layers"][key]
        lines.append(f"{layer_label(key):<10} {names.get(key, '-'):<22} {shapes:>10}  {value}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_digest(path):
    header = {}
    layers = {}
    names = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            found = re.fullmatch(r"(\d+)/(\d+)\s+(\S+)\s+(\d+)\s+([0-9a-f]{64})", text)
            if found:
                key = (int(found[1]), int(found[2]))
                layers[key] = (int(found[4]), found[5])
                names[key] = found[3]
                continue
            found = re.fullmatch(r"(top|dbu)\s+(\S+)", text)
            if found:
                header[found[1]] = found[2]
                continue
            raise DigestError(f"{path} line {number} not understood: {text}")
    if "top" not in header or "dbu" not in header or not layers:
        raise DigestError(f"{path} holds no top, dbu or layer lines")
    return {"top": header["top"], "dbu": header["dbu"], "layers": layers}, names


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------
def listed_layers(entries, keys, names):
    """Layers named by the change list, by number/datatype or by the
    kit's name (Metal2 stands for every datatype of Metal2). An entry
    that names none of them is returned as unknown."""
    listed = set()
    unknown = []
    for entry in entries:
        found = re.fullmatch(r"(\d+)/(\d+)", entry)
        if found:
            matched = {(int(found[1]), int(found[2]))} & keys
        else:
            matched = {key for key in keys if entry in (names.get(key, "-"), names.get(key, "-").split(".")[0])}
        if not matched:
            unknown.append(entry)
        listed |= matched
    return listed, unknown


def compare(args):
    report = []
    failed = []

    def line(text):
        report.append(text)
        print(text, flush=True)

    started = time.time()
    names = kit_layer_names(args.layer_names)
    entries = args.changed.replace(",", " ").split()
    line(f"Layer digest of {args.gds} against {args.digest}")
    line(f"listed as changed: {' '.join(entries) if entries else 'none'}")
    try:
        reference, reference_names = read_digest(args.digest)
        actual = gds_digest(args.gds)
    except (DigestError, OSError) as error:
        line(f"FAIL  digest       {error}")
        line("DIGEST FAIL")
        finish(args.report, report, 1)
    names = {**names, **reference_names}

    for field in ("top", "dbu"):
        if reference[field] != actual[field]:
            failed.append(field)
            line(f"FAIL  {field:<12} {actual[field]}, digest {reference[field]}")

    keys = set(reference["layers"]) | set(actual["layers"])
    listed, unknown = listed_layers(entries, keys, names)
    for entry in unknown:
        failed.append(entry)
        line(f"FAIL  {entry:<12} listed as changed, but neither the digest nor the GDS has it")

    line(f"{'':6}{'layer':<8} {'name':<22} {'digest':>10} {'gds':>10}  state")
    differing = []
    same = 0
    for key in sorted(keys):
        label = layer_label(key)
        before = reference["layers"].get(key)
        after = actual["layers"].get(key)
        if before is None:
            state = "added"
        elif after is None:
            state = "missing"
        elif before == after:
            state = "same"
        else:
            state = "differs"
        if state != "same":
            differing.append(f"{label} {names.get(key, '-')}")
        if key in listed:
            verdict = "LIST"
            state += ", listed"
        elif state == "same":
            verdict = "PASS"
            same += 1
        else:
            verdict = "FAIL"
            failed.append(label)
        line(f"{verdict:<6}{label:<8} {names.get(key, '-'):<22} "
             f"{before[0] if before else '-':>10} {after[0] if after else '-':>10}  {state}")

    line("")
    line(f"layers that differ: {', '.join(differing) if differing else 'none'}")
    line(f"digest check of {args.gds}: {same} layers the same, {len(listed)} listed, "
         f"{len(failed)} failed, {time.time() - started:.0f} s")
    line("DIGEST FAIL" if failed else "DIGEST PASS")
    finish(args.report, report, 1 if failed else 0)


def finish(path, report, status):
    if path:
        with open(path, "w") as handle:
            handle.write("\n".join(report) + "\n")
    sys.exit(status)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("gds")
    write.add_argument("digest")
    write.add_argument("--source", required=True)
    write.add_argument("--layer-names")
    check = commands.add_parser("check")
    check.add_argument("gds")
    check.add_argument("digest")
    check.add_argument("--changed", default="")
    check.add_argument("--layer-names")
    check.add_argument("--report")
    args = parser.parse_args()

    if args.command == "check":
        compare(args)
    started = time.time()
    try:
        digest = gds_digest(args.gds, log=print)
    except DigestError as error:
        print(f"FAIL  digest       {error}")
        sys.exit(1)
    write_digest(digest, kit_layer_names(args.layer_names), args.digest, args.source,
                 args.digest.split("/")[-1])
    print(f"{args.digest}: {len(digest['layers'])} layers, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
