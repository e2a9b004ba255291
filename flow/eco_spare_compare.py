# Comparison of a spare-cell patch with its base layout

import argparse
import re
import sys
from collections import Counter, defaultdict

NET_START = re.compile(r"^\s*- (\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
TECH_VIA = re.compile(r"^VIA(\d)(\d)$")
ROUTE_KEYWORDS = {"TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL", "RECT"}
LAYER_ORDER = [f"M{index}" for index in range(1, 10)] + ["Pad"]


def stop(message):
    print(f"eco compare: FAIL {message}")
    sys.exit(1)


def read_def(path):
    """Lines outside NETS, the NETS count line, and each net statement's text by name."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        stop(f"{path} has no NETS section")
    nets = {}
    index = start + 1
    while index < end:
        match = NET_START.match(lines[index])
        if not match:
            stop(f"{path}:{index + 1} is outside any net statement")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        nets[match.group(1)] = "".join(lines[first:index + 1])
        index += 1
    return lines[:start] + lines[end:], nets


def via_layers(outside):
    """Metal layers of each via that the DEF defines."""
    layers = {}
    inside = False
    for line in outside:
        if line.startswith("VIAS "):
            inside = True
            continue
        if line.startswith("END VIAS"):
            break
        if not inside:
            continue
        match = NET_START.match(line)
        if match:
            name = match.group(1)
            layers[name] = set()
        metals = re.findall(r"\b(M\d|Pad)\b", line)
        if metals and name in layers:
            layers[name].update(metals)
    return layers


def metals_of_via(name, defined):
    if name in defined:
        return defined[name]
    match = TECH_VIA.match(name)
    if match:
        return {f"M{match.group(1)}", f"M{match.group(2)}"}
    stop(f"via {name} is defined neither in the DEF nor by its name")


def wiring(statement, defined):
    """Segments, vias and patches of a net, with its length by layer in database units."""
    body = statement.split("+ ROUTED", 1)
    shapes = Counter()
    length = Counter()
    if len(body) == 1:
        return shapes, length
    tokens = body[1].replace(";", " ").replace("(", " ( ").replace(")", " ) ").split()
    tokens = [token for token in tokens if token != "+"]
    layer = None
    point = None
    index = 0
    # the first layer follows ROUTED, and each later one follows NEW
    tokens.insert(0, "NEW")
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            layer = tokens[index + 1]
            point = None
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) < 2:
                stop(f"point {values} has no x and y")
            x = point[0] if values[0] == "*" and point else int(values[0])
            y = point[1] if values[1] == "*" and point else int(values[1])
            if point is not None:
                shapes[(layer, "segment", point, (x, y))] += 1
                length[layer] += abs(x - point[0]) + abs(y - point[1])
            point = (x, y)
            index = close + 1
            continue
        if token in ("TAPER",):
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            shapes[(layer, "patch", point, tuple(tokens[index + 2:close]))] += 1
            index = close + 1
            continue
        if token == "VIRTUAL":
            close = tokens.index(")", index)
            index = close + 1
            point = None
            continue
        if point is None or token in ROUTE_KEYWORDS:
            stop(f"wiring token {token} cannot be read")
        for metal in metals_of_via(token, defined):
            shapes[(metal, "via", point, token)] += 1
        index += 1
    return shapes, length


parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--route-layer", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.nets) as handle:
    changed = {line.strip() for line in handle if line.strip()}
with open(args.route_layer) as handle:
    top_layer = handle.read().strip()
if top_layer not in LAYER_ORDER:
    stop(f"top layer {top_layer!r} is unknown")
spare_types = Counter()
with open(args.spares) as handle:
    for line in handle.readlines()[1:]:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            stop(f"{args.spares} has a row without 4 fields: {line.strip()}")
        spare_types[fields[2]] += 1

base_outside, base_nets = read_def(args.base)
final_outside, final_nets = read_def(args.final)
faults = []

# everything outside the nets: components, pins, special nets, rows, tracks, vias
if base_outside != final_outside:
    differing = len(set(base_outside) ^ set(final_outside))
    faults.append(f"{differing} lines outside the nets are on one side only (components, pins, special nets or rows)")

# every net that the patch did not change, to the character
unchanged = [name for name in base_nets if name not in changed]
differing = [name for name in unchanged if final_nets.get(name) != base_nets[name]]
if differing:
    faults.append(f"{len(differing)} unchanged nets differ, first {differing[:5]}")
added = [name for name in final_nets if name not in base_nets]
stray = [name for name in added if name not in changed]
if stray:
    faults.append(f"{len(stray)} new nets are not in the patch, first {stray[:5]}")
missing = [name for name in changed if name not in final_nets]
if missing:
    faults.append(f"{len(missing)} changed nets are missing from the final DEF, first {missing[:5]}")

# wiring of the changed nets before and after
defined = via_layers(base_outside)
defined.update(via_layers(final_outside))
old_shapes = Counter()
new_shapes = Counter()
old_length = Counter()
new_length = Counter()
for name in sorted(changed):
    if name in base_nets:
        shapes, length = wiring(base_nets[name], defined)
        old_shapes.update({(name,) + key: count for key, count in shapes.items()})
        old_length.update(length)
    if name in final_nets:
        shapes, length = wiring(final_nets[name], defined)
        new_shapes.update({(name,) + key: count for key, count in shapes.items()})
        new_length.update(length)
new_layers = sorted({key[1] for key in new_shapes}, key=LAYER_ORDER.index)
above = LAYER_ORDER[LAYER_ORDER.index(top_layer) + 1:]
high = [layer for layer in new_layers if layer in above]
if high:
    faults.append(f"new wiring reaches {high}, above the top layer {top_layer}")

# layers above the top layer: only the changed nets' old wiring can differ there
layer_lines = []
for layer in above:
    removed = sum(count for key, count in (old_shapes - new_shapes).items() if key[1] == layer)
    added_shapes = sum(count for key, count in (new_shapes - old_shapes).items() if key[1] == layer)
    nets = sorted({key[0] for key, count in (old_shapes - new_shapes).items() if key[1] == layer})
    if removed or added_shapes:
        layer_lines.append(f"  {layer}: {removed} shapes removed, {added_shapes} added ({', '.join(nets)})")
    else:
        layer_lines.append(f"  {layer}: identical")

# summary
total_old = sum(old_length.values()) / 1000.0
total_new = sum(new_length.values()) / 1000.0
summary = [
    "eco summary",
    f"nets rerouted: {len(changed)} ({len(added)} new, {len(changed) - len(added)} existing)",
    "spares used: " + (", ".join(f"{kind} {count}" for kind, count in sorted(spare_types.items())) or "none"),
    f"top routing layer of the patch: {top_layer}",
    "layers of the new wiring: " + " ".join(new_layers),
    "new wiring by layer (um): " + " ".join(f"{layer} {new_length[layer] / 1000.0:.1f}"
                                            for layer in LAYER_ORDER if new_length[layer]),
    f"wire length of the rerouted nets: base {total_old:.1f} um, patched {total_new:.1f} um, added {total_new - total_old:.1f} um",
    f"unchanged nets: {len(unchanged) - len(differing)} of {len(unchanged)} identical",
    "components, pins, special nets and rows: " + ("identical" if base_outside == final_outside else "DIFFER"),
    f"layers above {top_layer}:",
] + layer_lines
summary += [f"fault: {fault}" for fault in faults]
summary.append("eco compare: " + ("FAIL" if faults else "pass"))
with open(args.output, "w") as handle:
    handle.write("\n".join(summary) + "\n")
print("\n".join(summary))
sys.exit(1 if faults else 0)
