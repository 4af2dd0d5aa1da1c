# ------------------------------------------------------------------
# order_def_wires.py      Routed paths of a DEF in connected order
# ------------------------------------------------------------------
# python3 scripts/order_def_wires.py IN_DEF OUT_DEF NETS STYLE
#
# The open extractor joins the paths of a net read from a DEF by their
# points, and how it joins them depends on their order: it split one
# routed partition net in two where several Metal2 paths meet at a
# pin's via, although the wires touch. The nets named in the file NETS
# are written again as single segments, vias and patches, in the order
# of a walk over the wiring, each segment starting at a point already
# reached. STYLE "walk" writes each via from the side already reached,
# "lower" from its lower layer, and "vias-last" writes the segments
# first and then the vias, as the router does. The shapes stay exactly
# as they were, and other nets are copied unchanged.
import re
import sys

in_name, out_name, nets_name, style = sys.argv[1:5]
wanted = {line.strip() for line in open(nets_name) if line.strip()}
lines = open(in_name).read().split("\n")

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def parse_path(text):
    """Elementary edges of one path: ('seg', layer, p, q), ('via', layer, p, name), ('rect', layer, p, rect)."""
    tokens = re.findall(r"\([^)]*\)|[^\s()]+", text)
    layer = tokens[0]
    position = None
    edges = []
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token.startswith("("):
            found = POINT.match(token)
            if not found or found.group(3):
                return None
            x = position[0] if found.group(1) == "*" else int(found.group(1))
            y = position[1] if found.group(2) == "*" else int(found.group(2))
            if position is not None and (x, y) != position:
                edges.append(("seg", layer, position, (x, y)))
            position = (x, y)
        elif token == "RECT":
            edges.append(("rect", layer, position, tokens[index + 1]))
            index += 1
        elif re.match(r"^[A-Za-z_][\w\-\[\]]*$", token) and position is not None:
            edges.append(("via", layer, position, token))
            layer = None
        else:
            return None
        index += 1
    return edges


def via_layers(name):
    return via_table.get(name)


# Via layers from the DEF's own VIAS section and the LEF names that the
# kit's technology uses (ViaN_XX joins MetalN and MetalN+1).
via_table = {}
metal_order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
cut_names = {"Via1": 0, "Via2": 1, "Via3": 2, "Via4": 3, "TopVia1": 4, "TopVia2": 5}


def layers_of_via(name):
    if name in via_table:
        return via_table[name]
    for cut, low in sorted(cut_names.items(), key=lambda item: -len(item[0])):
        if name.startswith(cut):
            return metal_order[low], metal_order[low + 1]
    return None


in_vias = False
current_via = None
for line in lines:
    if line.startswith("VIAS "):
        in_vias = True
        continue
    if line.startswith("END VIAS"):
        break
    if in_vias:
        found = re.match(r"\s*-\s+(\S+)", line)
        if found:
            current_via = found.group(1)
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if layers and current_via:
            via_table[current_via] = (layers.group(1), layers.group(3))


def format_edge(edge, start):
    kind, layer, point, value = edge
    if kind == "seg":
        end = value if start == point else point
        if start[0] == end[0]:
            return f"{layer} ( {start[0]} {start[1]} ) ( * {end[1]} )"
        if start[1] == end[1]:
            return f"{layer} ( {start[0]} {start[1]} ) ( {end[0]} * )"
        return f"{layer} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )"
    if kind == "via":
        side = start[2] if len(start) == 3 else layers_of_via(value)[0]
        return f"{side} ( {point[0]} {point[1]} ) {value}"
    return f"{layer} ( {point[0]} {point[1]} ) RECT {value}"


def order_net(statements):
    """statements: path texts after ROUTED/NEW. Returns them in walk order, or None."""
    edges = []
    for text in statements:
        parsed = parse_path(text)
        if parsed is None:
            return None
        edges.extend(parsed)
    # A via's upper layer follows from the table; its lower is the path's layer.
    nodes = {}
    for number, edge in enumerate(edges):
        kind, layer, point, value = edge
        if kind == "seg":
            ends = [(point[0], point[1], layer), (value[0], value[1], layer)]
        elif kind == "via":
            layers = layers_of_via(value)
            if layers is None or layer not in layers:
                return None
            ends = [(point[0], point[1], layers[0]), (point[0], point[1], layers[1])]
        else:
            ends = [(point[0], point[1], layer)]
        edges[number] = (edge, ends)
        for end in ends:
            nodes.setdefault(end, []).append(number)

    done = [False] * len(edges)
    order = []
    vias = []
    for first in range(len(edges)):
        if done[first]:
            continue
        queue = [edges[first][1][0]]
        seen = {queue[0]}
        while queue:
            node = queue.pop(0)
            for number in nodes[node]:
                if done[number]:
                    continue
                done[number] = True
                edge, ends = edges[number]
                kind, layer, point, value = edge
                if kind == "seg":
                    start = (node[0], node[1])
                    order.append(format_edge(edge, start))
                elif kind == "via" and style == "walk":
                    order.append(format_edge(edge, node))
                elif kind == "via" and style == "lower":
                    order.append(format_edge(edge, point))
                elif kind == "via":
                    vias.append(format_edge(edge, point))
                else:
                    order.append(format_edge(edge, point))
                for end in ends:
                    if end not in seen:
                        seen.add(end)
                        queue.append(end)
    return order + vias


output = []
in_nets = False
index = 0
changed = 0
kept = 0
while index < len(lines):
    line = lines[index]
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        in_nets = False
    if not in_nets or not re.match(r"^\s+-\s", line):
        output.append(line)
        index += 1
        continue

    # One net, up to its closing semicolon
    block = [line]
    while not block[-1].rstrip().endswith(";"):
        index += 1
        block.append(lines[index])
    index += 1
    text = "\n".join(block)
    name = re.match(r"^\s+-\s+(\S+)", line).group(1)
    if name not in wanted:
        output.extend(block)
        continue
    wanted.discard(name)
    routed = re.search(r"\n\s+\+ ROUTED ", text)
    if not routed or re.search(r"\+ (FIXED|COVER|SHIELD|NOSHIELD|SHAPE|TAPER|VIRTUAL|MASK)\b", text[routed.start():]):
        output.extend(block)
        kept += 1 if routed else 0
        continue
    head = text[:routed.start()]
    wiring = text[routed.end():].rstrip().rstrip(";")
    tail = ""
    extra = re.search(r"\n\s+\+ (?!ROUTED)", wiring)
    if extra:
        tail = wiring[extra.start():]
        wiring = wiring[:extra.start()]
    statements = [part.strip() for part in re.split(r"\n\s+NEW ", wiring)]
    ordered = order_net(statements)
    if ordered is None:
        output.extend(block)
        kept += 1
        continue
    output.append(head)
    output.append("      + ROUTED " + ordered[0])
    output.extend("      NEW " + statement for statement in ordered[1:])
    output[-1] += tail + " ;"
    changed += 1

open(out_name, "w").write("\n".join(output))
print(f"order_def_wires: {changed} nets written in connected order ({style}), {kept} left as they were")
if kept or wanted:
    sys.exit(f"order_def_wires: {kept} nets not in plain routed form, not found: {' '.join(sorted(wanted))}")
