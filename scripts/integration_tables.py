#!/usr/bin/env python3
# ------------------------------------------------------------------
# integration_tables.py      Integration tables from a run's layout
# ------------------------------------------------------------------
import argparse
import csv
import hashlib
import json
import os
import re
import sys
import textwrap
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SIDES = ("south", "west", "north", "east")
CORE_NETS = ("VDD", "VSS")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
CURRENT_TOLERANCE = 0.02


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------
# RST output
# ------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def chunk(name, run, sentence, body=None):
    text = f".. generated: {name}, run {run}\n\n{textwrap.fill(sentence, 72)}\n"
    return text + f"\n{body}\n" if body else text


def um(value):
    return f"{value:.2f}"


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------
# Only the die, the components and the pins are read. The file is
# hashed on the way, so that the sign-off report can be held to it.
def read_def(path):
    digest = hashlib.sha256()
    scale = None
    die = None
    components = {}
    pins = {}
    section = None
    statement = ""
    with open(path, "rb") as stream:
        for raw in stream:
            digest.update(raw)
            text = raw.decode()
            if section is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                if found:
                    scale = float(found.group(1))
                found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if found:
                    die = [int(value) for value in found.groups()]
                found = re.match(r"(COMPONENTS|PINS) \d+ ;", text)
                if found:
                    section = found.group(1)
                continue
            if text.startswith("END "):
                section = None
                continue
            statement += text
            if not text.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 statement, re.S)
                if found:
                    name, master, x, y, orient = found.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y), orient)
            else:
                read_pin(statement, pins)
            statement = ""
    if scale is None or die is None:
        raise Unreadable(f"{path} gives no UNITS or DIEAREA")
    if not components or not pins:
        raise Unreadable(f"{path} gives no COMPONENTS or no PINS")
    return digest.hexdigest(), scale, die, components, pins


def read_pin(statement, pins):
    head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
    if not head:
        raise Unreadable(f"pin cannot be read: {statement.strip()[:80]}")
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
    use = re.search(r"\+\s+USE\s+(\w+)", statement)
    ports = []
    for port in re.split(r"\+\s+PORT", statement)[1:] or [statement]:
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        if not shape or not place:
            raise Unreadable(f"pin {head.group(1)} has a port without a shape or a place")
        if place.group(3) != "N":
            raise Unreadable(f"pin {head.group(1)} has a port in orientation {place.group(3)}")
        x, y = int(place.group(1)), int(place.group(2))
        x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
        ports.append((shape.group(1), x + x0, y + y0, x + x1, y + y1))
    pins[head.group(1)] = {
        "net": head.group(2),
        "direction": direction.group(1) if direction else None,
        "use": use.group(1) if use else "SIGNAL",
        "ports": ports,
    }


def macro_size(master):
    for path in sorted((PLATFORM / "lef").glob("*.lef")):
        text = path.read_text()
        body = re.search(rf"^MACRO {re.escape(master)}\b(.*?)^END {re.escape(master)}", text, re.S | re.M)
        if body:
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body.group(1))
            if not size:
                raise Unreadable(f"{path} gives no SIZE for {master}")
            return float(size.group(1)), float(size.group(2))
    raise Unreadable(f"no LEF in {PLATFORM / 'lef'} holds {master}")


