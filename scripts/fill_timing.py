#!/usr/bin/env python3
# ------------------------------------------------------------------
# fill_timing.py      Metal fill in the parasitics and its slack
# ------------------------------------------------------------------
import math
import os
import re
import statistics
import sys
from pathlib import Path

CHIP = "atr_chip"
PARTITION = "atr_corr"
LEVELS = (CHIP, PARTITION)
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# Setup is judged at the slow corner and hold at the fast one.
SCENES = (("func", "slow", "setup"), ("shift", "slow", "setup"),
          ("func", "fast", "hold"), ("shift", "fast", "hold"))

# Fill datatype 22 of the kit's layer map, by routing layer
FILL_LAYERS = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126, "TopMetal2": 134,
}
FRONT_FILL_LAYERS = {"Activ": 1, "GatPoly": 5}
FILL_DATATYPE = 22

# Chip fill this far outside the partition still couples to its edge
# nets, so it goes into the partition's set as well.
PARTITION_MARGIN = 5.0

# A base extraction must give the sign-off's own capacitance and
# resistance on every net to this share, or the filled one does not
# stand in for it.
MATCH_TOLERANCE = 0.002


def fail(message):
    print(f"FILL FAIL {message}")
    sys.exit(1)


def need(path):
    path = Path(path)
    if not path.exists():
        fail(f"missing input {path}")
    return path


# ------------------------------------------------------------------
# Fill shapes
# ------------------------------------------------------------------
def write_boxes(region, layer, handle, count):
    for polygon in region.each():
        box = polygon.bbox()
        if not polygon.is_box():
            fail(f"fill shape on {layer} is no rectangle at {box}")
        handle.write(f"{layer} {box.left} {box.bottom} {box.right} {box.top}\n")
        count[layer] = count.get(layer, 0) + 1


def shapes(chip_gds, partition_gds, out_dir):
    import klayout.db as db

    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)

    layout = db.Layout()
    layout.read(str(need(chip_gds)))
    top = layout.top_cell()
    if top.name != CHIP:
        fail(f"top cell of {chip_gds} is {top.name}")
    if abs(layout.dbu - 0.001) > 1e-9:
        fail(f"database unit {layout.dbu} of {chip_gds} is not 1 nm")

    # The partition's own GDS must hold no fill of its own.
    own = db.Layout()
    own.read(str(need(partition_gds)))
    own_fill = [str(own.get_info(index)) for index in own.layer_indexes()
                if own.get_info(index).datatype == FILL_DATATYPE
                and not own.top_cell().begin_shapes_rec(index).at_end()]

    placed = [instance for instance in top.each_inst() if instance.cell.name == PARTITION]
    if len(placed) != 1:
        fail(f"{len(placed)} instances of {PARTITION} in {chip_gds}")
    partition = placed[0]
    if partition.is_regular_array():
        fail(f"{PARTITION} is placed as an array")
    window = partition.bbox().enlarged(int(PARTITION_MARGIN / layout.dbu))
    to_partition = partition.trans.inverted()

    # Fill cells are placed in the top cell only, so each level's set
    # is read with a region query and never merged.
    table = []
    counts = {CHIP: {}, PARTITION: {}}
    with open(out_dir / f"{CHIP}.boxes", "w") as chip_file, \
         open(out_dir / f"{PARTITION}.boxes", "w") as partition_file:
        for name, number in {**FILL_LAYERS, **FRONT_FILL_LAYERS}.items():
            index = layout.find_layer(number, FILL_DATATYPE)
            if index is None:
                table.append((name, 0, 0.0, 0, 0.0))
                continue
            whole = db.Region(top.begin_shapes_rec(index))
            over = db.Region(top.begin_shapes_rec_touching(index, window)) & db.Region(window)
            over.transform(to_partition)
            if name in FILL_LAYERS:
                write_boxes(whole, name, chip_file, counts[CHIP])
                write_boxes(over, name, partition_file, counts[PARTITION])
            table.append((name, whole.count(), whole.area() * layout.dbu ** 2,
                          over.count(), over.area() * layout.dbu ** 2))

    with open(out_dir / "shapes.txt", "w") as handle:
        handle.write(f"fill of {chip_gds}; {PARTITION} placed at "
                     f"{partition.trans}, window {PARTITION_MARGIN} um beyond it\n")
        handle.write(f"fill layers in {partition_gds}: {' '.join(own_fill) or 'none'}\n")
        handle.write(f"{'layer':<10} {'chip shapes':>12} {'chip um2':>12} "
                     f"{'partition shapes':>17} {'partition um2':>14}\n")
        for name, chip_count, chip_area, over_count, over_area in table:
            handle.write(f"{name:<10} {chip_count:>12} {chip_area:>12.0f} "
                         f"{over_count:>17} {over_area:>14.0f}\n")
    print((out_dir / "shapes.txt").read_text(), end="")
    if not counts[CHIP]:
        fail(f"no metal fill in {chip_gds}")


