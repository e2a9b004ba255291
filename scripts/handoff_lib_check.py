#!/usr/bin/env python3
"""Check of the block's timing models, in the timer and against the block's own timing."""

import argparse
import csv
import itertools
import os
import re
import subprocess
import sys

CLOCKS = {"clk_core", "clk_prs"}
MODE_TITLES = {"func": "functional mode", "shift": "scan shift mode"}
# inputs without the full set of check arcs in each mode's model, with the reason
EXPECTED_GAPS = {
    "func": {
        "scan_en": (set(), "held at 0 by case analysis"),
        "test_mode": (set(), "held at 0 by case analysis"),
        "rst_core_n": ({"setup_rising"}, "hold is a false path, the release is resynchronized"),
        "rst_prs_n": ({"setup_rising"}, "hold is a false path, the release is resynchronized"),
    },
    "shift": {
        "scan_en": (set(), "held at 1 by case analysis"),
        "test_mode": (set(), "held at 1 by case analysis"),
    },
}
# arcs printed for each mode, at the smallest slew and load of their tables
SAMPLE_ARCS = {
    "func": [("prs_valid", "clk_prs", "setup_rising"), ("prs_valid", "clk_prs", "hold_rising"),
             ("dbk_ready", "clk_core", "setup_rising"), ("dbk_ready", "clk_core", "hold_rising"),
             ("prs_ready", "clk_prs", "rising_edge"), ("dbk_valid", "clk_core", "rising_edge"),
             ("dbk_data[0]", "clk_core", "rising_edge")],
    "shift": [("scan_in[0]", "clk_prs", "setup_rising"), ("scan_in[0]", "clk_prs", "hold_rising"),
              ("scan_in[2]", "clk_core", "setup_rising"), ("scan_in[2]", "clk_core", "hold_rising"),
              ("scan_out[0]", "clk_prs", "rising_edge"), ("scan_out[2]", "clk_core", "rising_edge"),
              ("rst_core_n", "clk_core", "setup_rising"), ("rst_core_n", "clk_core", "hold_rising")],
}
SAMPLE_SLACKS = {
    "func": ["prs_valid", "dbk_ready", "dbk_valid", "prs_ready"],
    "shift": ["scan_in[0]", "scan_in[2]", "scan_out[0]", "scan_out[2]", "rst_core_n", "rst_prs_n"],
}
# differences between the model's slack and the block's own, in ps
# An output of the block is timed against a register's clock pin inside it, and the clock path
# that the launching register shares with that pin earns a credit that the model cannot carry.
# The model's output slacks are therefore lower by up to that credit, which is never more than
# the spread between the late and early clock arrival at that pin.
INPUT_TOLERANCE_PS = 0.5
CORNER_ORDER = ["SS", "TT", "FF"]


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("  ok    " if condition else "  FAIL  ") + message, flush=True)
        if not condition:
            self.failures += 1


def read_library(path):
    """Title, library name, and pins of the model's cell: direction, capacitance, clock flag, and
    arcs by (related pin, type), the early ones apart."""
    with open(path) as handle:
        text = handle.read()
    title = text.split("\n", 1)[0].strip("/* ")
    library = re.search(r"\blibrary \(\"?(\w+)\"?\)", text)
    cells = re.findall(r'\n  cell \("?([\w]+)"?\)', text)
    widths = {name: int(width) for name, width in
              re.findall(r'type \("?(\w+)"?\) \{[^}]*?bit_width : (\d+);', text)}
    pins = {}
    for block in re.split(r'\n    (?=pin\(|bus\()', text)[1:]:
        match = re.match(r'(pin|bus)\("?([^")]+)"?\)', block)
        if not match or match.group(1) == "bus":
            continue
        name = match.group(2)
        direction = re.search(r"direction : (\w+);", block)
        capacitance = re.search(r"\n      capacitance : ([\d.]+);", block)
        arcs = {}
        early = {}
        for timing in re.split(r"\n      timing\(\) \{", block)[1:]:
            related = re.search(r'related_pin : "(\w+)";', timing)
            kind = re.search(r"timing_type : (\w+);", timing)
            table = re.search(r'values\(\s*"([^"]*)"', timing)
            values = [float(value) for value in table.group(1).split(",")] if table else []
            key = (related.group(1) if related else None, kind.group(1) if kind else None)
            if "sdf_cond" in timing:
                early[key] = values
            if key not in arcs or "sdf_cond" not in timing:
                arcs[key] = values
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "capacitance": float(capacitance.group(1)) if capacitance else None,
            "clock": "clock : true;" in block,
            "arcs": arcs,
            "early": early,
        }
    return title, library.group(1) if library else None, cells, widths, pins


