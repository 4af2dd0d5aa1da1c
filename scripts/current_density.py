#!/usr/bin/env python3
# ------------------------------------------------------------------
# current_density.py      Supply grid and pad currents against the LEF
# ------------------------------------------------------------------
import csv
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
TECH_LEF = PLATFORM / "lef/sg13g2_tech.lef"
IO_LEF = PLATFORM / "lef/sg13g2_io.lef"
SUPPLY_PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
PAD_PINS = {"VDD": "vdd", "VSS": "vss"}
SHOWN = 10


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------
# DCCURRENTDENSITY is in mA per um of width on a routing layer and in
# mA per cut on a cut layer.
def read_tech(path):
    layers = {}
    vias = {}
    text = path.read_text()
    for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", text, re.S | re.M):
        kind = re.search(r"TYPE\s+(\w+)", body)
        limit = re.search(r"DCCURRENTDENSITY AVERAGE\s+([0-9.]+)", body)
        if kind and kind.group(1) in ("ROUTING", "CUT"):
            layers[name] = {"cut": kind.group(1) == "CUT", "limit": float(limit.group(1)) if limit else None}
    for name, body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1", text, re.S | re.M):
        vias[name] = cut_count(body, layers)
    return layers, vias


def cut_count(body, layers):
    count = 0
    layer = None
    cut = None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
        elif layer in layers and layers[layer]["cut"]:
            cut = layer
            count += len(re.findall(r"RECT", line))
    return cut, count


def read_pad_pins(path, masters):
    text = path.read_text()
    pads = {}
    for master, pin in masters.items():
        macro = re.search(rf"^MACRO {pin_master(master)}\b(.*?)^END {pin_master(master)}", text, re.S | re.M)
        if not macro:
            raise Unreadable(f"no macro {master} in {path}")
        size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", macro.group(1))
        body = re.search(rf"PIN {pin}\b(.*?)END {pin}\b", macro.group(1), re.S)
        if not size or not body:
            raise Unreadable(f"no size or pin {pin} for {master} in {path}")
        # The pin shapes on the cell edge at y = 0 face the core.
        edge = {}
        layer = None
        for line in body.group(1).splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
                continue
            rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if rect and float(rect.group(2)) == 0.0:
                edge[layer] = edge.get(layer, 0.0) + float(rect.group(3)) - float(rect.group(1))
        pads[master] = {"size": (float(size.group(1)), float(size.group(2))), "edge": edge}
    return pads


def pin_master(master):
    return re.escape(master)


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------
def read_def(path, nets):
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Unreadable(f"no UNITS in {path}")
    scale = float(units.group(1))

    via_cuts = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for name, body in re.findall(r"-\s+(\S+)(.*?);", section.group(1) if section else "", re.S):
        rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", body)
        stack = re.search(r"LAYERS\s+\S+\s+(\S+)\s+\S+", body)
        if not stack:
            raise Unreadable(f"via {name} in {path} names no layers")
        via_cuts[name] = (stack.group(1), int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1)

    pads = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"no COMPONENTS in {path}")
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section.group(1)):
        if master in SUPPLY_PADS.values():
            pads.append((name.replace("\\", ""), master, float(x) / scale, float(y) / scale, orient))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"no SPECIALNETS in {path}")
    wires = {net: [] for net in nets}
    vias = {net: {} for net in nets}
    for record in section.group(1).split("\n    - ")[1:]:
        net = record.split()[0]
        if net not in nets:
            continue
        for piece in re.split(r"\+ ROUTED|\bNEW\b", record)[1:]:
            words = piece.split()
            if len(words) < 2:
                continue
            layer, width = words[0], float(words[1]) / scale
            points = re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", piece)
            via = re.search(r"\)\s+(\w+)\s*$", piece.strip().rstrip(";"))
            coordinates = []
            for px, py in points:
                x = coordinates[-1][0] if px == "*" else float(px) / scale
                y = coordinates[-1][1] if py == "*" else float(py) / scale
                coordinates.append((x, y))
            if via and len(coordinates) >= 1 and not via.group(1).isdigit():
                key = (round(coordinates[-1][0], 3), round(coordinates[-1][1], 3))
                vias[net].setdefault(key, []).append(via.group(1))
            for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
                half = width / 2
                wires[net].append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half,
                                   max(y1, y2) + half, width))
    return via_cuts, pads, wires, vias