# ------------------------------------------------------------------
# SPEF
# ------------------------------------------------------------------
def plain(name):
    """A SPEF or DEF name as the timer reports it."""
    return name.replace("\\", "")


def read_spef(path):
    """Each net's total capacitance (fF) and summed resistance (ohm)."""
    unit_line = None
    scale = None
    names = {}
    nets = {}
    net = None
    section = None
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                unit_line = line
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, plain(key))
                nets[net] = [float(total) * scale, 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    nets[net][1] += float(fields[3])
            elif net is None and line.startswith("*") and line[1:2].isdigit():
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = plain(fields[1])
    if unit_line is None or not nets:
        fail(f"no unit or no nets in {path}")
    return unit_line, nets


def relabel(raw, unit_line, target):
    """The raw file with the sign-off's capacitance unit of one corner."""
    with open(raw) as source, open(target, "w") as handle:
        for line in source:
            handle.write(unit_line if line.startswith("*C_UNIT") else line)


def parasitics(raw_dir, signoff_dir, out_dir):
    raw_dir = Path(raw_dir)
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    bare_unit, bare = read_spef(raw_dir / "bare.spef")
    filled_unit, filled = read_spef(raw_dir / "filled.spef")
    if bare_unit != filled_unit or set(bare) != set(filled):
        fail(f"the two extractions of {raw_dir} differ in unit or nets")
    raw_scale = float(bare_unit.split()[1])

    lines = []
    for corner, name in CORNERS.items():
        signoff_spef = Path(signoff_dir) / "parasitics" / f"{name}.spef"
        unit_line, signoff = read_spef(signoff_spef)
        scale = float(unit_line.split()[1]) / raw_scale

        # The bare extraction, scaled to this corner, must be the
        # sign-off's file net by net.
        missing = set(signoff) ^ set(bare)
        if missing:
            fail(f"{len(missing)} nets differ between {signoff_spef} and the bare extraction, "
                 f"first {sorted(missing)[0]}")
        worst_cap = max(abs(bare[net][0] * scale - signoff[net][0]) / max(signoff[net][0], 1e-3)
                        for net in signoff)
        worst_res = max(abs(bare[net][1] - signoff[net][1]) / max(signoff[net][1], 1e-3)
                        for net in signoff)
        if worst_cap > MATCH_TOLERANCE or worst_res > MATCH_TOLERANCE:
            fail(f"bare extraction differs from {signoff_spef}: capacitance {worst_cap:.2%}, "
                 f"resistance {worst_res:.2%} at worst")
        relabel(raw_dir / "filled.spef", unit_line, out_dir / f"{name}.spef")
        lines.append(f"corner {corner} scale {scale:.4f} match_cap {worst_cap:.2e} "
                     f"match_res {worst_res:.2e}")

        with open(out_dir / f"added_{corner}.tsv", "w") as handle:
            handle.write("net\tsignoff_fF\tfilled_fF\tadded_fF\n")
            for net in sorted(signoff):
                added = (filled[net][0] - bare[net][0]) * scale
                handle.write(f"{net}\t{signoff[net][0]:.4f}\t{filled[net][0] * scale:.4f}\t{added:.4f}\n")

    added = [(filled[net][0] - bare[net][0]) for net in bare]
    total = sum(bare[net][0] for net in bare)
    relative = [value / bare[net][0] for net, value in zip(bare, added) if bare[net][0] > 1.0]
    lines.append(f"nets {len(bare)} total_raw_fF {total:.1f} added_raw_fF {sum(added):.1f} "
                 f"median_share {statistics.median(relative):.4f} "
                 f"largest_raw_fF {max(added):.3f} smallest_raw_fF {min(added):.3f}")
    (out_dir / "parasitics.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# ------------------------------------------------------------------
# Path reports
# ------------------------------------------------------------------
NET_LINE = re.compile(r"^\s+(\S+) \(net\)$")
POINT_LINE = re.compile(r"^\s+(?:[-\d.]+\s+){2,4}[\^v] (\S+) \(")
SLACK_LINE = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)")


def read_paths(path):
    """Paths of a timing report: endpoint pin, group, slack and nets."""
    text = need(path).read_text()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        group = next((line.split(":", 1)[1].strip() for line in lines
                      if line.startswith("Path Group:")), None)
        slack = None
        end = None
        arrival = []
        required = []
        side = arrival
        for line in lines:
            if "data arrival time" in line and side is arrival:
                side = required
                continue
            match = NET_LINE.match(line)
            if match:
                side.append(match.group(1))
                continue
            match = POINT_LINE.match(line)
            if match and side is arrival:
                end = match.group(1)
            match = SLACK_LINE.match(line)
            if match:
                slack = float(match.group(1))
        if group is None or slack is None or end is None or side is arrival:
            fail(f"cannot read the path to {lines[0].strip()} in {path}")
        paths.append({"start": lines[0].split(" (")[0].strip(), "end": end,
                      "group": group, "slack": slack,
                      "arrival": arrival, "required": required})
    return paths


def worst_ends(paths, count):
    worst = {}
    for path in sorted(paths, key=lambda path: path["slack"]):
        worst.setdefault(path["end"], path)
    return list(worst.values())[:count]


def endpoints(report, count):
    paths = read_paths(report)
    if not paths:
        fail(f"no paths in {report}")
    chosen = worst_ends(paths, int(count))
    suffix = ".before.worst.rpt"
    if not str(report).endswith(suffix):
        fail(f"{report} is no report of a session before the fill")
    target = Path(str(report)[:-len(suffix)] + ".endpoints")
    target.write_text("".join(path["end"] + "\n" for path in chosen))


# ------------------------------------------------------------------
# Bound by hand from the layer stack
# ------------------------------------------------------------------
# Each worst-path net gets an upper bound of its fill capacitance,
# with the fill taken as grounded metal. Fill on the layers above and
# below counts as a plate over the wire widened by the gap on each
# side, and fill on the same layer within SEARCH as a side plate
# whose height is the wire thickness plus the spacing. Neither the
# shielding by other wires nor the capacitance that the fill takes
# from other conductors is subtracted, so this is a loose ceiling.
EPSILON_0 = 8.854e-3
SEARCH = 2.0

# Cell pins are not in the DEF routing, so every pin of a net gets
# the bound of a Metal1 pin of 0.3 x 2.0 um with fill at the kit's
# least fill spacing (0.42 um) beside it and over it.
PIN_SIZE = (0.3, 2.0)
FILL_SPACING = 0.42


def read_stack(itf):
    """Bottom, top and permittivity of each conductor of the ITF."""
    entries = []
    for line in need(itf).read_text().splitlines():
        match = re.match(r"^\s*(DIELECTRIC|CONDUCTOR)\s+(\S+)\s*\{([^}]*)\}", line)
        if match:
            values = dict(re.findall(r"(\w+)=(\S+)", match.group(3)))
            entries.append((match.group(1), match.group(2), values))
    stack = {}
    height = 0.0
    above = None
    for kind, name, values in reversed(entries):
        thickness = float(values["THICKNESS"])
        if kind == "CONDUCTOR":
            stack[name] = [height, height + thickness, None]
            above = name
        else:
            if above is not None and stack[above][2] is None:
                stack[above][2] = float(values["ER"])
            height += thickness
    missing = [name for name in FILL_LAYERS if name not in stack]
    if missing:
        fail(f"no conductor {missing[0]} in {itf}")
    return stack


def layer_pairs(stack):
    """Gap and permittivity to the metal layers directly above and below."""
    names = list(FILL_LAYERS)
    pairs = {}
    for lower, upper in zip(names, names[1:]):
        gap = stack[upper][0] - stack[lower][1]
        permittivity = max(stack[lower][2], stack[upper][2])
        pairs.setdefault(lower, []).append((upper, gap, permittivity))
        pairs.setdefault(upper, []).append((lower, gap, permittivity))
    return pairs


def plate_bound(wire, fill, gap, permittivity):
    covered = (wire.sized(int(gap * 1000)) & fill).area() * 1e-6
    return EPSILON_0 * permittivity * covered / gap


def side_bound(db, wire, fill, thickness, permittivity):
    total = 0.0
    pairs = wire.separation_check(fill, int(SEARCH * 1000), False, db.Metrics.Projection)
    for pair in pairs.each():
        spacing = pair.distance() * 1e-3
        if spacing <= 0:
            continue
        total += EPSILON_0 * permittivity * pair.first.length() * 1e-3 * (thickness + spacing) / spacing
    return total


def pin_bound(stack, pairs):
    width, height = PIN_SIZE
    thickness = stack["Metal1"][1] - stack["Metal1"][0]
    permittivity = stack["Metal1"][2]
    side = EPSILON_0 * permittivity * height * (thickness + FILL_SPACING) / FILL_SPACING
    upper, gap, between = pairs["Metal1"][0]
    plate = EPSILON_0 * between * (width + 2 * gap) * (height + 2 * gap) / gap
    return side + plate


def read_pin_counts(def_file, nets):
    """Instance pins of the named nets, from the DEF's NETS section."""
    counts = {}
    text = need(def_file).read_text()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"no NETS section in {def_file}")
    for statement in text[start:end].split(";"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = plain(statement[2:].split(None, 1)[0])
        if name not in nets:
            continue
        head = statement.split(" + ", 1)[0]
        counts[name] = sum(1 for pin in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head) if pin != "PIN")
    return counts


