#!/usr/bin/env python3
# ------------------------------------------------------------------
# drop_spef_net.py      Bad case of the views check: one wired net
#                       dropped from a copy's SPEF
# ------------------------------------------------------------------
# drop_spef_net.py FOLDER LEVEL CORNER UNROUTED
#
# FOLDER is a copy of the hand-off views, never build/views itself.
# The first net of FOLDER/LEVEL_CORNER.spef that has a wire, no port,
# one driver, no clock pin and plain names loses its *D_NET section,
# and the manifest of the copy takes the new hash and size, so that
# the check passes the manifest and judges the parasitics. The
# driver's pin, which the check names, is printed.
import hashlib
import re
import sys
from pathlib import Path

folder, level, corner, unrouted_path = sys.argv[1:5]
name = f"{level}_{corner}.spef"
spef = Path(folder) / name
manifest = Path(folder) / "MANIFEST"
plain = re.compile(r"^[A-Za-z0-9_]+$")

unrouted = set(Path(unrouted_path).read_text().split())
text = spef.read_text()

# The name map stands before the ports and the first net.
name_map = re.search(r"^\*NAME_MAP\n(.*?)^\*(PORTS|D_NET)", text, re.M | re.S)
names = dict(re.findall(r"^(\*\d+) (\S+)$", name_map.group(1), re.M)) if name_map else {}


def unmapped(token):
    return names.get(token, token)


# A *D_NET section runs to its *END line.
sections = re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.M | re.S)
chosen = None
for section in sections:
    net = unmapped(section.group(1))
    if net in unrouted or not plain.match(net):
        continue
    conn = re.search(r"^\*CONN\n(.*?)^\*(CAP|RES|END)", section.group(0), re.M | re.S)
    if not conn:
        continue
    lines = [line.split() for line in conn.group(1).splitlines() if line.strip()]
    if any(fields[0] != "*I" for fields in lines):
        continue
    pins = [(unmapped(fields[1].split(":")[0]), fields[1].split(":")[1], fields[2]) for fields in lines]
    drivers = [(instance, pin) for instance, pin, direction in pins if direction == "O"]
    if len(drivers) != 1 or any(pin == "CLK" for _, pin, _ in pins):
        continue
    instance, pin = drivers[0]
    if plain.match(instance) and plain.match(pin):
        chosen = (section, net, f"{instance}/{pin}")
        break

if chosen is None:
    sys.exit(f"no wired net of plain names to drop in {spef}")
section, net, driver = chosen

damaged = text[:section.start()] + text[section.end():]
part = spef.with_name(name + ".part")
part.write_text(damaged)
part.replace(spef)

data = spef.read_bytes()
digest = hashlib.sha256(data).hexdigest()
rows = []
found = False
for line in manifest.read_text().splitlines():
    fields = line.split(None, 5)
    if not line.startswith("#") and len(fields) == 6 and fields[2] == name:
        found = True
        origin = f"{fields[5]}, then net {net} dropped by make views-check-bad"
        line = "%s  %10d  %-20s  %-12s  %-8s  %s" % (digest, len(data), name, fields[3], fields[4], origin)
    rows.append(line)
if not found:
    sys.exit(f"{name} is not in {manifest}")
part = manifest.with_name("MANIFEST.part")
part.write_text("# bad case: not a hand-off, see make views-check-bad\n" + "\n".join(rows) + "\n")
part.replace(manifest)

print(driver)
