# Patched netlist without its unused spare cells

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\?spare_\S+)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.netlist) as handle:
    lines = handle.readlines()

# statements of the spare cells
statements = []
index = 0
while index < len(lines):
    match = INSTANCE.match(lines[index])
    if not match:
        statements.append((None, None, lines[index:index + 1]))
        index += 1
        continue
    first = index
    while not lines[index].rstrip().endswith(");"):
        index += 1
        if index >= len(lines):
            print(f"eco netlist: FAIL instance {match.group(2)} has no end")
            sys.exit(1)
    index += 1
    statements.append((match.group(1), PIN.findall("".join(lines[first:index])), lines[first:index]))

# take off every spare whose outputs are open, then each tie cell that no kept spare still uses
# An open output drives no compare point, so the proof is the same without the cell.
removed = {}
tied = set()
for master, pins, _ in statements:
    if master is None:
        continue
    driven = [net for pin, net in pins if pin in OUTPUT_PINS and net]
    if driven and not master.startswith("TIE"):
        tied.update(net for pin, net in pins if pin not in OUTPUT_PINS)
kept = []
for master, pins, text in statements:
    if master is None:
        kept.extend(text)
        continue
    driven = [net for pin, net in pins if pin in OUTPUT_PINS and net]
    if master.startswith("TIE"):
        keep = any(net in tied for net in driven)
    else:
        keep = bool(driven)
    if keep:
        kept.extend(text)
    else:
        removed[master] = removed.get(master, 0) + 1

with open(args.output, "w") as handle:
    handle.writelines(kept)
total = sum(removed.values())
print(f"eco netlist: {total} unused spare cells taken off, by cell {dict(sorted(removed.items()))}")
