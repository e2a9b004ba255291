#!/usr/bin/env python3
"""Base layout fingerprint"""

import argparse
import hashlib
import re
import sys


def sections(path):
    """Split a DEF into its named sections, each as a list of lines."""
    found = {}
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if current is None:
                match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|ROW|TRACKS|DIEAREA|BLOCKAGES|VIAS)\b", text)
                if match and match.group(1) in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
                    current = match.group(1)
                    found[current] = []
                    continue
                if match:
                    found.setdefault(match.group(1), []).append(text)
                continue
            if text.startswith("END " + current):
                current = None
                continue
            found[current].append(text)
    return found


def main():
    parser = argparse.ArgumentParser(description="fingerprint of a routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    print(f"fingerprint: reading {args.def_file}")
    parts = sections(args.def_file)
    lines = []
    for name in ("DIEAREA", "ROW", "TRACKS", "VIAS", "BLOCKAGES", "PINS", "COMPONENTS", "SPECIALNETS", "NETS"):
        if name not in parts:
            print(f"fingerprint: FAIL: no {name} section")
            return 1
        digest = hashlib.sha256("\n".join(parts[name]).encode()).hexdigest()
        lines.append(f"{name.lower()} {digest}")

    # count cells, spares and nets
    components = [line for line in parts["COMPONENTS"] if line.lstrip().startswith("- ")]
    spares = [line for line in components if line.split()[1].startswith("spare_")]
    physical = [line for line in components if "SOURCE DIST" in line]
    nets = [line for line in parts["NETS"] if line.lstrip().startswith("- ")]
    lines.append(f"cells {len(components)}")
    lines.append(f"spare_cells {len(spares)}")
    lines.append(f"physical_cells {len(physical)}")
    lines.append(f"nets {len(nets)}")
    if not spares:
        print("fingerprint: FAIL: the layout holds no spare cell")
        return 1

    with open(args.output, "w") as handle:
        handle.write("# written by scripts/base_fingerprint.py from the routed base's DEF\n")
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"fingerprint: {line}")
    print(f"fingerprint: written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
