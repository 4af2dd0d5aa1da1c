#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py      Inputs and verdict of the scan shift simulation
# ------------------------------------------------------------------
import os
import re
import sys
from pathlib import Path

CHAINS = 4
MARGIN_BITS = 16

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
    print("SCAN SHIFT FAIL")
    sys.exit(1)


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
# The pattern is the longest chain that placement recorded plus a
# margin, and the flush lasts as many cycles as there are scan flops,
# so a chain longer than recorded still shows its whole delay.
def prepare(work, out, chain_report):
    netlists = [out / "atr_chip/layout/final.v", out / "atr_corr/layout/final.v"]
    for path in CELL_MODELS + netlists + [chain_report]:
        if not path.is_file():
            fail(f"missing input {path}")

    lengths = [int(value) for value in re.findall(r"total\s+(\d+)", chain_report.read_text())]
    if len(lengths) != CHAINS:
        fail(f"{chain_report} gives {len(lengths)} chain totals, not {CHAINS}")

    scan_flops = sum(len(re.findall(r"^\s*sg13g2_sdf\w+\s", path.read_text(), re.M)) for path in netlists)
    if scan_flops == 0:
        fail("the netlists hold no scan flops")

    work.mkdir(parents=True, exist_ok=True)
    sources = [str(path) for path in CELL_MODELS + netlists] + ["scripts/scan_shift_tb.sv"]
    (work / "files.f").write_text("\n".join(sources) + "\n")
    pattern_bits = max(lengths) + MARGIN_BITS
    (work / "plusargs").write_text(f"+pattern_bits={pattern_bits} +flush_bits={scan_flops}\n")
    print(f"recorded chains {lengths}, pattern {pattern_bits} bits, flush {scan_flops} cycles")


# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
# scan_out is sampled after each rising edge, so a bit sent before
# edge t leaves a chain of n flops after edge t + n - 1.
def judge(log):
    if not log.is_file():
        fail(f"missing simulation log {log}")
    text = log.read_text()
    if "SHIFT END" not in text:
        tail = " / ".join(text.strip().splitlines()[-3:])
        fail(f"the simulation did not finish: {tail or 'empty log'}")

    sent = {int(k): bits for k, bits in re.findall(r"^SHIFT IN (\d+) ([01]+)$", text, re.M)}
    received = {int(k): bits for k, bits in re.findall(r"^SHIFT OUT (\d+) (\S+)$", text, re.M)}
    if sorted(sent) != list(range(CHAINS)) or sorted(received) != list(range(CHAINS)):
        fail("the log does not hold every chain's input and output")

    failed = 0
    lengths = []
    for chain in range(CHAINS):
        pattern, output = sent[chain], received[chain]
        delay = output.find(pattern)
        if delay < 0:
            known = len(output) - len(output.lstrip("xXzZ"))
            print(f"FAIL  chain {chain:<3} pattern of {len(pattern)} bits not found at scan_out "
                  f"({known} unknown bits first)")
            failed += 1
            continue
        lengths.append(delay + 1)
        print(f"PASS  chain {chain:<3} {delay + 1} flops, {len(pattern)} bits intact and in order")

    if lengths:
        print(f"FIGURE scan_chain_max {max(lengths)}")
        print(f"FIGURE scan_chain_min {min(lengths)}")
    if failed:
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    print("SCAN SHIFT PASS")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "prepare":
        prepare(Path(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4]))
    elif len(sys.argv) == 3 and sys.argv[1] == "judge":
        judge(Path(sys.argv[2]))
    else:
        fail("usage: scan_shift.py prepare WORK OUT CHAIN_REPORT | judge LOG")


if __name__ == "__main__":
    main()
