#!/usr/bin/env python3
# Spare cell census

import argparse
import collections
import fnmatch
import math
import os
import re
import sys

import numpy

TAG = "spares"
SPARE_PATTERN = "spare_*"
GRID_CLUSTER = re.compile(r"^g(\d\d)_(\d\d)$")
CONTROL_CLUSTER = re.compile(r"^[a-z][a-z0-9_]*$")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DLL|DHL)\w*_ASAP7_75t_\w+$")
EXCLUDED_LINE = re.compile(r"^spares excluded: (\S+) (\d+)$")
TABLE_HEADER = ["cluster", "kind", "x_um", "y_um", "instance", "type", "master"]
TIE_LOW = "tielo"
TIE_HIGH = "tiehi"
DONT_TOUCH_HEADER = ["instance", "master", "dont_touch"]

# spare types that stay free of dont_touch, because a kept flop stops the clock tree builder
# Every other type, the ties included, counts as a gate and must keep dont_touch while unused.
FREE_TYPES = {"flop", "icg"}

# spare types that each step passes over, None for every type
# The scan steps pass over the spare flops, the scan description the spare clock gates as well,
# and the hold census and the target check every spare cell.
STEP_TYPES = {
    "scan_stitch": {"flop"},
    "scan_order": {"flop"},
    "scan_shift": {"flop"},
    "check_floorplan": {"flop"},
    "handoff_scan": {"flop", "icg"},
    "hold_buffers": None,
    "check_targets": None,
}

# refusals by kind, in the singular and the plural
REFUSAL_KINDS = {
    "missing": ("{count} spare missing from its cluster", "{count} spares missing from their clusters"),
    "extra": ("{count} extra spare", "{count} extra spares"),
    "control": ("{count} control group without a cluster", "{count} control groups without a cluster"),
    "table": ("{count} spare differs from the stage's table", "{count} spares differ from the stage's table"),
    "master": ("{count} spare of the wrong cell", "{count} spares of the wrong cell"),
    "grid": ("{count} grid cluster off its grid point", "{count} grid clusters off their grid points"),
    "fixed": ("{count} spare not FIXED", "{count} spares not FIXED"),
    "tie": ("{count} fault of a tie net or a tied input", "{count} faults of tie nets or tied inputs"),
    "output": ("{count} unused spare drives a net", "{count} unused spares drive nets"),
    "used": ("{count} used spare still tied", "{count} used spares still tied"),
    "exclusion": ("{count} exclusion count missing or different", "{count} exclusion counts missing or different"),
    "dont_touch_table": ("{count} fault of the dont_touch table", "{count} faults of the dont_touch table"),
    "unkept": ("{count} unused spare gate without dont_touch", "{count} unused spare gates without dont_touch"),
    "kept": ("{count} spare flop or clock gate with dont_touch", "{count} spare flops or clock gates with dont_touch"),
}


class CensusError(Exception):
    pass


def fail(message):
    raise CensusError(message)


def is_spare(name):
    return fnmatch.fnmatchcase(name, SPARE_PATTERN)


def record_excluded(step, count, path):
    """Print the count of spare cells that a step passed over, and write the same line to a file."""
    line = f"spares excluded: {step} {count}"
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as stream:
            stream.write(line + "\n")
    print(line, flush=True)
    return line


