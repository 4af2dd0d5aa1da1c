# ------------------------------------------------------------------
# splice_def_nets.py      Routed nets of one DEF into another
# ------------------------------------------------------------------
"""splice_def_nets.py BASE ROUTED NETS OUT

Writes BASE with the NETS entries of the nets listed in NETS (first
word of each line, '#' lines skipped) taken from ROUTED. Every other
line of BASE is kept as it is. Fails if a listed net is missing from
either file, or if ROUTED gives a net of two pins or more no wires."""
import sys


def net_entries(lines):
    """Start and end line of each entry of the NETS section."""
    entries = {}
    inside = False
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.startswith("    - "):
            name = line.split()[1]
            start = number
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number)
            name = None
    return entries


base_path, routed_path, list_path, out_path = sys.argv[1:5]
base = open(base_path).read().split("\n")
routed = open(routed_path).read().split("\n")
wanted = [line.split()[0] for line in open(list_path)
          if line.strip() and not line.startswith("#")]
base_entries = net_entries(base)
routed_entries = net_entries(routed)
replace = {}
for name in wanted:
    if name not in base_entries or name not in routed_entries:
        sys.exit(f"splice_def_nets: net {name} missing")
    start, end = routed_entries[name]
    entry = routed[start:end + 1]
    pins = " ".join(entry).count(" ( ") - " ".join(entry).count("ROUTED")
    if pins >= 2 and not any("ROUTED" in line for line in entry):
        sys.exit(f"splice_def_nets: net {name} has no wires in {routed_path}")
    replace[base_entries[name][0]] = (base_entries[name][1], entry)
out = []
number = 0
while number < len(base):
    if number in replace:
        end, entry = replace[number]
        out.extend(entry)
        number = end + 1
    else:
        out.append(base[number])
        number += 1
open(out_path, "w").write("\n".join(out))
print(f"splice_def_nets: {len(replace)} nets from {routed_path}")
