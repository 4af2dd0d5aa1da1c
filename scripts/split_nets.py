# ------------------------------------------------------------------
# split_nets.py      Nets whose extracted network leaves pins apart
# ------------------------------------------------------------------
# python3 scripts/split_nets.py SPEF prints one net name a line.
import re
import sys

text = open(sys.argv[1]).read()
names = {}
name_map = re.search(r"\*NAME_MAP\n(.*?)\n\*(?:PORTS|D_NET)", text, re.S)
if name_map:
    for line in name_map.group(1).strip().splitlines():
        key, value = line.split(None, 1)
        names[key] = value.strip()

nets = 0
for block in re.finditer(r"\*D_NET (\S+) \S+\n(.*?)\*END", text, re.S):
    nets += 1
    body = block.group(2)
    connections = re.search(r"\*CONN\n(.*?)(?:\*CAP|\*RES|$)", body, re.S)
    pins = [line.split()[1] for line in connections.group(1).strip().splitlines() if line[:2] in ("*I", "*P")]
    resistors = re.search(r"\*RES\n(.*)", body, re.S)
    if len(pins) < 2 or not resistors:
        continue

    parent = {}

    def root(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for line in resistors.group(1).strip().splitlines():
        fields = line.split()
        if len(fields) >= 4:
            parent[root(fields[1])] = root(fields[2])
    if len({root(pin) for pin in pins}) > 1:
        print(names.get(block.group(1), block.group(1)))

if nets == 0:
    sys.exit(f"split_nets: no nets in {sys.argv[1]}")
