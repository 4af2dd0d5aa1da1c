#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_sinks.py      Clock arrival table by unit and branch
# ------------------------------------------------------------------
"""Reads the sink list of clock_sinks.tcl and both levels' final DEF and
writes the arrival histogram, the arrivals by unit and by tree branch,
and the earliest and latest sinks with their clock paths."""

import argparse
import collections
import re
import sys

TRUNK = re.compile(r"clock_trunk_buffer_(\d+)$")
GATE = re.compile(r"^sg13g2_s?lgcp")


def read_def(path):
    """Instance origins (um) and orientations, and the DEF's units."""
    places = {}
    units = None
    in_components = False
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    statement = []
    for line in text.splitlines():
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        joined = " ".join(statement)
        statement = []
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", joined)
        if match:
            name, master, x, y, orient = match.groups()
            places[name.replace("\\", "")] = (int(x) / units, int(y) / units, orient, master)
    if not places:
        sys.exit(f"no placed component in {path}")
    return places


def unit_of(name):
    if name.startswith("u_corr/"):
        rest = name[len("u_corr/"):]
        return "u_corr/" + re.split(r"[./\[]", rest)[0]
    return re.split(r"[./\[]", name)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sinks")
    parser.add_argument("chip_def")
    parser.add_argument("corr_def")
    parser.add_argument("--bin", type=float, default=0.05)
    parser.add_argument("--list", type=int, default=20)
    args = parser.parse_args()

    chip = read_def(args.chip_def)
    corr = read_def(args.corr_def)
    if "u_corr" not in chip:
        sys.exit("u_corr is not placed in the chip's DEF")
    corr_x, corr_y, corr_orient, _ = chip["u_corr"]
    if corr_orient != "N":
        sys.exit(f"u_corr is placed {corr_orient}, and only N is handled")

    def position(cell):
        if cell.startswith("u_corr/"):
            local = cell[len("u_corr/"):]
            if local not in corr:
                return None
            x, y = corr[local][:2]
            return (corr_x + x, corr_y + y)
        if cell not in chip:
            return None
        return chip[cell][:2]

    sinks = []
    for line in open(args.sinks):
        fields = line.split()
        if len(fields) < 2:
            continue
        pin, time = fields[0], float(fields[1])
        cells = []
        for item in fields[2:]:
            name, master, at = item.rsplit(":", 2)
            cells.append((name, master, float(at)))
        sinks.append((pin, time, cells))
    if not sinks:
        sys.exit(f"no sink in {args.sinks}")

    tap = None
    for pin, time, cells in sinks:
        for name, _, _ in cells:
            match = TRUNK.search(name)
            if match and (tap is None or int(match.group(1)) > int(TRUNK.search(tap).group(1))):
                tap = name
    if tap is None:
        sys.exit("no trunk buffer on any clock path")
    tap_xy = position(tap)

    rows = []
    for pin, time, cells in sinks:
        owner = pin.rsplit("/", 1)[0]
        names = [cell[0] for cell in cells]
        after = names[names.index(tap) + 1:] if tap in names else names
        # The tap drives one root buffer, so branches start below it.
        branch = after[1] if len(after) > 1 else (after[0] if after else "-")
        gates = [cell[0] for cell in cells if GATE.match(cell[1])]
        depth = len(after)
        xy = position(owner)
        distance = path = None
        if xy and tap_xy:
            distance = abs(xy[0] - tap_xy[0]) + abs(xy[1] - tap_xy[1])
            points = [tap_xy] + [position(name) for name in after] + [xy]
            if all(points):
                path = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
        rows.append(dict(pin=pin, time=time, unit=unit_of(owner), branch=branch,
                         depth=depth, gates=gates, xy=xy, distance=distance, path=path))

    times = [row["time"] for row in rows]
    low, high = min(times), max(times)
    print(f"clock sinks {len(rows)}, arrivals {low:.3f} to {high:.3f} ns, skew {high - low:.3f} ns")
    print(f"tap {tap} at ({tap_xy[0]:.0f}, {tap_xy[1]:.0f}) um")
    print()

    print("Histogram of arrivals")
    print(f"{'from (ns)':>10} {'to (ns)':>8} {'sinks':>6}")
    start = args.bin * int(low / args.bin)
    edge = start
    while edge <= high:
        count = sum(1 for value in times if edge <= value < edge + args.bin)
        print(f"{edge:10.3f} {edge + args.bin:8.3f} {count:6d}  {'#' * max(1 if count else 0, count // 40)}")
        edge += args.bin
    print()

    def group_table(key, title):
        groups = collections.defaultdict(list)
        for row in rows:
            groups[row[key]].append(row)
        print(title)
        print(f"{'':32} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'depth':>6} {'gated':>6} {'far um':>7}")
        for name, members in sorted(groups.items(), key=lambda item: -max(r["time"] for r in item[1])):
            values = [r["time"] for r in members]
            gated = sum(1 for r in members if r["gates"])
            far = max((r["distance"] or 0) for r in members)
            depths = [r["depth"] for r in members]
            print(f"{name[:32]:32} {len(members):6d} {min(values):7.3f} {sum(values) / len(values):7.3f} "
                  f"{max(values):7.3f} {min(depths):2d}-{max(depths):<3d} {gated:6d} {far:7.0f}")
        print()

    group_table("unit", "Arrivals by unit (ns)")
    group_table("branch", "Arrivals by tree branch below the tree's root buffer (ns)")

    def sink_list(selected, title):
        print(title)
        print(f"{'sink':58} {'ns':>6} {'depth':>5} {'tap um':>7} {'path um':>8} {'x um':>6} {'y um':>6}  gates")
        for row in selected:
            x, y = row["xy"] if row["xy"] else (float("nan"), float("nan"))
            distance = row["distance"] if row["distance"] is not None else float("nan")
            path = row["path"] if row["path"] is not None else float("nan")
            print(f"{row['pin'][:58]:58} {row['time']:6.3f} {row['depth']:5d} {distance:7.0f} {path:8.0f} "
                  f"{x:6.0f} {y:6.0f}  {','.join(row['gates']) or '-'}")
        print()

    ranked = sorted(rows, key=lambda row: row["time"])
    sink_list(ranked[-args.list:][::-1], f"The {args.list} latest sinks")
    sink_list(ranked[:args.list], f"The {args.list} earliest sinks")


if __name__ == "__main__":
    main()
