#!/usr/bin/env python3
# ------------------------------------------------------------------
# netlist_mutate.py      Netlist copy with one gate changed
# ------------------------------------------------------------------
"""Copy of a flat gate netlist with one gate changed, for bad cases.

    netlist_mutate.py IN.v OUT.v REGISTER

Walks back from the D pin of the register whose instance is named
REGISTER (or REGISTER$...) and swaps the first two-input gate that it
meets for its dual (NAND2 and NOR2, AND2 and OR2, same pins and drive),
so that the register's next value changes for some inputs. Prints the
gate that it changed; fails if it finds none.
"""
import re
import sys
from collections import deque

# Two-input gates and their duals, with the same pins.
DUALS = {}
for a, b in [("nand2", "nor2"), ("and2", "or2")]:
    for drive in ("1", "2"):
        DUALS[f"sg13g2_{a}_{drive}"] = f"sg13g2_{b}_{drive}"
        DUALS[f"sg13g2_{b}_{drive}"] = f"sg13g2_{a}_{drive}"

# Output pins of the kit's standard cells.
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", re.S)


def net_name(text):
    return text.strip()


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, register = sys.argv[1:]
    text = open(source).read()

    instances = []          # (cell, name, pins, start of the cell name)
    driver = {}             # net -> index of the instance that drives it
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).lstrip("\\").strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        index = len(instances)
        instances.append((cell, name, pins, match.start(1)))
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driver[net] = index

    start = [i for i, (_, name, _, _) in enumerate(instances)
             if name == register or name.startswith(register + "$")]
    if len(start) != 1:
        sys.exit(f"netlist_mutate: {len(start)} instances named {register}")
    cell, name, pins, _ = instances[start[0]]
    if "D" not in pins:
        sys.exit(f"netlist_mutate: {name} ({cell}) has no D pin")

    seen = {start[0]}
    queue = deque([pins["D"]])
    while queue:
        net = queue.popleft()
        index = driver.get(net)
        if index is None or index in seen:
            continue
        seen.add(index)
        cell, name, pins, offset = instances[index]
        if cell in DUALS:
            dual = DUALS[cell]
            assert text[offset:offset + len(cell)] == cell
            text = text[:offset] + dual + text[offset + len(cell):]
            open(target, "w").write(text)
            print(f"changed {name} from {cell} to {dual}, {len(seen) - 1} gates back from {register}")
            return
        if cell.startswith("sg13g2_") and not any(p in pins for p in ("CLK", "GATE")):
            queue.extend(net for pin, net in pins.items() if pin not in OUTPUTS)
    sys.exit(f"netlist_mutate: no NAND2, NOR2, AND2 or OR2 in the logic before {register}")


if __name__ == "__main__":
    main()
