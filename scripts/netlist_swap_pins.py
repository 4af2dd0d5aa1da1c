# ------------------------------------------------------------------
# netlist_swap_pins.py      One connection of a gate netlist made wrong
# ------------------------------------------------------------------
"""netlist_swap_pins.py IN OUT INSTANCE PIN_A PIN_B

Writes IN with the nets of two pins of one instance exchanged, as a
bad case for an equivalence check. Fails unless the instance and both
pins are found exactly once."""
import re
import sys

source, target, instance, pin_a, pin_b = sys.argv[1:6]
text = open(source).read()
start = re.search(r"\n\s*\S+\s+" + re.escape(instance) + r"\s*\(", text)
if not start:
    sys.exit(f"netlist_swap_pins: no instance {instance}")
end = text.index(");", start.end())
body = text[start.end():end]
nets = {}
for pin in (pin_a, pin_b):
    found = re.findall(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)", body)
    if len(found) != 1:
        sys.exit(f"netlist_swap_pins: {instance}/{pin} found {len(found)} times")
    nets[pin] = found[0]
swapped = re.sub(r"\.(" + re.escape(pin_a) + "|" + re.escape(pin_b) + r")\s*\(([^()]*)\)",
                 lambda m: f".{m.group(1)}({nets[pin_b] if m.group(1) == pin_a else nets[pin_a]})", body)
open(target, "w").write(text[:start.end()] + swapped + text[end:])
print(f"netlist_swap_pins: {instance} {pin_a} now on {nets[pin_b].strip()}, {pin_b} on {nets[pin_a].strip()}")