def nearby(top, index, window, frame):
    """Fill of one layer near a wire, in the level's own frame."""
    import klayout.db as db

    region = db.Region(top.begin_shapes_rec_touching(index, window))
    return region.transformed(frame.inverted())


def read_routing(db, def_file, lefs, map_file):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 0.001
    config.map_file = map_file
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.net_property_name = "net"
    config.macro_resolution_mode = 1
    for setting in ("produce_special_routing", "produce_pins", "produce_lef_pins",
                    "produce_obstructions", "produce_blockages", "produce_cell_outlines",
                    "produce_placement_blockages", "produce_regions", "produce_fills"):
        setattr(config, setting, False)
    layout = db.Layout()
    layout.read(str(need(def_file)), options)
    return layout


def path_nets(fill_dir, level):
    nets = set()
    for mode, corner, side in SCENES:
        base = fill_dir / level / f"{mode}.{corner}"
        chosen = set(need(f"{base}.endpoints").read_text().split())
        for path in read_paths(f"{base}.before.worst.rpt"):
            if path["end"] in chosen:
                nets.update(path["arrival"])
                nets.update(path["required"])
    return nets


def scale_spef(source, target, added):
    """A copy of a SPEF with each named net's ground capacitance raised.

    The file's numbers are those of the extraction in pF, which its
    capacitance unit scales to the corner, so the bound (fF) is added
    as it stands.
    """
    names = {}
    with open(source) as handle:
        for line in handle:
            if line.startswith("*C_UNIT") and line.split()[2].upper() != "PF":
                fail(f"capacitance unit of {source} is not pF")
            if line.startswith("*D_NET"):
                break
            fields = line.split()
            if len(fields) == 2 and line[1:2].isdigit():
                names[fields[0]] = plain(fields[1])

    # Ground capacitance of each net in the file's own unit
    ground = {}
    net = None
    section = None
    with open(source) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                net = names.get(line.split()[1], plain(line.split()[1]))
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "cap" and len(line.split()) == 3:
                ground[net] = ground.get(net, 0.0) + float(line.split()[2])

    # The bound is spread over the ground capacitors in proportion,
    # since the fill lies along the whole wire.
    missing = [name for name in added if not ground.get(name)]
    if missing:
        fail(f"net {missing[0]} has no ground capacitance in {source}")
    factors = {name: 1.0 + value * 1e-3 / ground[name] for name, value in added.items()}
    net = None
    section = None
    with open(source) as handle, open(target, "w") as output:
        for line in handle:
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, plain(key))
                if net in factors:
                    line = f"*D_NET {key} {float(total) + added[net] * 1e-3:.6g}\n"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "cap" and net in factors and len(line.split()) == 3:
                index, node, value = line.split()
                line = f"{index} {node} {float(value) * factors[net]:.6g}\n"
            output.write(line)


