# Splice of rerouted nets into a patched DEF

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def stop(message):
    print(f"eco splice: FAIL {message}")
    sys.exit(1)


def read_nets(path):
    """Lines of a DEF and the NETS section's statements, as name -> (first, last) line index."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        stop(f"{path} has no NETS section")
    statements = {}
    index = start + 1
    while index < end:
        match = NET_START.match(lines[index])
        if not match:
            stop(f"{path}:{index + 1} is outside any net statement")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                stop(f"{path}: net {match.group(1)} has no end")
        statements[match.group(1)] = (first, index)
        index += 1
    return lines, statements


def connections(lines, span):
    """Pins of a net statement, from its text up to the first option."""
    text = "".join(lines[span[0]:span[1] + 1])
    head = text.split(" + ", 1)[0]
    return sorted(CONNECTION.findall(head))


parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True)
parser.add_argument("--scratch", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.nets) as handle:
    changed = [line.strip() for line in handle if line.strip()]
if not changed:
    stop(f"{args.nets} names no net")

patched_lines, patched_nets = read_nets(args.patched)
scratch_lines, scratch_nets = read_nets(args.scratch)

# the same pins on both sides, and wiring in the scratch route
replacements = {}
for name in changed:
    if name not in patched_nets:
        stop(f"net {name} is not in {args.patched}")
    if name not in scratch_nets:
        stop(f"net {name} is not among the regular nets of {args.scratch}")
    if connections(patched_lines, patched_nets[name]) != connections(scratch_lines, scratch_nets[name]):
        stop(f"net {name} has other pins in the scratch route")
    first, last = scratch_nets[name]
    statement = scratch_lines[first:last + 1]
    pins = len(connections(scratch_lines, scratch_nets[name]))
    if pins > 1 and not any("+ ROUTED" in line for line in statement):
        stop(f"net {name} has no wiring in the scratch route")
    replacements[patched_nets[name][0]] = (patched_nets[name][1], statement)

# every other line as it stands in the patched DEF
output = []
index = 0
while index < len(patched_lines):
    if index in replacements:
        last, statement = replacements[index]
        output.extend(statement)
        index = last + 1
    else:
        output.append(patched_lines[index])
        index += 1
with open(args.output, "w") as handle:
    handle.writelines(output)
print(f"eco splice: {len(replacements)} nets take their wiring from {args.scratch}, wrote {args.output}")