# ------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------
# Wires and vias are found through square bins, since the grid has too
# many pieces to search one by one for every solver segment.
BIN = 20.0


def bin_of(x, y):
    return int(x // BIN), int(y // BIN)


def index_wires(wires):
    index = {}
    for wire in wires:
        on, x1, y1, x2, y2, width = wire
        for column in range(int(x1 // BIN), int(x2 // BIN) + 1):
            for row in range(int(y1 // BIN), int(y2 // BIN) + 1):
                index.setdefault((on, column, row), []).append(wire)
    return index


def index_vias(net_vias):
    index = {}
    for key, names in net_vias.items():
        index.setdefault(bin_of(*key), []).append((key, names))
    return index


def segment_width(index, layer, a, b):
    """The narrowest drawn width of a wire on layer that holds both nodes."""
    candidates = index.get((layer, *bin_of(*a)), [])
    widths = [width for on, x1, y1, x2, y2, width in candidates
              if all(x1 - 1e-3 <= x <= x2 + 1e-3 and y1 - 1e-3 <= y <= y2 + 1e-3 for x, y in (a, b))]
    return min(widths) if widths else None


def pad_box(pad, pads):
    name, master, x, y, orient = pad
    width, height = pads[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return name, master, (x, y, x + width, y + height)


def main():
    if len(sys.argv) != 3:
        print("usage: current_density.py SIGNOFF_LEVEL_DIR CHIP_DEF")
        print("CURRENT DENSITY FAIL")
        sys.exit(1)
    out, def_path = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        for path in (TECH_LEF, IO_LEF, def_path):
            if not path.is_file():
                raise Unreadable(f"missing input {path}")
        files = {net: out / "ir" / f"{net}.current.csv" for net in SUPPLY_PADS}
        for path in files.values():
            if not path.is_file():
                raise Unreadable(f"missing input {path}")
        layers, lef_vias = read_tech(TECH_LEF)
        pad_pins = read_pad_pins(IO_LEF, {master: PAD_PINS[net] for net, master in SUPPLY_PADS.items()})
        def_vias, pads, wires, vias = read_def(def_path, list(SUPPLY_PADS))
        via_cuts = {**lef_vias, **def_vias}
        results, pad_results = judge(files, layers, via_cuts, pad_pins, pads, wires, vias)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        print("CURRENT DENSITY FAIL")
        sys.exit(1)

    results.sort(key=lambda entry: -entry[0])
    failed = [entry for entry in results if entry[0] > 1.0]
    print(f"{len(results)} segments and vias, {len(failed)} over their limit; the worst {SHOWN}:")
    for ratio, net, what, current, limit in results[:SHOWN]:
        print(f"{'PASS' if ratio <= 1.0 else 'FAIL':<5} {net:<4} {what:<58} {current:8.3f} mA  limit {limit:8.3f} mA  {100 * ratio:6.1f} %")
    pads_over = 0
    for name, net, current, limit in sorted(pad_results, key=lambda entry: -entry[2] / entry[3]):
        ok = current <= limit
        pads_over += not ok
        print(f"{'PASS' if ok else 'FAIL':<5} pad {name:<40} {current:8.3f} mA  limit {limit:8.1f} mA")
    if results:
        print(f"FIGURE current_density_worst_pct {100 * results[0][0]:.1f}")
    if failed or pads_over:
        print("CURRENT DENSITY FAIL")
        sys.exit(1)
    print("CURRENT DENSITY PASS")


def nearest_via(via_index, via_cuts, cut, a, b, reach=3.0):
    best = None
    near = []
    for x, y in (a, b):
        column, row = bin_of(x, y)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                near.extend(via_index.get((column + dx, row + dy), []))
    for key, names in near:
        for name in names:
            if name not in via_cuts or via_cuts[name][0] != cut:
                continue
            distance = min(abs(key[0] - x) + abs(key[1] - y) for x, y in (a, b))
            if distance <= reach and (best is None or distance < best[0]):
                best = (distance, key, via_cuts[name][1])
    return best[1:] if best else None


def judge(files, layers, via_cuts, pad_pins, pads, wires, vias):
    via_currents = {}
    results = []
    pad_results = []
    for net, path in files.items():
        with open(path) as stream:
            rows = list(csv.reader(stream))
        if not rows or not rows[0] or not rows[0][0].startswith("Node0"):
            raise Unreadable(f"{path} has no header")
        segments = []
        for line, row in enumerate(rows[1:], start=2):
            if len(row) != 7 or row[0] not in layers or row[3] not in layers:
                raise Unreadable(f"{path} line {line} cannot be read: {','.join(row)}")
            a = (float(row[1]), float(row[2]))
            b = (float(row[4]), float(row[5]))
            segments.append((row[0], a, row[3], b, abs(float(row[6])) * 1e3))
        if not segments:
            raise Unreadable(f"{path} holds no segment")

        order = list(layers)
        wire_index = index_wires(wires[net])
        via_index = index_vias(vias[net])
        unknown = 0
        unknown_current = 0.0
        for layer_a, a, layer_b, b, current in segments:
            if layer_a == layer_b:
                width = segment_width(wire_index, layer_a, a, b)
                if width is None:
                    unknown += 1
                    unknown_current = max(unknown_current, current)
                    first_unknown = f"{layer_a} {a} {b}"
                    continue
                limit = layers[layer_a]["limit"] * width
                what = f"{layer_a} ({a[0]:.2f}, {a[1]:.2f}) width {width:.2f} um"
            else:
                # The solver splits a via array into several segments
                # whose nodes lie on its cuts, so their currents are
                # added up per drawn via.
                cut = order[(order.index(layer_a) + order.index(layer_b)) // 2]
                via = nearest_via(via_index, via_cuts, cut, a, b)
                if via is None:
                    unknown += 1
                    unknown_current = max(unknown_current, current)
                    first_unknown = f"via {layer_a}-{layer_b} {a}"
                    continue
                key, cuts = via
                entry = via_currents.setdefault((net, cut, key), [0.0, cuts])
                entry[0] += current
                continue
            results.append((current / limit, net, what, current, limit))
        for (via_net, cut, key), (current, cuts) in via_currents.items():
            if via_net != net:
                continue
            limit = layers[cut]["limit"] * cuts
            what = f"{cut} ({key[0]:.2f}, {key[1]:.2f}) {cuts} cuts"
            results.append((current / limit, net, what, current, limit))
        # The solver also links cell, macro and pad pins to the grid by
        # segments that no drawn wire holds. They are counted and shown,
        # not judged; a net whose segments mostly match nothing fails.
        if unknown > len(segments) / 2:
            raise Unreadable(f"{net}: {unknown} of {len(segments)} segments match no drawn wire or via, "
                             f"such as {first_unknown}")
        if unknown:
            print(f"NOTE  {net}: {unknown} of {len(segments)} segments match no drawn wire or via and are "
                  f"not judged (pin links), the largest carrying {unknown_current:.3f} mA, such as {first_unknown}")

        # A pad's current is what leaves its outline through the grid.
        # The I/O LEF gives no rating, so a pad is held to the density
        # rule over its supply pin on the edge that faces the core.
        if not any(pad[1] == SUPPLY_PADS[net] for pad in pads):
            raise Unreadable(f"no {SUPPLY_PADS[net]} pad in the DEF")
        for pad in pads:
            name, master, box = pad_box(pad, pad_pins)
            if master != SUPPLY_PADS[net]:
                continue
            inside = lambda point: box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]
            current = sum(entry[4] for entry in segments if inside(entry[1]) != inside(entry[3]))
            limit = sum(width * layers[layer]["limit"] for layer, width in pad_pins[master]["edge"].items()
                        if layers.get(layer, {}).get("limit"))
            pad_results.append((name, net, current, limit))
    return results, pad_results


if __name__ == "__main__":
    main()
