#!/usr/bin/env python3
"""Stand-alone constraints of one mode, with the port budgets written out as numbers."""

import argparse
import csv
import os
import re
import sys

DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$")
BOUND = re.compile(r"-(max|min)\s+-?[\d.]+")
HELPER_WORDS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival", "clock_tree_built")


def fail(message):
    print(f"handoff_sdc: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_arrivals(path, corner):
    """Mean arrival by (mode, clock, corner) and the reference pin by (mode, clock).

    With a corner named, only that corner's rows count. Without one, every corner's rows must name
    the same reference pin, because one file then serves them all."""
    means = {}
    references = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if corner and row["corner"] != corner:
                continue
            key = (row["mode"], row["clock"])
            if references.get(key, row["reference"]) != row["reference"]:
                fail(f"{path}: {key[1]} in mode {key[0]} has two reference pins, {references[key]} and "
                     f"{row['reference']}: name the corner")
            means[(row["mode"], row["clock"], row["corner"])] = float(row["mean_ps"])
            references[key] = row["reference"]
    if not means:
        fail(f"{path} holds no clock arrival" + (f" at {corner}" if corner else ""))
    return means, references


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="constraints of the mode, as sign-off reads them")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--arrivals", required=True, help="clock arrivals and reference pins (TSV)")
    parser.add_argument("--corner", help="write the constraints of this corner alone, from its rows")
    parser.add_argument("--no-driving-cell", action="store_true",
                        help="leave out set_driving_cell, for the timing model of the block")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    means, references = read_arrivals(args.arrivals, args.corner)
    corners = []
    for mode, clock, corner in means:
        if mode == args.mode and corner not in corners:
            corners.append(corner)
    with open(args.sdc) as handle:
        source = handle.read().split("\n")

    # the title, then the body with the helper's lines replaced
    title = source[0] if source[0].startswith("#") else f"# {args.mode} mode"
    outside = {}
    body = []
    rewritten = 0
    clock_lines = 0
    for number, line in enumerate(source[1:], start=2):
        stripped = line.strip()
        if re.match(r"source\s", stripped):
            if not stripped.endswith("sdc.tcl"):
                fail(f"{args.sdc}:{number}: sources {stripped.split()[-1]}, which an integrator lacks")
            continue
        match = re.match(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$", stripped)
        if match:
            outside[match.group(1)] = match.group(2)
            if (args.mode, match.group(2)) not in references:
                fail(f"no reference pin of {match.group(2)} in mode {args.mode} in {args.arrivals}")
            continue
        if args.no_driving_cell and stripped.startswith("set_driving_cell"):
            continue
        match = DELAY.match(line)
        if match:
            indent, command, variable, rest = match.groups()
            if variable not in outside:
                fail(f"{args.sdc}:{number}: ${variable} is no clock arrival of the helper")
            clock = outside[variable]
            if not BOUND.search(rest):
                fail(f"{args.sdc}:{number}: a port delay without -max or -min")
            reference = references[(args.mode, clock)]
            body.append(f"{indent}{command} -clock {clock} -reference_pin [get_pins {{{reference}}}] {rest}")
            rewritten += 1
            continue
        if any(word in line for word in HELPER_WORDS) or re.search(r"\$(" + "|".join(outside or ["-"]) + r")\b", line):
            fail(f"{args.sdc}:{number}: the line still needs the sign-off helper: {stripped}")
        body.append(line)
        if stripped.startswith(("create_clock", "set_clock_uncertainty")):
            clock_lines = len(body)
    if not rewritten:
        fail(f"{args.sdc} has no port delay counted from the mean clock arrival")
    if not clock_lines:
        fail(f"{args.sdc} creates no clock")

    # the reference pins see the tree's insertion only when the clocks propagate
    body[clock_lines:clock_lines] = [
        "# The port delays count from a register's clock pin inside the block, so the clocks propagate.",
        "set_propagated_clock [all_clocks]",
    ]

    clocks = sorted(set(outside.values()))
    spread = max(max(means[(args.mode, clock, corner)] for corner in corners)
                 - min(means[(args.mode, clock, corner)] for corner in corners) for clock in clocks)
    table = [f"#   {'clock':<10}" + "".join(f"{corner:>8}" for corner in corners) + "   reference pin"]
    for clock in clocks:
        table.append(f"#   {clock:<10}" + "".join(f"{means[(args.mode, clock, corner)]:8.1f}" for corner in corners)
                     + f"   {references[(args.mode, clock)]}")
    if args.corner:
        how = [
            f"# Each port budget counts from the mean clock arrival at the block's registers at {args.corner}. The",
            "# source finds that arrival with the sign-off helper, in a session with this corner alone, and",
            "# counts from the clock pin of the register nearest to it. Here each budget is written as a number",
            "# against that same register's clock pin, so that the timer removes the same common clock path",
            "# as sign-off does, and the port slacks equal sign-off's (make handoff-check). The register",
            "# nearest the mean differs from corner to corner, and with it the common clock path, so each",
            "# corner has a file of its own. To time the block with ideal clocks, add the mean arrival below",
            "# to each input delay and take it from each output delay.",
        ]
    else:
        how = [
            "# Each port budget counts from the mean clock arrival at the block's registers. Here each budget",
            "# is written as a number against the clock pin of the register that stays nearest to the mean at",
            "# every corner, as one file serves all of them. The timer then removes the common clock path up",
            "# to that register, which can differ from sign-off's by tens of picoseconds at the slow corner:",
            "# for port timing at one corner, take that corner's file. One number cannot serve every",
            f"# corner, because the arrival differs by up to {spread:.0f} ps between them.",
        ]
    header = [
        title + ", stand-alone copy" + (f" for the {args.corner} corner" if args.corner else ""),
        "#",
        f"# Generated by scripts/handoff_sdc.py (make handoff) from {args.sdc} and the clock arrivals",
        "# of the routed layout. Do not edit. Change the source and run make handoff again.",
        "#",
    ] + how + [
        "#",
        "# Mean clock arrival at the registers in ps:",
        "#",
    ] + table
    if args.no_driving_cell:
        header += ["#", "# The port drivers are left out, because a timing model would count them into every arc."]
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(header + body))
    print(f"handoff_sdc: {args.output}: {rewritten} port delays written out against "
          + ", ".join(f"{references[(args.mode, clock)]} ({clock})" for clock in clocks), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
