#!/usr/bin/env python3
# ------------------------------------------------------------------
# known_outputs.py      Inputs and verdict of the four-state run
# ------------------------------------------------------------------
import json
import os
import re
import sys
from pathlib import Path

RUN_CYCLES = 20000
FRAME_CYCLES = 250
CHIP_ID = 0xDA75

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_MODELS = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_io/verilog/sg13g2_io.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
]


def fail(message):
    print(f"FAIL  {message}")
    print("KNOWN OUTPUTS FAIL")
    sys.exit(1)


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
# The RTL comes from the chip's design description, the netlist run
# takes both levels' synthesized netlists. KNOWN_DESIGN and
# KNOWN_NETLISTS name others, such as those of a change.
def prepare(view, work):
    if view == "rtl":
        design = json.loads(Path(os.environ.get("KNOWN_DESIGN", "designs/atr_chip.json")).read_text())
        sources = [Path(name) for name in design["files"]]
    elif view == "netlist":
        netlists = os.environ.get("KNOWN_NETLISTS", "build/atr_chip/synth.v build/atr_corr/synth.v")
        sources = [Path(name) for name in netlists.split()]
        # A layout netlist holds the bond pads, which have no model.
        if any("bondpad_70x70" in path.read_text() for path in sources if path.is_file()):
            sources.append(Path("scripts/known_outputs_pads.v"))
    else:
        fail(f"unknown view {view}")
    for path in CELL_MODELS + sources:
        if not path.is_file():
            fail(f"missing input {path}")
    work.mkdir(parents=True, exist_ok=True)
    names = [str(path) for path in CELL_MODELS + sources] + ["scripts/known_outputs_tb.sv"]
    (work / "files.f").write_text("\n".join(names) + "\n")


# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
def judge(view, log):
    if not log.is_file():
        fail(f"missing simulation log {log}")
    text = log.read_text()
    if "KNOWN END" not in text:
        tail = " / ".join(text.strip().splitlines()[-3:])
        fail(f"the {view} run did not finish: {tail or 'empty log'}")

    def figure(name):
        found = re.search(rf"^KNOWN {name} (\d+)$", text, re.M)
        if not found:
            fail(f"the log gives no {name.lower()}")
        return int(found.group(1))

    reads = re.findall(r"^KNOWN READ (\w+) (\S+)$", text, re.M)
    first = {int(address, 16): value for address, value in reversed(reads)}
    chip_id = first.get(0x00, "none")
    cycles = figure("CYCLES")
    frames = figure("FRAMES")
    unknowns = figure("UNKNOWNS")

    # The register reads show that the interface answers at all, so a
    # quiet chip does not pass by default.
    items = [
        (chip_id.lower() == f"{CHIP_ID:04x}", "chip_id", f"read {chip_id}, expected {CHIP_ID:04X}"),
        (cycles >= RUN_CYCLES, "cycles", f"{cycles} cycles after reset, at least {RUN_CYCLES}"),
        (frames >= RUN_CYCLES // FRAME_CYCLES * 9 // 10, "adc_frames", f"{frames} conversion frames"),
        (unknowns == 0, "unknown_outputs", f"{unknowns} times a control output was X or Z"),
    ]
    for line in re.findall(r"^KNOWN UNKNOWN .*$", text, re.M):
        print(f"      {line[6:]}")
    failed = 0
    for ok, name, detail in items:
        print(f"{'PASS' if ok else 'FAIL':<5} {view}/{name:<18} {detail}")
        failed += not ok
    print(f"FIGURE unknown_output_events_{view} {unknowns}")
    if failed:
        print("KNOWN OUTPUTS FAIL")
        sys.exit(1)
    print("KNOWN OUTPUTS PASS")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "prepare":
        prepare(sys.argv[2], Path(sys.argv[3]))
    elif len(sys.argv) == 4 and sys.argv[1] == "judge":
        judge(sys.argv[2], Path(sys.argv[3]))
    else:
        fail("usage: known_outputs.py prepare rtl|netlist WORK | judge rtl|netlist LOG")


if __name__ == "__main__":
    main()
