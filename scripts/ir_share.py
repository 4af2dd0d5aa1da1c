#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_share.py      Static drop shared between chip and partition
# ------------------------------------------------------------------
import json
import re
import sys
from pathlib import Path

LIMITS = {"atr_chip": 2.0, "atr_corr": 1.0}
TOTAL_LIMIT = 3.0
RAILS = ("VDD", "VSS")


def fail(message):
    print(f"FAIL  {message}")
    print("IR SHARE FAIL")
    sys.exit(1)


# Each rail's drop is the number that leads the text of its item
# drop/NET in the check ir, in percent of the supply.
def rail_drops(report_path):
    if not report_path.is_file():
        fail(f"missing sign-off report {report_path}")
    report = json.loads(report_path.read_text())
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        fail(f"{report_path} has no figure ir_drop_pct")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        found = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not found:
            continue
        value = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
        if not value:
            fail(f"{report_path}: cannot read the drop of {found.group(1)} from '{item.get('text')}'")
        drops[found.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        fail(f"{report_path} gives no drop for {', '.join(missing)}")
    if abs(max(drops.values()) - figure) > 1e-3:
        fail(f"{report_path}: ir_drop_pct {figure} is not the largest rail drop {max(drops.values())}")
    return drops


def main():
    out = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/signoff")
    drops = {level: rail_drops(out / level / "report.json") for level in LIMITS}

    failed = 0
    for rail in RAILS:
        for level, limit in LIMITS.items():
            value = drops[level][rail]
            ok = value <= limit
            failed += not ok
            print(f"{'PASS' if ok else 'FAIL':<5} {level}/{rail:<12} {value:.3f} % of the supply, at most {limit:.1f} %")
        total = drops["atr_chip"][rail] + drops["atr_corr"][rail]
        ok = total <= TOTAL_LIMIT
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL':<5} total/{rail:<15} {total:.3f} %, at most {TOTAL_LIMIT:.1f} %")
        print(f"FIGURE ir_drop_total_{rail}_pct {total:.3f}")

    if failed:
        print("IR SHARE FAIL")
        sys.exit(1)
    print("IR SHARE PASS")


if __name__ == "__main__":
    main()