def port_declarations(pins, widths):
    """Top-level ports of the model, buses folded."""
    ports = {}
    for name, pin in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = match.group(1) if match else name
        ports.setdefault(base, pin["direction"])
    return [(base, direction, widths.get(base)) for base, direction in sorted(ports.items())]


def write_wrapper(path, ports):
    lines = ["// Wrapper that instantiates the timing model of ipr", ""]
    lines.append("module ipr_top (" + ", ".join(name for name, direction, width in ports) + ");")
    for name, direction, width in ports:
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
    lines.append("  ipr dut (" + ", ".join(f".{name}({name})" for name, direction, width in ports) + ");")
    lines += ["endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def model_constraints(views_sdc, references, output):
    """The view's constraints with each reference pin replaced by its clock arrival in the block."""
    pattern = re.compile(r"^(\s*)(set_input_delay|set_output_delay) (.*)-reference_pin \[get_pins \{([^}]+)\}\] (.*)$")
    count = 0
    lines = []
    with open(views_sdc) as handle:
        for line in handle.read().split("\n"):
            match = pattern.match(line)
            if match:
                indent, command, before, pin, after = match.groups()
                if pin not in references:
                    raise SystemExit(f"handoff_lib_check: FAIL, no block arrival for reference pin {pin}")
                early, late = references[pin]
                bound = re.search(r"-(max|min) (-?[\d.]+)", after)
                value = float(bound.group(2))
                # a late launch for -max inputs and an early capture for -max outputs, and the reverse for -min
                if command == "set_input_delay":
                    value += late if bound.group(1) == "max" else early
                else:
                    value -= early if bound.group(1) == "max" else late
                after = after[:bound.start()] + f"-{bound.group(1)} {value:.3f}" + after[bound.end():]
                line = f"{indent}{command} {before}{after}"
                count += 1
            elif "reference_pin" in line:
                raise SystemExit(f"handoff_lib_check: FAIL, cannot rewrite the line {line.strip()}")
            lines.append(line)
    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    return count


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            slacks[(row["port"], row["check"])] = None if row["slack_ps"] == "none" else float(row["slack_ps"])
    return slacks


def first(values):
    return f"{values[0]:.1f}" if values else "none"


def bus_range(pins, bus, kind, table="arcs"):
    """Smallest and largest first table value of one kind of arc over the bits of a bus."""
    values = [arc[0] for name, pin in pins.items() if name.startswith(bus + "[")
              for (related, arc_kind), arc in pin[table].items() if arc_kind == kind and related in CLOCKS and arc]
    return f"{min(values):.1f} to {max(values):.1f}" if values else "none"


def slack_range(slacks, bus, check):
    values = [slack for (port, kind), slack in slacks.items()
              if port.startswith(bus + "[") and kind == check and slack is not None]
    return f"{min(values):.1f} to {max(values):.1f}" if values else "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of ipr_MODE_CORNER.lib")
    parser.add_argument("--work", required=True, help="folder of the block's own slacks and reference arrivals")
    parser.add_argument("--sdc", required=True, help="constraints that the models were written from, MODE for the mode")
    parser.add_argument("--modes", nargs="+", default=list(MODE_TITLES), choices=list(MODE_TITLES))
    parser.add_argument("--corners", nargs="+", default=CORNER_ORDER)
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--script", default="flow/handoff_lib_check.tcl")
    args = parser.parse_args()

    check = Check()
    tree = {}
    for mode, corner in itertools.product(args.modes, args.corners):
        path = os.path.join(args.views, f"ipr_{mode}_{corner}.lib")
        print(f"{mode} {corner}: {path}", flush=True)
        if not os.path.isfile(path):
            check.expect(False, f"{path} exists")
            continue
        title, library, cells, widths, pins = read_library(path)
        check.expect(cells == ["ipr"], f"one cell ipr ({cells})")
        check.expect(library == f"ipr_{mode}_{corner}" and title.endswith(f"{corner} corner, {MODE_TITLES[mode]}"),
                     f"library ipr_{mode}_{corner} of the {MODE_TITLES[mode]} at {corner} "
                     f"(library {library}, title '{title}')")

        # arcs of every port
        inputs = sorted(name for name, pin in pins.items() if pin["direction"] == "input" and name not in CLOCKS)
        outputs = sorted(name for name, pin in pins.items() if pin["direction"] == "output")
        expected = EXPECTED_GAPS[mode]
        gaps = []
        for name in inputs:
            kinds = {kind for (related, kind), values in pins[name]["arcs"].items() if related in CLOCKS}
            wanted, reason = expected.get(name, ({"setup_rising", "hold_rising"}, None))
            if kinds != wanted:
                gaps.append(f"{name} has {sorted(kinds) or 'no arc'}")
        check.expect(not gaps, f"{len(inputs)} inputs: setup and hold arcs to clk_core or clk_prs on each, "
                     f"but for {', '.join(sorted(expected))} as listed" + (f"; {gaps[:4]}" if gaps else ""))
        for name, (kinds, reason) in sorted(expected.items()):
            print(f"  note  {name}: {', '.join(sorted(kinds)) or 'no arc'}, {reason}", flush=True)
        missing = [name for name in outputs
                   if not any(kind == "rising_edge" and related in CLOCKS for related, kind in pins[name]["arcs"])]
        check.expect(not missing, f"{len(outputs)} outputs: a clock-to-output arc on each"
                     + (f"; missing on {missing[:4]}" if missing else ""))
        for clock in sorted(CLOCKS):
            pin = pins.get(clock, {})
            latest = pin.get("arcs", {}).get((None, "max_clock_tree_path"), [])
            period = pin.get("arcs", {}).get((clock, "minimum_period"), [])
            check.expect(pin.get("clock") and (pin.get("capacitance") or 0) > 0 and latest,
                         f"{clock}: clock pin, {pin.get('capacitance')} fF, insertion up to {first(latest)} ps, "
                         f"minimum period {first(period)} ps")
            tree.setdefault((mode, clock), {})[corner] = latest[0] if latest else None

        # a few arcs, and the scan ports' arcs over every chain
        for name, related, kind in SAMPLE_ARCS[mode]:
            values = pins.get(name, {}).get("arcs", {}).get((related, kind), [])
            print(f"  arc   {name} {kind} {related}: {first(values)} ps", flush=True)
        print(f"  scan  scan_in setup {bus_range(pins, 'scan_in', 'setup_rising')} ps, "
              f"hold {bus_range(pins, 'scan_in', 'hold_rising')} ps; scan_out clock-to-output "
              f"{bus_range(pins, 'scan_out', 'rising_edge', 'early')} ps early, "
              f"{bus_range(pins, 'scan_out', 'rising_edge')} ps late", flush=True)

        # the model in the timer, against the block's own slacks
        block = os.path.join(args.work, f"block_slacks_{mode}_{corner}.tsv")
        arrivals = os.path.join(args.work, f"block_references_{mode}_{corner}.tsv")
        if not (os.path.isfile(block) and os.path.isfile(arrivals)):
            check.expect(False, f"the block's own slacks {block} and arrivals {arrivals}")
            continue
        references = {}
        credits = {}
        with open(arrivals) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                references[row["pin"]] = (float(row["early_ps"]), float(row["late_ps"]))
                credits[row["clock"]] = float(row["late_ps"]) - float(row["early_ps"])
        own = read_slacks(block)
        ports = sorted({port for port, kind in own})
        wrapper = os.path.join(args.work, f"model_top_{mode}_{corner}.v")
        constraints = os.path.join(args.work, f"model_{mode}_{corner}.sdc")
        slacks = os.path.join(args.work, f"model_slacks_{mode}_{corner}.tsv")
        log = os.path.join(args.work, f"model_check_{mode}_{corner}.log")
        write_wrapper(wrapper, port_declarations(pins, widths))
        model_constraints(args.sdc.replace("MODE", mode), references, constraints)
        environment = dict(os.environ, CHECK_LIB=path, CHECK_WRAPPER=wrapper, CHECK_SDC=constraints,
                           CHECK_SLACKS=slacks, CHECK_CORNER=corner, CHECK_PORTS=" ".join(ports))
        if os.path.exists(slacks):
            os.remove(slacks)
        with open(log, "w") as handle:
            result = subprocess.run([args.timer, "-no_splash", "-exit", args.script], env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=600)
        with open(log) as handle:
            errors = [line.strip() for line in handle if line.startswith("Error") or "liberty" in line.lower()
                      and "warning" in line.lower()]
        check.expect(result.returncode == 0 and not errors and os.path.isfile(slacks),
                     f"the timer reads the model and times {len(ports)} ports (log {log})"
                     + (f"; {errors[:2]}" if errors else ""))
        if not os.path.isfile(slacks):
            continue
        model = read_slacks(slacks)
        directions = {port: pins.get(port, {}).get("direction") for port in ports}
        launches = {port: related for port in ports for related, kind in pins.get(port, {}).get("arcs", {})
                    if kind == "rising_edge" and related in CLOCKS}
        apart = []
        spread = {"input": [], "output": []}
        for key in sorted(own):
            if own[key] is None and model.get(key) is None:
                continue
            if own[key] is None or model.get(key) is None:
                apart.append(f"{key[0]} {key[1]} block {own[key]} model {model.get(key)}")
                continue
            difference = model[key] - own[key]
            direction = directions.get(key[0])
            spread.setdefault(direction, []).append(difference)
            low = -INPUT_TOLERANCE_PS if direction == "input" else -credits.get(launches.get(key[0]), 0.0)
            if not low <= difference <= INPUT_TOLERANCE_PS:
                apart.append(f"{key[0]} {key[1]} block {own[key]:.1f} model {model[key]:.1f}")
        summary = "; ".join(f"{direction}s {min(values):+.2f} to {max(values):+.2f} ps"
                            for direction, values in sorted(spread.items()) if values)
        check.expect(not apart and spread["input"] and spread["output"],
                     f"{len(own)} port slacks of the model against the block's own: {summary}, "
                     f"within {INPUT_TOLERANCE_PS:g} ps and, at outputs, at most the reference pin's spread lower ("
                     + ", ".join(f"{clock} {credit:.1f} ps" for clock, credit in sorted(credits.items())) + ")"
                     + (f"; {apart[:3]}" if apart else ""))
        for port in SAMPLE_SLACKS[mode]:
            if (port, "setup") in own:
                print(f"  slack {port}: setup block {own[(port, 'setup')]} model {model.get((port, 'setup'))}, "
                      f"hold block {own[(port, 'hold')]} model {model.get((port, 'hold'))} ps", flush=True)
        for bus in ("scan_in", "scan_out"):
            for kind in ("setup", "hold"):
                print(f"  slack {bus} {kind}: block {slack_range(own, bus, kind)} ps, "
                      f"model {slack_range(model, bus, kind)} ps", flush=True)

    # the corners in their order
    print("corners", flush=True)
    for (mode, clock), values in sorted(tree.items()):
        ordered = [values.get(corner) for corner in CORNER_ORDER if corner in values]
        check.expect(None not in ordered and ordered == sorted(ordered, reverse=True),
                     f"{mode} {clock} insertion falls from {' to '.join(CORNER_ORDER)}: {ordered} ps")

    if check.failures:
        print(f"handoff_lib_check: FAIL, {check.failures} checks failed", flush=True)
        return 1
    print("handoff_lib_check: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