def need_file(path, what):
    if not path or not os.path.isfile(path):
        fail(f"{what} is missing: {path}")
    if os.path.getsize(path) == 0:
        fail(f"{what} is empty: {path}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def tcl_words(text, where):
    """Words of a Tcl list, with braced words taken whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth:
                fail(f"{where}: unbalanced braces")
            words.append(text[index + 1:end])
            index = end + 1
            continue
        end = index
        while end < len(text) and not text[end].isspace():
            end += 1
        words.append(text[index:end])
        index = end
    return words


def read_settings(path):
    """Values of the set commands of a settings file, braced values whole."""
    need_file(path, "settings")
    with open(path) as stream:
        text = "".join(line for line in stream if not line.lstrip().startswith("#"))
    values = {}
    for match in re.finditer(r"^set\s+(\w+)\s+", text, flags=re.MULTILINE):
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth:
                fail(f"{path}: unbalanced braces in {match.group(1)}")
            values[match.group(1)] = text[start + 1:end]
        else:
            values[match.group(1)] = text[start:text.find("\n", start)].strip()
    return values


def settings_dict(values, name, path):
    if name not in values:
        fail(f"{path} sets no {name}")
    words = tcl_words(values[name], f"{path}: {name}")
    if not words or len(words) % 2:
        fail(f"{path}: {name} is no dictionary ({len(words)} words)")
    pairs = collections.OrderedDict()
    for key, value in zip(words[0::2], words[1::2]):
        if key in pairs:
            fail(f"{path}: {name} names {key} twice")
        pairs[key] = value
    return pairs


def read_lef(platform):
    """Size and signal pin directions of every standard cell."""
    cells = {}
    paths = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    for path in paths:
        need_file(path, "cell LEF")
        master = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    cells[master] = {"size": None, "pins": {}}
                elif master and words[0] == "SIZE" and len(words) >= 4:
                    cells[master]["size"] = (float(words[1]), float(words[3]))
                elif master and words[0] == "PIN":
                    pin = words[1]
                    cells[master]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif master and pin and words[0] == "DIRECTION":
                    cells[master]["pins"][pin]["direction"] = words[1]
                elif master and pin and words[0] == "USE":
                    cells[master]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    if not cells:
        fail(f"no cell in {', '.join(paths)}")
    return cells


def def_section(text, name, path):
    start = re.search(r"^%s (\d+) ;" % name, text, flags=re.MULTILINE)
    if not start:
        fail(f"{path} has no {name} section")
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        fail(f"{path}: {name} section does not end")
    return text[start.end():end], int(start.group(1))


def read_def(path):
    """Components, core rows and the connections of every net that touches a spare cell."""
    need_file(path, "DEF")
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.MULTILINE)
    if not units:
        fail(f"{path} has no UNITS")
    scale = float(units.group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, flags=re.MULTILINE)
    if not rows:
        fail(f"{path} has no ROW")
    core = (min(int(row[0]) for row in rows) / scale, min(int(row[1]) for row in rows) / scale,
            max(int(row[0]) + int(row[2]) * int(row[3]) for row in rows) / scale,
            max(int(row[1]) for row in rows) / scale)

    section, declared = def_section(text, "COMPONENTS", path)
    components = {}
    for entry in section.split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, flags=re.DOTALL)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", match.group(3))
        status = place.group(1) if place else "UNPLACED"
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale) if place and place.group(2) else None
        components[unescape(match.group(1))] = (match.group(2), status, location)
    if len(components) != declared:
        fail(f"{path} declares {declared} components and lists {len(components)}")

    # connections come before the first property of a net
    section, _ = def_section(text, "NETS", path)
    pin_net = {}
    net_pins = {}
    for entry in section.split(";"):
        if "spare_" not in entry:
            continue
        head = entry.split(" + ")[0]
        match = re.match(r"\s*- (\S+)", head)
        if not match:
            continue
        net = unescape(match.group(1))
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        if is_spare(net) or any(is_spare(inst) for inst, _ in pins):
            net_pins[net] = pins
            for inst, pin in pins:
                if is_spare(inst):
                    pin_net[(inst, pin)] = net
    return {"core": core, "components": components, "pin_net": pin_net, "net_pins": net_pins}


def read_table(path, types, refusals):
    """Rows of the spare stage's table, by instance."""
    need_file(path, "spare table")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            fail(f"{path}: header is {header}, expected {' '.join(TABLE_HEADER)}")
        for number, line in enumerate(stream, start=2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TABLE_HEADER):
                fail(f"{path}:{number}: cannot read the line {line.strip()!r}")
            cluster, kind, x_um, y_um, instance, spare_type, master = fields
            try:
                location = (float(x_um), float(y_um))
            except ValueError:
                fail(f"{path}:{number}: cannot read the place {x_um} {y_um}")
            if kind not in ("grid", "control"):
                fail(f"{path}:{number}: kind {kind} is neither grid nor control")
            pattern = GRID_CLUSTER if kind == "grid" else CONTROL_CLUSTER
            if not pattern.match(cluster) or (kind == "control" and GRID_CLUSTER.match(cluster)):
                fail(f"{path}:{number}: {kind} cluster name {cluster} does not fit its kind")
            if spare_type not in types:
                refusals.append(("extra", f"spares.tsv line {number}: cluster {cluster} lists type {spare_type}, "
                                          f"which the settings do not name"))
                continue
            if instance != f"spare_{cluster}_{spare_type}":
                fail(f"{path}:{number}: instance {instance} is not named spare_{cluster}_{spare_type}")
            if instance in rows:
                refusals.append(("extra", f"spares.tsv line {number}: {instance} listed twice"))
                continue
            rows[instance] = {"cluster": cluster, "kind": kind, "location": location, "type": spare_type,
                              "master": master}
    if not rows:
        fail(f"{path} lists no spare cell")
    return rows


def read_used(path, spares):
    """Spare instances that an ECO has put to use, one a line."""
    need_file(path, "list of used spares")
    used = set()
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            name = line.split("#")[0].strip()
            if not name:
                continue
            if not is_spare(name) or name not in spares:
                fail(f"{path}:{number}: {name} is no spare cell of the layout")
            if spares[name]["type"] == TIE_LOW:
                fail(f"{path}:{number}: {name} holds its cluster's inputs and cannot be used")
            used.add(name)
    return used


def read_dont_touch(path, refusals):
    """Master and dont_touch flag of each spare instance of the final database, or None where the
    table cannot be read at all."""
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        refusals.append(("dont_touch_table", f"the dont_touch table {path} is missing or empty"))
        return None
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != DONT_TOUCH_HEADER:
            refusals.append(("dont_touch_table", f"{path}: header is {header}, expected "
                                                 f"{' '.join(DONT_TOUCH_HEADER)}"))
            return None
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(DONT_TOUCH_HEADER) or fields[2] not in ("0", "1") or not is_spare(fields[0]):
                refusals.append(("dont_touch_table", f"{path}:{number}: cannot read the line {line.strip()!r}"))
                continue
            if fields[0] in rows:
                refusals.append(("dont_touch_table", f"{path}:{number}: {fields[0]} listed twice"))
                continue
            rows[fields[0]] = (fields[1], fields[2] == "1")
    if not rows:
        refusals.append(("dont_touch_table", f"{path} lists no spare cell"))
        return None
    return rows


def split_name(name, types):
    """Cluster and type of a spare instance name, or None where the type is unknown."""
    for spare_type in sorted(types, key=len, reverse=True):
        suffix = "_" + spare_type
        if name.endswith(suffix) and len(name) > len("spare_") + len(suffix):
            return name[len("spare_"):-len(suffix)], spare_type
    return None


def center(cells, master, location):
    width, height = cells[master]["size"]
    return location[0] + width / 2, location[1] + height / 2


def table_lines(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  " + "  ".join(str(cell).ljust(widths[index]) for index, cell in enumerate(header)).rstrip()]
    for row in rows:
        lines.append("  " + "  ".join(str(cell).rjust(widths[index]) if re.fullmatch(r"-?[0-9.]+", str(cell))
                                      else str(cell).ljust(widths[index]) for index, cell in enumerate(row)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Count and check the spare cell clusters of a layout.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--settings", required=True, help="layout settings with the spare cell section")
    parser.add_argument("--table", required=True, help="table of the spare stage (spares.tsv)")
    parser.add_argument("--platform", required=True, help="platform folder with the cell LEF files")
    parser.add_argument("--used", help="spare instances put to use by an ECO, one a line")
    parser.add_argument("--dont-touch", required=True,
                        help="table of the final database's spare instances with their dont_touch flag")
    parser.add_argument("--exclusions", nargs="*", default=[],
                        help="files of the steps that pass over spare cells, each with one 'spares excluded' line")
    parser.add_argument("--report", help="copy of the census as plain text")
    args = parser.parse_args()

    lines = []

    def say(message):
        lines.append(f"{TAG}: {message}")
        print(lines[-1], flush=True)

    def show(block):
        lines.extend(block)
        print("\n".join(block), flush=True)

    refusals = []
    try:
        # settings and cells
        values = read_settings(args.settings)
        cell_types = settings_dict(values, "spare_cells", args.settings)
        tie_types = settings_dict(values, "spare_ties", args.settings)
        groups = settings_dict(values, "spare_groups", args.settings)
        if set(tie_types) != {TIE_LOW, TIE_HIGH}:
            fail(f"{args.settings}: spare_ties names {sorted(tie_types)}, not {TIE_LOW} and {TIE_HIGH}")
        if set(cell_types) & set(tie_types):
            fail(f"{args.settings}: spare_cells and spare_ties share a type")
        try:
            pitch = float(values.get("spare_pitch", ""))
        except ValueError:
            fail(f"{args.settings} sets no spare_pitch")
        masters = collections.OrderedDict(list(cell_types.items()) + list(tie_types.items()))
        cells = read_lef(args.platform)
        for spare_type, master in masters.items():
            if master not in cells:
                fail(f"no LEF view of {master} (spare type {spare_type})")
        say(f"{len(cell_types)} cell types and {len(tie_types)} ties in each cluster, grid pitch {pitch:g} um, "
            f"control groups {', '.join(groups)}")

        # the stage's table and the layout
        table = read_table(args.table, masters, refusals)
        clusters = collections.OrderedDict()
        for instance, row in table.items():
            entry = clusters.setdefault(row["cluster"], {"kind": row["kind"], "rows": []})
            if entry["kind"] != row["kind"]:
                fail(f"{args.table}: cluster {row['cluster']} is both {entry['kind']} and {row['kind']}")
            entry["rows"].append(instance)
        kinds = collections.Counter(entry["kind"] for entry in clusters.values())
        say(f"{args.table}: {len(table)} spares in {len(clusters)} clusters, {kinds['grid']} grid and "
            f"{kinds['control']} control")
        say(f"reading {args.def_path}")
        layout = read_def(args.def_path)
        components = layout["components"]
        found = {name: entry for name, entry in components.items() if is_spare(name)}
        registers = [(name, master, location) for name, (master, status, location) in components.items()
                     if REGISTER.match(master) and not is_spare(name)]
        say(f"{len(found)} spare instances and {len(registers)} registers in the layout")
        if not found:
            fail(f"{args.def_path} holds no spare cell")

        # every cluster holds exactly one spare of each type
        spares = {}
        for name, (master, status, location) in found.items():
            parts = split_name(name, masters)
            if parts is None:
                refusals.append(("extra", f"{name} ({master}) is of no spare type that the settings name"))
                continue
            if parts[0] not in clusters:
                refusals.append(("extra", f"{name} ({master}) belongs to no cluster of the table"))
                continue
            spares[name] = {"cluster": parts[0], "type": parts[1], "master": master, "status": status,
                            "location": location}
        for cluster, entry in clusters.items():
            for spare_type in masters:
                name = f"spare_{cluster}_{spare_type}"
                if name not in spares:
                    refusals.append(("missing", f"cluster {cluster} misses {spare_type} ({name} is not in the layout)"))
                elif name not in table:
                    refusals.append(("table", f"cluster {cluster}: {name} is in the layout but not in the table"))
        for group in groups:
            if clusters.get(group, {}).get("kind") != "control":
                refusals.append(("control", f"control group {group} has no control cluster"))

        # cells, places and status against the settings and the table
        for name, spare in spares.items():
            wanted = masters[spare["type"]]
            if spare["master"] != wanted:
                refusals.append(("master", f"{name} is a {spare['master']}, the settings give {wanted}"))
            if spare["status"] != "FIXED":
                refusals.append(("fixed", f"{name} is {spare['status']}, not FIXED"))
            row = table.get(name)
            if row is None:
                continue
            if row["master"] != spare["master"]:
                refusals.append(("table", f"{name} is a {spare['master']}, the table lists {row['master']}"))
            if spare["location"] is None or max(abs(row["location"][0] - spare["location"][0]),
                                                abs(row["location"][1] - spare["location"][1])) > 0.0005:
                refusals.append(("table", f"{name} stands at {spare['location']}, the table lists "
                                          f"({row['location'][0]:.3f}, {row['location'][1]:.3f})"))

        # grid clusters near their own grid points, on a core whose top is that of its last row
        row_height = cells[masters[TIE_LOW]]["size"][1]
        core = layout["core"][:3] + (layout["core"][3] + row_height,)
        columns = max(1, math.ceil((core[2] - core[0]) / pitch - 1e-9))
        lines_y = max(1, math.ceil((core[3] - core[1]) / pitch - 1e-9))
        step_x = (core[2] - core[0]) / columns
        step_y = (core[3] - core[1]) / lines_y
        middles = {}
        for cluster, entry in clusters.items():
            places = [center(cells, spares[name]["master"], spares[name]["location"]) for name in entry["rows"]
                      if name in spares and spares[name]["location"] and spares[name]["master"] in cells]
            if not places:
                continue
            middles[cluster] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
            grid = GRID_CLUSTER.match(cluster)
            if entry["kind"] != "grid" or not grid:
                continue
            column, line = int(grid.group(1)), int(grid.group(2))
            point = (core[0] + (column + 0.5) * step_x, core[1] + (line + 0.5) * step_y)
            if column >= columns or line >= lines_y or abs(middles[cluster][0] - point[0]) > step_x or \
                    abs(middles[cluster][1] - point[1]) > step_y:
                refusals.append(("grid", f"grid cluster {cluster} stands at ({middles[cluster][0]:.1f}, "
                                         f"{middles[cluster][1]:.1f}), more than one grid step from its point "
                                         f"({point[0]:.1f}, {point[1]:.1f})"))
        say(f"grid of {columns} by {lines_y} points, {step_x:.2f} by {step_y:.2f} um over the core")

        # tie nets and the pins of each spare
        used = read_used(args.used, spares) if args.used else set()
        pin_net = layout["pin_net"]
        net_pins = layout["net_pins"]
        for cluster in clusters:
            net = f"spare_{cluster}_low"
            tie = f"spare_{cluster}_{TIE_LOW}"
            if net not in net_pins:
                refusals.append(("tie", f"cluster {cluster} has no tie net {net}"))
                continue
            if pin_net.get((tie, "L")) != net:
                refusals.append(("tie", f"tie net {net} is not driven by {tie}"))
            strangers = [f"{inst}/{pin}" for inst, pin in net_pins[net]
                         if not inst.startswith(f"spare_{cluster}_") or inst not in spares]
            if strangers:
                refusals.append(("tie", f"tie net {net} reaches pins outside its cluster: {', '.join(strangers[:3])}"
                                        + (f" and {len(strangers) - 3} more" if len(strangers) > 3 else "")))
        for name, spare in spares.items():
            if spare["master"] not in cells or spare["type"] == TIE_LOW:
                continue
            net = f"spare_{spare['cluster']}_low"
            pins = cells[spare["master"]]["pins"]
            inputs = [pin for pin, info in pins.items() if info["direction"] == "INPUT" and
                      info["use"] not in ("POWER", "GROUND")]
            outputs = [pin for pin, info in pins.items() if info["direction"] == "OUTPUT" and
                       info["use"] not in ("POWER", "GROUND")]
            tied = [pin for pin in inputs if pin_net.get((name, pin)) == net]
            if name in used:
                if tied:
                    refusals.append(("used", f"{name} is listed as used, but {', '.join(tied)} still on {net}"))
                continue
            untied = [f"{pin} on {pin_net.get((name, pin), 'no net')}" for pin in inputs if pin not in tied]
            if untied:
                refusals.append(("tie", f"{name}: {', '.join(untied)}, not on its cluster's tie net {net}"))
            driving = [f"{pin} on {pin_net[(name, pin)]}" for pin in outputs if (name, pin) in pin_net]
            if driving:
                refusals.append(("output", f"{name} is not listed as used, but drives {', '.join(driving)}"))

        # dont_touch of the final database, which its DEF does not carry
        say(f"reading the dont_touch table {args.dont_touch}")
        dont_touch = read_dont_touch(args.dont_touch, refusals)
        if dont_touch is None:
            say("unused spare gates: dont_touch unknown, the table cannot be read")
        else:
            for name, (master, _) in dont_touch.items():
                if name not in found:
                    refusals.append(("dont_touch_table", f"the dont_touch table names {name}, which the DEF lacks"))
                elif master != found[name][0]:
                    refusals.append(("dont_touch_table", f"the dont_touch table lists {name} as {master}, the DEF "
                                                         f"as {found[name][0]}"))
            tally = collections.OrderedDict((spare_type, [0, 0, 0]) for spare_type in masters)
            used_kept = 0
            for name, spare in spares.items():
                if name not in dont_touch:
                    refusals.append(("dont_touch_table", f"{name} has no row in the dont_touch table"))
                    continue
                kept = dont_touch[name][1]
                if name in used:
                    used_kept += kept
                    continue
                tally[spare["type"]][0] += 1
                tally[spare["type"]][1 if kept else 2] += 1
                if spare["type"] in FREE_TYPES and kept:
                    refusals.append(("kept", f"{name} is an unused spare {spare['type']} with dont_touch"))
                elif spare["type"] not in FREE_TYPES and not kept:
                    refusals.append(("unkept", f"{name} is an unused spare gate without dont_touch"))
            rows = [[spare_type, "free" if spare_type in FREE_TYPES else "kept", *counts]
                    for spare_type, counts in tally.items()]
            show(table_lines(["type", "rule", "unused", "dont_touch", "without"], rows))
            gates = [counts for spare_type, counts in tally.items() if spare_type not in FREE_TYPES]
            free = [counts for spare_type, counts in tally.items() if spare_type in FREE_TYPES]
            say(f"unused spare gates: {sum(counts[1] for counts in gates)} with dont_touch, "
                f"{sum(counts[2] for counts in gates)} without")
            say(f"unused spare flops and clock gates: {sum(counts[1] for counts in free)} with dont_touch, "
                f"{sum(counts[2] for counts in free)} without")
            say(f"used spares: {used_kept} of {len(used)} with dont_touch")

        # counts by type and by cluster
        say("count by type")
        by_type = collections.Counter(spare["type"] for spare in spares.values())
        used_by_type = collections.Counter(spares[name]["type"] for name in used)
        rows = [[spare_type, master, by_type[spare_type], used_by_type[spare_type],
                 by_type[spare_type] - used_by_type[spare_type]] for spare_type, master in masters.items()]
        rows.append(["total", "", sum(by_type.values()), len(used), sum(by_type.values()) - len(used)])
        show(table_lines(["type", "cell", "spares", "used", "left"], rows))
        say("count by cluster")
        by_cluster = collections.Counter(spare["cluster"] for spare in spares.values())
        used_by_cluster = collections.Counter(spares[name]["cluster"] for name in used)
        rows = []
        for cluster, entry in clusters.items():
            middle = middles.get(cluster)
            rows.append([cluster, entry["kind"], f"{middle[0]:.1f}" if middle else "-",
                         f"{middle[1]:.1f}" if middle else "-", by_cluster[cluster], used_by_cluster[cluster]])
        show(table_lines(["cluster", "kind", "x_um", "y_um", "spares", "used"], rows))

        # largest distance from a register to the nearest unused spare of each type
        say("largest Manhattan distance from a register to the nearest unused spare of each type")
        register_places = numpy.array([center(cells, master, location) for name, master, location in registers
                                       if location and master in cells])
        if len(register_places) != len(registers):
            fail(f"{len(registers) - len(register_places)} registers are unplaced or have no LEF view")
        rows = []
        for spare_type in cell_types:
            free = [name for name, spare in spares.items() if spare["type"] == spare_type and name not in used
                    and spare["location"] and spare["master"] in cells]
            if not free or not len(register_places):
                rows.append([spare_type, "none left" if free == [] else "-", "-", "-", "-"])
                continue
            places = numpy.array([center(cells, spares[name]["master"], spares[name]["location"]) for name in free])
            nearest = numpy.empty(len(register_places))
            which = numpy.empty(len(register_places), dtype=int)
            for start in range(0, len(register_places), 4096):
                chunk = register_places[start:start + 4096]
                distance = (numpy.abs(chunk[:, None, 0] - places[None, :, 0]) +
                            numpy.abs(chunk[:, None, 1] - places[None, :, 1]))
                which[start:start + len(chunk)] = distance.argmin(axis=1)
                nearest[start:start + len(chunk)] = distance.min(axis=1)
            worst = int(nearest.argmax())
            beyond = int((nearest > pitch).sum())
            rows.append([spare_type, f"{nearest[worst]:.1f}", beyond, registers[worst][0], free[which[worst]]])
        show(table_lines(["type", "distance_um", f"registers beyond {pitch:g} um", "register", "nearest spare"], rows))

        # the counts of every step that passes over spare cells
        say("spares passed over by each step")
        rows = []
        steps = set()
        for path in args.exclusions:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                refusals.append(("exclusion", f"{path} is missing or empty"))
                rows.append(["-", path, "missing", "-"])
                continue
            with open(path) as stream:
                content = [line.rstrip("\n") for line in stream if line.strip()]
            match = EXCLUDED_LINE.match(content[0]) if len(content) == 1 else None
            if not match:
                refusals.append(("exclusion", f"{path} holds {content[:2]}, not one 'spares excluded' line"))
                rows.append(["-", path, "unread", "-"])
                continue
            step, count = match.group(1), int(match.group(2))
            if step not in STEP_TYPES or os.path.splitext(os.path.basename(path))[0] != step or step in steps:
                refusals.append(("exclusion", f"{path} names step {step}, which is unknown, repeated or not "
                                              f"the file's name"))
                rows.append([step, path, count, "-"])
                continue
            steps.add(step)
            types = STEP_TYPES[step]
            expected = sum(1 for spare in spares.values() if types is None or spare["type"] in types)
            if count != expected:
                what = "spares" if types is None else " and ".join(sorted(types)) + " spares"
                refusals.append(("exclusion", f"{step} passed over {count}, the layout holds {expected} {what}"))
            rows.append([step, path, count, expected])
        for step in STEP_TYPES:
            if step not in steps and not any(os.path.basename(path) == f"{step}.txt" for path in args.exclusions):
                refusals.append(("exclusion", f"no file of step {step} was given"))
        show(table_lines(["step", "file", "passed over", "census"], rows))

        # verdict
        for _, message in refusals[:40]:
            say(f"refused: {message}")
        if len(refusals) > 40:
            say(f"and {len(refusals) - 40} more refusals")
        counts = collections.Counter(kind for kind, _ in refusals)
        if counts:
            summary = ", ".join(REFUSAL_KINDS[kind][count > 1].format(count=count) for kind, count in counts.items())
            verdict = f"SPARES FAIL: {summary}"
        else:
            kept_gates = sum(1 for name, spare in spares.items() if name not in used and
                             spare["type"] not in FREE_TYPES)
            verdict = (f"SPARES PASS: {len(clusters)} clusters of {len(masters)}, {len(spares)} spares, "
                       f"{len(used)} used, {len(spares) - len(used)} left, {kept_gates} unused gates with dont_touch")
    except CensusError as error:
        say(f"error: {error}")
        verdict = f"SPARES FAIL: {error}"
    lines.append(verdict)
    print(verdict, flush=True)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 0 if verdict.startswith("SPARES PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