# ------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------
# A bond pad instance is named IO_BOND_ followed by the name of its pad
# cell, as the floorplan's bond pad placement writes it.
def read_pads(scale, die, components, pins):
    bond_masters = {master for name, (master, *rest) in components.items() if name.startswith("IO_BOND_")}
    if len(bond_masters) != 1:
        raise Unreadable(f"bond pads of {len(bond_masters)} masters, not one")
    bond_master = bond_masters.pop()
    width, height = macro_size(bond_master)

    ports = []
    for name, pin in pins.items():
        for layer, x0, y0, x1, y1 in pin["ports"]:
            ports.append((name, pin, (x0 + x1) / 2 / scale, (y0 + y1) / 2 / scale))

    die_x0, die_y0, die_x1, die_y1 = (value / scale for value in die)
    pads = []
    for name, (master, x, y, orient) in components.items():
        if not name.startswith("IO_BOND_"):
            continue
        cell_name = name[len("IO_BOND_"):]
        if cell_name not in components:
            raise Unreadable(f"bond pad {name} has no pad cell {cell_name}")
        short = re.search(r"(?:^|[./])u_pad_(\w+?)(?:[./]|$)", cell_name)
        if not short:
            raise Unreadable(f"pad cell {cell_name} is not named u_pad_<name>")
        turned = orient in ("E", "W", "FE", "FW")
        centre_x = x / scale + (height if turned else width) / 2
        centre_y = y / scale + (width if turned else height) / 2
        matched = [(pin_name, pin) for pin_name, pin, px, py in ports
                   if abs(px - centre_x) < 0.01 and abs(py - centre_y) < 0.01]
        if len(matched) != 1:
            raise Unreadable(f"bond pad {name} at ({centre_x:.2f}, {centre_y:.2f}) meets {len(matched)} pin ports")
        pin_name, pin = matched[0]
        edges = {"west": centre_x - die_x0, "east": die_x1 - centre_x,
                 "south": centre_y - die_y0, "north": die_y1 - centre_y}
        cell = components[cell_name][0]
        drive = re.search(r"(\d+)mA", cell)
        if pin["use"] in ("POWER", "GROUND"):
            direction = pin["use"].lower()
        elif pin["direction"] in ("INPUT", "OUTPUT"):
            direction = {"INPUT": "in", "OUTPUT": "out"}[pin["direction"]]
        else:
            raise Unreadable(f"pin {pin_name} has direction {pin['direction']}")
        pads.append({
            "pad": f"u_pad_{short.group(1)}",
            "signal": pin_name,
            "net": pin["net"],
            "cell": cell,
            "direction": direction,
            "drive": f"{drive.group(1)} mA" if drive else "n/a",
            "side": min(edges, key=edges.get),
            "x": centre_x,
            "y": centre_y,
            "box": (centre_x - width / 2, centre_y - height / 2, centre_x + width / 2, centre_y + height / 2),
        })

    bonded = {pad["signal"] for pad in pads}
    unbonded = [name for name in pins if name not in bonded]
    if unbonded:
        raise Unreadable(f"pins without a bond pad: {', '.join(unbonded)}")
    for pad in pads:
        along = "x" if pad["side"] in ("south", "north") else "y"
        pad["along"] = pad[along]
    return bond_master, (width, height), pads


def side_pads(pads, side):
    return sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["along"])


# ------------------------------------------------------------------
# Supply currents
# ------------------------------------------------------------------
# The supply solver feeds each core net at its pin shapes, which are
# the bond pads. A pad's current is the sum over the solver's segments
# with one node on the bond pad and the other off it. The ground net's
# log gives its own level of 0 V, so both nets take the supply voltage
# from the power net's log.
def pad_currents(ir_dir, pads):
    currents = {}
    totals = {}
    volts = None
    for net in CORE_NETS:
        csv_path = ir_dir / f"{net}.current.csv"
        log_path = ir_dir / f"{net}.log"
        for path in (csv_path, log_path):
            if not path.is_file():
                raise Unreadable(f"missing input {path}")
        log = log_path.read_text()
        power = re.search(r"Total power\s*:\s*(\S+)\s*W", log)
        supply = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", log)
        if not power or not supply:
            raise Unreadable(f"{log_path} gives no total power or supply voltage")
        if volts is None:
            volts = float(supply.group(1))
            if volts <= 0.0:
                raise Unreadable(f"{log_path} gives a supply of {volts} V")
        expected = float(power.group(1)) / volts * 1e3

        boxes = {pad["pad"]: pad["box"] for pad in pads if pad["net"] == net}
        if not boxes:
            raise Unreadable(f"no bond pad on {net}")
        sums = dict.fromkeys(boxes, 0.0)
        with open(csv_path) as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if not header or not header[0].startswith("Node0"):
                raise Unreadable(f"{csv_path} has no header")
            for line, row in enumerate(rows, start=2):
                if len(row) != 7:
                    raise Unreadable(f"{csv_path} line {line} cannot be read")
                ax, ay, bx, by = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                for name, (x0, y0, x1, y1) in boxes.items():
                    inside_a = x0 <= ax <= x1 and y0 <= ay <= y1
                    inside_b = x0 <= bx <= x1 and y0 <= by <= y1
                    if inside_a != inside_b:
                        sums[name] += abs(float(row[6])) * 1e3
        for name, value in sums.items():
            if value == 0.0:
                raise Unreadable(f"no solver segment leaves the bond pad of {name} on {net}")
        total = sum(sums.values())
        if abs(total - expected) > CURRENT_TOLERANCE * expected:
            raise Unreadable(f"{net}: the pads carry {total:.2f} mA, but the solver's power gives {expected:.2f} mA")
        currents.update(sums)
        totals[net] = total
    return currents, totals