def bound(fill_dir, chip_gds, signoff_out, itf, map_file):
    import klayout.db as db

    fill_dir = Path(fill_dir)
    stack = read_stack(itf)
    pairs = layer_pairs(stack)
    per_pin = pin_bound(stack, pairs)

    chip = db.Layout()
    chip.read(str(need(chip_gds)))
    top = chip.top_cell()
    frames = {CHIP: db.Trans()}
    for instance in top.each_inst():
        if instance.cell.name == PARTITION:
            frames[PARTITION] = instance.trans
    if PARTITION not in frames:
        fail(f"no {PARTITION} in {chip_gds}")
    fill_index = {name: chip.find_layer(number, FILL_DATATYPE) for name, number in FILL_LAYERS.items()}

    lines = [f"stack from {itf}: " + ", ".join(
        f"{name} {stack[name][0]:.3f}-{stack[name][1]:.3f} um" for name in FILL_LAYERS)]
    lines.append(f"pin allowance {per_pin:.3f} fF per instance pin")
    for level in LEVELS:
        nets = path_nets(fill_dir, level)
        lefs = os.environ.get(f"FILL_LEFS_{level}", "").split()
        if not lefs:
            fail(f"FILL_LEFS_{level} is not set")
        def_file = Path(signoff_out) / level / "layout" / "final.def"
        routing = read_routing(db, def_file, lefs, map_file)
        pins = read_pin_counts(def_file, nets)
        frame = frames[level]

        wires = {net: {} for net in nets}
        layer_of = {}
        for index in routing.layer_indexes():
            info = routing.get_info(index)
            for name, number in FILL_LAYERS.items():
                if info.layer == number and info.datatype == 0:
                    layer_of[index] = name
        for index, name in layer_of.items():
            for shape in routing.top_cell().shapes(index).each():
                net = shape.property("net")
                if net in wires:
                    wires[net].setdefault(name, db.Region()).insert(shape.polygon)

        added = {corner: read_added(fill_dir / level / f"added_{corner}.tsv") for corner in CORNERS}
        slow_unit, _ = read_spef(Path(signoff_out) / level / "parasitics" / f"{CORNERS['slow']}.spef")
        slow_scale = float(slow_unit.split()[1])
        bounds = {}
        unwired = []
        unrouted = []
        with open(fill_dir / level / "bound.tsv", "w") as handle:
            handle.write("net\tpins\tside_fF\tplate_fF\tpin_fF\tbound_fF\textracted_fF\n")
            for net in sorted(nets):
                if net not in added["slow"]:
                    unwired.append(net)
                    continue
                if not wires[net]:
                    unrouted.append(net)
                side = 0.0
                plate = 0.0
                for name, wire in wires[net].items():
                    wire.merge()
                    reach = max([SEARCH] + [gap for _, gap, _ in pairs[name]])
                    window = frame * wire.bbox().enlarged(int(reach * 1000))
                    thickness = stack[name][1] - stack[name][0]
                    side += side_bound(db, wire, nearby(top, fill_index[name], window, frame),
                                       thickness, stack[name][2])
                    for other, gap, permittivity in pairs[name]:
                        plate += plate_bound(wire, nearby(top, fill_index[other], window, frame),
                                             gap, permittivity)
                pin_part = pins.get(net, 0) * per_pin
                bounds[net] = side + plate + pin_part
                extracted = added["slow"][net][1] / slow_scale
                handle.write(f"{net}\t{pins.get(net, 0)}\t{side:.4f}\t{plate:.4f}\t{pin_part:.4f}"
                             f"\t{bounds[net]:.4f}\t{extracted:.4f}\n")

        # The bound is a physical value, so each corner's file scales it
        # by that corner's own capacitance unit, as it does the wires.
        (fill_dir / level / "bound").mkdir(exist_ok=True)
        for corner, name in CORNERS.items():
            scale_spef(Path(signoff_out) / level / "parasitics" / f"{name}.spef",
                       fill_dir / level / "bound" / f"{name}.spef",
                       {net: value for net, value in bounds.items() if value > 0})
        extracted = sum(added["slow"][net][1] for net in bounds) / slow_scale
        lines.append(f"{level}: {len(nets)} path nets ({len(unwired)} without parasitics, "
                     f"{len(unrouted)} without DEF wires), "
                     f"bound {sum(bounds.values()):.1f} fF, extracted {extracted:.1f} fF, unscaled")
    (fill_dir / "bound.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------
def read_added(path):
    added = {}
    with open(need(path)) as handle:
        next(handle)
        for line in handle:
            net, signoff, _, value = line.rstrip("\n").split("\t")
            added[net] = (float(signoff), float(value))
    return added


def session_slack(log, side):
    text = need(log).read_text()
    match = re.search(r"^FILL SLACK \S+ \S+ \S+ \S+ setup (\S+) hold (\S+)", text, re.M)
    if not match:
        fail(f"no result in {log}")
    value = float(match.group(1 if side == "setup" else 2))
    if not math.isfinite(value) or abs(value) > 1e6:
        fail(f"no path timed in {log} ({value})")
    return value


def signoff_slack(facts, side):
    wanted = "max" if side == "setup" else "min"
    for line in need(facts).read_text().splitlines():
        fields = line.split("\t")
        if fields[:2] == ["worst", wanted]:
            return float(fields[2])
    fail(f"no worst {wanted} slack in {facts}")


def path_load(path, added, part):
    """Added and sign-off capacitance of a path's wired nets (fF)."""
    nets = set(path[part]) if part != "both" else set(path["arrival"]) | set(path["required"])
    wired = [net for net in nets if net in added]
    return (sum(added[net][1] for net in wired), sum(added[net][0] for net in wired),
            len(wired), len(nets) - len(wired))


def read_bound(path):
    with open(need(path)) as handle:
        next(handle)
        return {fields[0]: float(fields[5]) for fields in
                (line.rstrip("\n").split("\t") for line in handle)}


def report(fill_dir, signoff_out):
    fill_dir = Path(fill_dir)
    lines = []
    margins = []
    failed = []

    def say(text=""):
        lines.append(text)

    say((fill_dir / "shapes.txt").read_text().rstrip())
    say()
    say((fill_dir / "bound.txt").read_text().rstrip())
    for level in LEVELS:
        say()
        say(f"{level} parasitics")
        say((fill_dir / level / "parasitics.txt").read_text().rstrip())

    for level in LEVELS:
        for mode, corner, side in SCENES:
            base = fill_dir / level / f"{mode}.{corner}"
            facts = Path(signoff_out) / level / "timing" / mode / CORNERS[corner] / "sta.tsv"
            signed = signoff_slack(facts, side)
            before = session_slack(f"{base}.before.log", side)
            after = session_slack(f"{base}.after.log", side)
            if abs(before - signed) > 0.0005:
                failed.append(f"{level} {mode} {corner} {side}: session {before:.4f} ns, "
                              f"sign-off {signed:.4f} ns")
            bounded = session_slack(f"{base}.bound.log", side)
            margins.append((level, mode, corner, side, signed, before, after, bounded))

            added = read_added(fill_dir / level / f"added_{corner}.tsv")
            limits = read_bound(fill_dir / level / "bound.tsv")
            scale = float(read_spef(Path(signoff_out) / level / "parasitics"
                                    / f"{CORNERS[corner]}.spef")[0].split()[1])
            old = {path["end"]: path for path in read_paths(f"{base}.before.worst.rpt")}
            chosen = need(f"{base}.endpoints").read_text().split()
            new = {path["end"]: path for path in read_paths(f"{base}.after.same.rpt")}
            hand = {path["end"]: path for path in read_paths(f"{base}.bound.same.rpt")}
            say()
            say(f"{level} {mode} {corner} {side}: worst slack sign-off {signed:+.4f}, "
                f"before {before:+.4f}, filled {after:+.4f}, hand bound {bounded:+.4f} ns")
            say(f"{'':<50} {'slack (ns)':^26} {'added on the path (fF)':^23} "
                f"{'wire':>8} {'nets':>9}")
            say(f"{'endpoint':<50} {'before':>8} {'filled':>8} {'bound':>8} {'launch':>7} "
                f"{'capture':>7} {'bound':>7} {'fF':>8} {'wired':>5} {'bare':>4}")
            for end in chosen:
                if end not in old or end not in new or end not in hand:
                    fail(f"endpoint {end} missing from the reports of {base}")
                first = old[end]
                launch, _, _, _ = path_load(first, added, "arrival")
                capture, _, _, _ = path_load(first, added, "required")
                _, wire, count, bare = path_load(first, added, "both")
                nets = set(first["arrival"]) | set(first["required"])
                limit = scale * sum(limits.get(net, 0.0) for net in nets)
                say(f"{end[-50:]:<50} {first['slack']:>+8.4f} {new[end]['slack']:>+8.4f} "
                    f"{hand[end]['slack']:>+8.4f} {launch:>7.2f} {capture:>7.2f} {limit:>7.2f} "
                    f"{wire:>8.1f} {count:>4} {bare:>4}")

    # The hand bound leaves out the capacitance that the fill takes
    # from other conductors, so it is reported and not judged.
    say()
    say("worst slack by level, mode and corner (ns)")
    say(f"{'level':<9} {'mode':<6} {'corner':<6} {'check':<6} {'sign-off':>9} "
        f"{'before':>8} {'filled':>8} {'change':>8} {'bound':>8} {'change':>8}")
    for level, mode, corner, side, signed, before, after, bounded in margins:
        say(f"{level:<9} {mode:<6} {corner:<6} {side:<6} {signed:>+9.4f} {before:>+8.4f} "
            f"{after:>+8.4f} {after - before:>+8.4f} {bounded:>+8.4f} {bounded - before:>+8.4f}")
        if after < 0:
            failed.append(f"{level} {mode} {corner} {side}: {after:.4f} ns with fill")

    # Both levels flat, each with its own filled SPEF
    say()
    say("both levels flat (ns)")
    flats = []
    say(f"{'mode':<6} {'corner':<6} {'check':<6} {'sign-off':>9} {'before':>8} "
        f"{'filled':>8} {'change':>8}")
    for mode, corner, side in SCENES:
        signed = signoff_slack(Path(signoff_out) / CHIP / "timing" / mode / CORNERS[corner]
                               / "sta.tsv", side)
        flat = {}
        for tag in ("before", "after"):
            log = need(fill_dir / "flat" / f"{mode}.{corner}.{tag}.log").read_text()
            match = re.search(r"^FILL FLAT \S+ \S+ \S+ setup (\S+) hold (\S+)", log, re.M)
            if not match:
                fail(f"no flat result for {mode} {corner} {tag}")
            flat[tag] = float(match.group(1 if side == "setup" else 2))
        flats.append(("flat", mode, corner, side, flat["after"]))
        say(f"{mode:<6} {corner:<6} {side:<6} {signed:>+9.4f} {flat['before']:>+8.4f} "
            f"{flat['after']:>+8.4f} {flat['after'] - flat['before']:>+8.4f}")
        if abs(flat["before"] - signed) > 0.0005:
            failed.append(f"flat {mode} {corner} {side}: {flat['before']:.4f} ns before the fill, "
                          f"sign-off {signed:.4f} ns")
        if flat["after"] < 0:
            failed.append(f"flat {mode} {corner} {side}: {flat['after']:.4f} ns with fill")

    for side in ("setup", "hold"):
        entries = [entry for entry in margins if entry[3] == side]
        filled = [(entry[6], entry[0], entry[1], entry[2]) for entry in entries]
        filled += [(entry[4], entry[0], entry[1], entry[2]) for entry in flats if entry[3] == side]
        worst = min(filled)
        say(f"FIGURE fill_{side}_slack_ns {worst[0]:.4f} ({worst[1]} {worst[2]} {worst[3]})")
        worst = min(entries, key=lambda entry: entry[7])
        say(f"FIGURE fill_bound_{side}_slack_ns {worst[7]:.4f} ({worst[0]} {worst[1]} {worst[2]})")
    for item in failed:
        say(f"FILL FAIL {item}")
    say("FILL TIMING FAIL" if failed else "FILL TIMING PASS")

    (fill_dir / "fill_timing.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit(1)


# ------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------
COMMANDS = {"shapes": (shapes, 3), "parasitics": (parasitics, 3),
            "endpoints": (endpoints, 2), "bound": (bound, 5), "report": (report, 2)}

if __name__ == "__main__":
    if len(sys.argv) < 2 or sys.argv[1] not in COMMANDS \
            or len(sys.argv) - 2 != COMMANDS[sys.argv[1]][1]:
        fail("usage: fill_timing.py " + " | ".join(COMMANDS) + " ARGUMENTS")
    COMMANDS[sys.argv[1]][0](*sys.argv[2:])