# ------------------------------------------------------------------
# Sign-off reports
# ------------------------------------------------------------------
def read_report(path):
    if not path.is_file():
        raise Unreadable(f"missing input {path}")
    report = json.loads(path.read_text())
    for key in ("verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise Unreadable(f"{path} has no {key}")
    return report


def figure(report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise Unreadable(f"sign-off report of {report.get('name')} has no figure {name}")
    return float(value)


def item_text(report, check, name):
    for item in report["checks"].get(check, {}).get("items", []):
        if item.get("name") == name:
            return item.get("text", "")
    raise Unreadable(f"sign-off report of {report.get('name')} has no item {check}/{name}")


def rail_drop(report, net):
    text = item_text(report, "ir", f"drop/{net}")
    found = re.match(r"\s*([0-9.eE+-]+)\s*%.*?,\s*([0-9.eE+-]+)\s*mV at (\S+)", text)
    if not found:
        raise Unreadable(f"cannot read the drop of {net} from '{text}'")
    return float(found.group(1)), float(found.group(2)), found.group(3)


def leading_ns(report, check, name):
    text = item_text(report, check, name)
    found = re.match(r"\s*([0-9.eE+-]+)\s*ns.*?,\s*(\S+)", text)
    if not found:
        raise Unreadable(f"cannot read a time from '{text}'")
    return float(found.group(1)), found.group(2)


def output_slacks(timing_dir):
    slacks = {}
    for mode in ("func", "shift"):
        for corner, kind in (("slow_1p08V_125C", "setup"), ("fast_1p32V_m40C", "hold")):
            path = timing_dir / mode / corner / "sta.tsv"
            if not path.is_file():
                raise Unreadable(f"missing input {path}")
            found = 0
            with open(path) as stream:
                for line in stream:
                    if not line.startswith(f"slack\t{'max' if kind == 'setup' else 'min'}\toutput {kind}\t"):
                        continue
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) < 6:
                        raise Unreadable(f"{path}: cannot read '{line.strip()}'")
                    key = (fields[5], mode, kind)
                    slacks[key] = min(slacks.get(key, float("inf")), float(fields[4]))
                    found += 1
            if not found:
                raise Unreadable(f"{path} gives no output {kind} slack")
    return slacks


def clock_figures(log_path):
    if not log_path.is_file():
        raise Unreadable(f"missing input {log_path}")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", log_path.read_text(), re.M))
    for name in ("clock_insertion_ns", "clock_skew_ns", "partition_insertion_ns"):
        if name not in figures:
            raise Unreadable(f"{log_path} gives no FIGURE {name}")
    return {name: float(value) for name, value in figures.items()}


def scan_lengths(path):
    if not path.is_file():
        raise Unreadable(f"missing input {path}")
    chains = []
    for chain, chip, partition, total in re.findall(
            r"^chain (\d+)\s+chip\s+(\d+)\s+partition\s+(\d+)\s+total\s+(\d+)", path.read_text(), re.M):
        if int(chip) + int(partition) != int(total):
            raise Unreadable(f"{path}: chain {chain} does not add up")
        chains.append((int(chain), int(partition), int(chip), int(total)))
    if not chains:
        raise Unreadable(f"{path} lists no chain")
    return chains


def sram_power(path):
    if not path.is_file():
        raise Unreadable(f"missing input {path}")
    total = 0.0
    count = 0
    with open(path) as stream:
        rows = csv.reader(stream, delimiter="\t")
        header = next(rows, None)
        if not header or header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise Unreadable(f"{path} has no instance table header")
        for row in rows:
            if row[1].startswith("RM_IHPSG13_"):
                total += float(row[-1]) * 1e3
                count += 1
    return total, count


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------
def generate(folder, run, partition_run, chip_key="atr_chip/final.def"):
    chip_def = folder / "atr_chip/final.def"
    if not chip_def.is_file():
        raise Unreadable(f"missing input {chip_def}")
    digest, scale, die, components, pins = read_def(chip_def)
    chip = read_report(folder / "signoff/atr_chip/report.json")
    partition = read_report(folder / "signoff/atr_corr/report.json")
    signed = [value for key, value in chip["inputs"].items() if key.endswith(chip_key)]
    if signed != [digest]:
        raise Unreadable(f"the chip's sign-off report was not made from {chip_def} ({digest[:8]})")

    bond_master, bond_size, pads = read_pads(scale, die, components, pins)
    currents, totals = pad_currents(folder / "signoff/atr_chip/ir", pads)
    clock = clock_figures(folder / "checks/clock_arrival/session.log")
    chains = scan_lengths(folder / "atr_chip/reports/place/scan_lengths.txt")
    srams, sram_count = sram_power(folder / "signoff/atr_chip/power/instances.tsv")
    outputs = output_slacks(folder / "signoff/atr_chip/timing")
    out = []

    # Source
    out.append(chunk("source", run,
                     f"The tables marked with a run number were generated by "
                     f"scripts/integration_tables.py from the layout of run {run} (final DEF "
                     f"``{digest[:8]}``, sign-off verdict {chip['verdict']}) and from the "
                     f"partition's sign-off of run {partition_run} (verdict {partition['verdict']})."))

    # Die
    die_x0, die_y0, die_x1, die_y1 = (value / scale for value in die)
    core = figure(chip, "core_width_um")
    rows = [
        ("die", f"{um(die_x1 - die_x0)} x {um(die_y1 - die_y0)} um",
         f"{(die_x1 - die_x0) * (die_y1 - die_y0) / 1e6:.3f} mm2"),
        ("core", f"{um(core)} x {um(figure(chip, 'core_height_um'))} um",
         f"{figure(chip, 'core_area_um2') / 1e6:.3f} mm2"),
        ("bond pad", f"{bond_size[0]:.0f} x {bond_size[1]:.0f} um", bond_master),
    ]
    out.append(chunk("die", run, f"The die and core of run {run} measure as given in the following table.",
                     table(("Item", "Size", "Note"), rows)))

    # Ring
    rows = []
    for side in SIDES:
        members = side_pads(pads, side)
        spacing = [b["along"] - a["along"] for a, b in zip(members, members[1:])]
        supply = sum(pad["direction"] in ("power", "ground") for pad in members)
        rows.append((side, len(members), len(members) - supply, supply, um(min(spacing)) if spacing else "n/a"))
    rows.append(("all", len(pads), sum(row[2] for row in rows), sum(row[3] for row in rows), ""))
    out.append(chunk("ring", run,
                     f"The pads on each side, and the least distance between two bond pad centres on it, "
                     f"are given in the following table (run {run}).",
                     table(("Side", "Pads", "Signal", "Supply", "Least pitch (um)"), rows)))

    # Pads by side
    order = {"south": "west to east", "north": "west to east", "west": "south to north", "east": "south to north"}
    for side in SIDES:
        rows = [(index, pad["signal"], pad["pad"], pad["cell"], pad["direction"], pad["drive"],
                 um(pad["x"]), um(pad["y"]))
                for index, pad in enumerate(side_pads(pads, side), start=1)]
        out.append(chunk(f"pads-{side}", run,
                         f"The pads of the {side} side are given from {order[side]} in the following table, "
                         f"with the centre of each bond pad (run {run}).",
                         table(("No.", "Signal", "Pad", "Cell", "Dir", "Drive", "x (um)", "y (um)"), rows)))

    # Workload power
    chip_logic = sum(figure(chip, name) for name in
                     ("clock_power_mw", "sequential_power_mw", "combinational_power_mw"))
    partition_power = figure(partition, "power_mw")
    total = figure(chip, "power_mw")
    parts = chip_logic + figure(chip, "pad_power_mw") + srams + partition_power
    if abs(parts - total) > 0.05:
        raise Unreadable(f"the parts of the power add up to {parts:.2f} mW, not {total:.2f} mW")
    workload_ms = figure(chip, "workload_ns") / 1e6
    power_corner = re.search(r"corner (\S+)", item_text(chip, "power", "total"))
    if not power_corner:
        raise Unreadable("the chip's power check names no corner")
    rows = [
        ("chip clock network", f"{figure(chip, 'clock_power_mw'):.2f}", f"run {run}"),
        ("chip registers", f"{figure(chip, 'sequential_power_mw'):.2f}", f"run {run}"),
        ("chip logic", f"{figure(chip, 'combinational_power_mw'):.2f}", f"run {run}"),
        (f"{sram_count} SRAM macros", f"{srams:.2f}", f"run {run}, estimate"),
        ("atr_corr", f"{partition_power:.2f}", f"run {partition_run}, estimate"),
        ("pad cells", f"{figure(chip, 'pad_power_mw'):.2f}", f"run {run}"),
        ("total", f"{total:.2f}", "estimate"),
    ]
    out.append(chunk("power", run,
                     f"The power over the testbench's workload run ({workload_ms:.1f} ms at the "
                     f"corner {power_corner.group(1)}) is given in the following table (run {run}).",
                     table(("Part", "Power (mW)", "Source"), rows)))

    # Drop
    rows = []
    for net in CORE_NETS:
        chip_pct, chip_mv, place = rail_drop(chip, net)
        part_pct, part_mv, _ = rail_drop(partition, net)
        rows.append((net, f"{totals[net]:.2f}", f"{chip_mv:.2f} ({chip_pct:.2f}%)",
                     f"{part_mv:.2f} ({part_pct:.2f}%)", f"{chip_pct + part_pct:.2f}%", place))
    out.append(chunk("drop", run,
                     f"The static drop of each core rail at the workload power, and the current that "
                     f"the rail's six pads carry together, are given in the following table. The chip "
                     f"level is from run {run} and atr_corr from its run {partition_run}. All are estimates.",
                     table(("Rail", "Current (mA)", "Drop, chip (mV)", "Drop, atr_corr (mV)",
                            "Sum", "Worst place, chip"), rows)))

    # Supply pads
    rows = []
    for net in CORE_NETS:
        for pad in sorted((pad for pad in pads if pad["net"] == net), key=lambda pad: -currents[pad["pad"]]):
            rows.append((pad["pad"], net, pad["side"], um(pad["x"]), um(pad["y"]), f"{currents[pad['pad']]:.2f}"))
    out.append(chunk("supply-pads", run,
                     f"The current of each core supply pad at the workload is given in the following "
                     f"table (run {run}, estimate).",
                     table(("Pad", "Net", "Side", "x (um)", "y (um)", "Current (mA)"), rows)))

    # Clock
    period = figure(chip, "period_clk_ns")
    pulse = min(leading_ns(chip, "slack", f"pulse_width/func/{corner}") for corner in CORNERS)
    rows = [
        ("insertion delay from the clk pad, slow, both levels", f"{clock['clock_insertion_ns']:.3f} ns", ""),
        ("skew over both levels, slow", f"{clock['clock_skew_ns']:.3f} ns", ""),
        ("insertion inside atr_corr, slow", f"{clock['partition_insertion_ns']:.3f} ns", ""),
    ]
    for corner in CORNERS:
        rows.append((f"mean arrival at chip registers, {corner.split('_')[0]}",
                     f"{figure(chip, f'clock_arrival_clk_func_{corner}_ns'):.3f} ns", ""))
    rows += [
        ("setup slack, func, slow", f"{figure(chip, 'setup_slack_func_slow_1p08V_125C_ns'):+.3f} ns", ""),
        ("hold slack, func, fast", f"{figure(chip, 'hold_slack_func_fast_1p32V_m40C_ns'):+.3f} ns", ""),
        ("least pulse width slack, func", f"{pulse[0]:+.3f} ns", f"at {pulse[1]}, estimate"),
        ("least clk phase at the pad", f"{period / 2 - pulse[0]:.3f} ns", "half period less that slack, estimate"),
    ]
    out.append(chunk("clock", run, f"The clock figures of run {run} are given in the following table.",
                     table(("Figure", "Value", "Note"), rows)))

    # Output slack
    rows = []
    for port in sorted({key[0] for key in outputs}, key=natural):
        cells = [port]
        for mode in ("func", "shift"):
            for kind in ("setup", "hold"):
                value = outputs.get((port, mode, kind))
                cells.append(f"{value:+.3f}" if value is not None else "not timed")
        rows.append(cells)
    out.append(chunk("outputs", run,
                     f"The slack at each output pin against its budget, in ns, is given in the following "
                     f"table, for setup at the slow corner and hold at the fast corner (run {run}).",
                     table(("Port", "func setup", "func hold", "shift setup", "shift hold"), rows)))

    # Scan chains
    rows = [(chain, f"scan_in[{chain}]", f"scan_out[{chain}]", partition_flops, chip_flops, total_flops)
            for chain, partition_flops, chip_flops, total_flops in chains]
    out.append(chunk("scan", run,
                     f"The four chains are given in the following table, with the flops of each "
                     f"segment in the order that the chain passes them (run {run}).",
                     table(("Chain", "Input", "Output", "atr_corr", "chip", "Total"), rows)))

    return "\n".join(out)


# ------------------------------------------------------------------
# Update of a document
# ------------------------------------------------------------------
# A chunk in the document runs from its marker through its sentence
# and, where the new chunk has a table, through that table's third
# rule. Every chunk of the new text must replace exactly one.
def chunk_end(lines, start, with_table):
    index = start + 1
    while index < len(lines) and not lines[index].strip():
        index += 1
    while index < len(lines) and lines[index].strip():
        index += 1
    if not with_table:
        return index
    rules = 0
    while index < len(lines):
        if re.fullmatch(r"=+( +=+)*", lines[index].strip()):
            rules += 1
            if rules == 3:
                return index + 1
        elif rules == 0 and lines[index].strip():
            raise Unreadable(f"no table after the sentence of the chunk at line {start + 1}")
        index += 1
    raise Unreadable(f"table of the chunk at line {start + 1} does not end")


def update(document, text):
    lines = document.read_text().split("\n")
    for piece in re.split(r"(?m)^(?=\.\. generated: )", text):
        if not piece.strip():
            continue
        name = re.match(r"\.\. generated: ([a-z-]+), run ", piece).group(1)
        starts = [index for index, line in enumerate(lines) if re.fullmatch(rf"\.\. generated: {name}, run \S+", line)]
        if len(starts) != 1:
            raise Unreadable(f"{document}: {len(starts)} chunks named {name}, wanted 1")
        new = piece.rstrip("\n").split("\n")
        with_table = any(re.fullmatch(r"=+( +=+)*", line.strip()) for line in new)
        end = chunk_end(lines, starts[0], with_table)
        lines[starts[0]:end] = new
    document.write_text("\n".join(lines))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="Print the generated tables of the integration notes.")
    parser.add_argument("folder", type=Path, help="build folder or copy of a run (atr_chip/, signoff/, checks/)")
    parser.add_argument("run", help="number of the chip's run, such as 037")
    parser.add_argument("partition_run", help="number of the partition's sign-off run, such as 012")
    parser.add_argument("--chip-key", default="atr_chip/final.def",
                        help="the name under which the chip's sign-off report lists its final DEF")
    parser.add_argument("--update", type=Path, help="replace the chunks of this document instead of printing")
    arguments = parser.parse_args()
    try:
        text = generate(arguments.folder, arguments.run, arguments.partition_run, arguments.chip_key)
        if arguments.update:
            update(arguments.update, text)
    except (Unreadable, OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        sys.exit(1)
    if not arguments.update:
        print(text, end="")


if __name__ == "__main__":
    main()
