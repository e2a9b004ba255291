#!/usr/bin/env python3
# Hold buffer census

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys
import textwrap
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatelevel  # noqa: E402
from gatelevel import fail, say  # noqa: E402
from spare_census import is_spare, record_excluded  # noqa: E402

TAG = "hold"
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^(DLL|DHL)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_\w+$")
LOCKUP = "scan_lockup_*"
BRANCH_GATE = "*u_branch*.u_cg.u_icg"

CLASSES = ["scan input only", "scan input and logic", "flop D", "flop D and logic", "other logic", "output ports"]
SCAN_CLASSES = CLASSES[:2]
RELATIONS = ["same leaf clock net", "same branch gate", "across branch gates"]
LOAD_KINDS = ["SRAM macro pin", "clock gate enable", "flop control pin", "logic cell input"]


def port_base(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def is_hold(name):
    return name.startswith("hold")


def cell_areas(paths):
    """Area of every cell in the given Liberty files, in um2."""
    areas = {}
    item = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)|\barea\s*:\s*"?([-+0-9.eE]+)')
    for path in paths:
        gatelevel.need_file(path, "Liberty view")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cell = None
        for match in item.finditer(text):
            if match.group(1):
                cell = match.group(1)
            elif cell and cell not in areas:
                areas[cell] = float(match.group(2))
    if not areas:
        fail("no cell area in the Liberty views")
    return areas


def read_def_components(path):
    """Master of every component of a DEF."""
    gatelevel.need_file(path, "DEF")
    components = {}
    inside = False
    declared = None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        for line in stream:
            if not inside:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    inside = True
                    declared = int(match.group(1))
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                components[re.sub(r"\\(.)", r"\1", match.group(1))] = match.group(2)
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if len(components) != declared:
        fail(f"{path} declares {declared} components and lists {len(components)}")
    return components


class Census:
    def __init__(self, module, connectivity, directions):
        self.module = module
        self.connectivity = connectivity
        self.directions = directions
        self.readers = {}
        for left, right in module.assigns:
            self.readers.setdefault(right, []).append(left)
        self.output_bits = {bit for port, direction in module.ports.items() if direction == "output"
                            for bit in module.bits_of(port)}
        self.ends = {}
        self.leaf_cache = {}
        self.port_cache = {}
        self.cone_cache = {}
        self.cone_open = set()

    def master(self, name):
        return self.connectivity.instance[name][0]

    def input_bit(self, name, pin):
        bit = self.connectivity.pin_bit(name, pin)
        if bit is None:
            fail(f"instance {name} has its pin {pin} open")
        return bit

    def output_pins(self, name):
        master, pins = self.connectivity.instance[name]
        cell = self.directions[master]
        return [(pin, bits) for pin, bits in pins.items() if cell.get(pin) == "output"]

    def sinks(self, bit):
        """Instance pins and output port bits of one net, across its assigns."""
        pins = []
        ports = []
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            pins.extend(self.connectivity.loads.get(current, ()))
            if current in self.output_bits:
                ports.append(current)
            stack.extend(self.readers.get(current, ()))
        return pins, ports

    def load_kind(self, holder, name, pin):
        """Kind of a pin that ends a hold buffer chain."""
        master = self.master(name)
        direction = self.directions[master].get(pin)
        if direction != "input":
            fail(f"hold buffer {holder} reaches pin {pin} of {name} ({master}), whose direction is {direction}")
        if SCAN_FLOP.match(master) and pin == "SI":
            return "scan"
        if LATCH.match(master) and fnmatch.fnmatchcase(name, LOCKUP):
            if pin == "D":
                return "scan"
            fail(f"hold buffer {holder} reaches pin {pin} of lock-up latch {name}, which no class covers")
        if FLOP.match(master) or LATCH.match(master):
            if pin == "D":
                return "flop D"
            if pin == "CLK":
                fail(f"hold buffer {holder} reaches the clock pin of {name} ({master})")
            return "flop control pin"
        if CLOCK_GATE.match(master):
            if pin == "CLK":
                fail(f"hold buffer {holder} reaches the clock pin of clock gate {name} ({master})")
            return "clock gate enable"
        if not STANDARD_CELL.search(master):
            return "SRAM macro pin"
        return "logic cell input"

    def chain_ends(self, name, visiting=()):
        """Pins and output ports where the chain from one buffer ends, past hold and plain buffers,
        and whether it passes a plain buffer or inverter on the way."""
        if name in self.ends:
            return self.ends[name]
        if name in visiting:
            fail(f"loop through buffer {name}: {' -> '.join(list(visiting) + [name])}")
        visiting = visiting + (name,)
        pins = set()
        ports = set()
        plain = False
        outputs = self.output_pins(name)
        if len(outputs) != 1:
            fail(f"buffer {name} ({self.master(name)}) has {len(outputs)} outputs")
        loads, port_bits = self.sinks(outputs[0][1][0])
        if not loads and not port_bits:
            fail(f"buffer {name} ({self.master(name)}) drives nothing")
        ports.update(port_bits)
        for load, pin in loads:
            master = self.master(load)
            # a plain buffer or inverter passes the chain on to its own loads
            if is_hold(load) or BUFFER.match(master) or INVERTER.match(master):
                more_pins, more_ports, more_plain = self.chain_ends(load, visiting)
                pins |= more_pins
                ports |= more_ports
                plain = plain or more_plain or not is_hold(load)
            else:
                pins.add((load, pin))
        self.ends[name] = (frozenset(pins), frozenset(ports), plain)
        return self.ends[name]

    def first_pins(self, name, visiting=()):
        """Pins and output ports after one hold buffer, past further hold buffers only."""
        if name in visiting:
            fail(f"loop through hold buffer {name}")
        visiting = visiting + (name,)
        loads, ports = self.sinks(self.output_pins(name)[0][1][0])
        pins = set()
        ports = set(ports)
        for load, pin in loads:
            if is_hold(load):
                more_pins, more_ports = self.first_pins(load, visiting)
                pins |= more_pins
                ports |= more_ports
            else:
                pins.add((load, pin))
        return pins, ports

    def first_of_chain(self, name):
        """First hold buffer of the chain that holds one hold buffer."""
        seen = set()
        while True:
            seen.add(name)
            driver = self.connectivity.driver_of(self.input_bit(name, "A"))
            if driver is None:
                fail(f"input of hold buffer {name} has no driver")
            if driver[0] != "cell" or not is_hold(driver[1]):
                return name
            name = driver[1]
            if name in seen:
                fail(f"loop of hold buffers through {name}")

    def launch(self, bit, through_lockup, what):
        """Flop or input port behind a net, through buffers, inverters and optionally lock-up latches."""
        holds = []
        for _ in range(len(self.connectivity.instance) + 1):
            driver = self.connectivity.driver_of(bit)
            if driver is None:
                fail(f"{what}: net {bit} has no driver")
            kind, name, pin = driver
            if kind == "const":
                fail(f"{what}: net {bit} is tied to {name}")
            if kind == "port":
                return ("port", name), holds
            master = self.master(name)
            if BUFFER.match(master) or INVERTER.match(master):
                if is_hold(name):
                    holds.append(name)
                bit = self.input_bit(name, "A")
            elif through_lockup and LATCH.match(master) and fnmatch.fnmatchcase(name, LOCKUP):
                bit = self.input_bit(name, "D")
            elif FLOP.match(master) and pin in ("Q", "QN"):
                return ("flop", name), holds
            elif through_lockup:
                fail(f"{what}: net {bit} is driven by {master} {name} pin {pin}, "
                     f"which is neither a buffer, an inverter, a lock-up latch nor a flop")
            else:
                return ("logic", name), holds
        fail(f"{what}: the path back from {bit} does not end")

    def leaf(self, flop):
        pin = "CLK" if "CLK" in self.directions[self.master(flop)] else "clk"
        return self.connectivity.resolve(self.input_bit(flop, pin))

    def branch(self, flop):
        """Nearest branch gate above a flop, with the clock port above it, or 'free' where none."""
        leaf = self.leaf(flop)
        if leaf in self.leaf_cache:
            return self.leaf_cache[leaf]
        bit = leaf
        found = None
        for _ in range(256):
            driver = self.connectivity.driver_of(bit)
            if driver is None or driver[0] == "const":
                fail(f"clock of {flop}: net {bit} has no driver")
            kind, name, pin = driver
            if kind == "port":
                found = (port_base(name), "free")
                break
            master = self.master(name)
            if CLOCK_GATE.match(master) and fnmatch.fnmatchcase(name, BRANCH_GATE):
                found = (self.clock_port(name), name)
                break
            if CLOCK_GATE.match(master):
                bit = self.input_bit(name, "CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                bit = self.input_bit(name, "A")
            else:
                fail(f"clock of {flop}: net {bit} is driven by {master} {name}, which is no clock buffer or gate")
        if found is None:
            fail(f"clock of {flop}: no clock port within 256 cells")
        self.leaf_cache[leaf] = found
        return found

    def clock_port(self, gate):
        if gate not in self.port_cache:
            self.port_cache[gate] = self.branch(gate)[0]
        return self.port_cache[gate]

    def sources(self, bit):
        """Branches of every flop, latch and macro in the fan-in cone of a net, and its input ports."""
        stack = [(self.connectivity.resolve(bit), False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.cone_cache:
                continue
            driver = self.connectivity.driver_of(current)
            if driver is None:
                fail(f"net {current} has no driver")
            kind, name, pin = driver
            if kind == "const":
                self.cone_cache[current] = frozenset()
                continue
            if kind == "port":
                self.cone_cache[current] = frozenset(["port " + port_base(name)])
                continue
            master = self.master(name)
            if FLOP.match(master) or LATCH.match(master) or not STANDARD_CELL.search(master):
                self.cone_cache[current] = frozenset([branch_label(self.branch(name))])
                continue
            if CLOCK_GATE.match(master):
                fail(f"net {current} is driven by clock gate {name}, which no data path should pass")
            inputs = [self.connectivity.resolve(bits[0]) for pin_name, bits in
                      self.connectivity.instance[name][1].items()
                      if bits and self.directions[master].get(pin_name) == "input"]
            if not expanded:
                stack.append((current, True))
                for source in inputs:
                    if source not in self.cone_cache:
                        if source in self.cone_open:
                            fail(f"combinational loop through net {source}")
                        stack.append((source, False))
                self.cone_open.add(current)
                continue
            found = set()
            for source in inputs:
                found |= self.cone_cache[source]
            self.cone_cache[current] = frozenset(found)
            self.cone_open.discard(current)
        return self.cone_cache[self.connectivity.resolve(bit)]

    def relation(self, launch, capture):
        if launch[0] == "port":
            return "across branch gates"
        if self.leaf(launch[1]) == self.leaf(capture):
            return "same leaf clock net"
        if self.branch(launch[1]) == self.branch(capture):
            return "same branch gate"
        return "across branch gates"


def class_label(kinds, ports):
    if ports:
        return "output ports"
    if "scan" in kinds:
        return "scan input only" if kinds == {"scan"} else "scan input and logic"
    if "flop D" in kinds:
        return "flop D" if kinds == {"flop D"} else "flop D and logic"
    return "other logic"


def branch_label(branch):
    port, gate = branch
    return gate if gate != "free" else f"free ({port})"


def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a routed netlist by where they end.")
    parser.add_argument("--netlist", required=True, help="routed netlist without fill cells")
    parser.add_argument("--top", default="ipr")
    parser.add_argument("--def", dest="def_path", help="routed DEF, for the share of placed standard cells")
    parser.add_argument("--work", required=True, help="folder for the cell port lists")
    parser.add_argument("--report", help="table as plain text")
    parser.add_argument("--tsv", help="table as tab-separated values")
    parser.add_argument("--aim-scan", type=int, help="most hold buffers on scan links")
    parser.add_argument("--aim-total", type=int, help="most hold buffers in all")
    parser.add_argument("--excluded", help="file for the count of spare cells passed over "
                                           "(default WORK/spares_excluded/hold_buffers.txt)")
    args = parser.parse_args()
    if (args.aim_scan is None) != (args.aim_total is None):
        fail("--aim-scan and --aim-total go together")
    start = time.time()

    # netlist, pin directions and cell areas
    say(TAG, f"reading {args.netlist}")
    module = gatelevel.read_netlist(args.netlist, args.top)
    directions = gatelevel.cell_directions(os.path.join(os.path.abspath(args.work), "cells"))
    connectivity = gatelevel.Connectivity(module, directions)
    lib_dir = os.path.join(gatelevel.platform_dir(), "lib", "NLDM")
    areas = cell_areas(gatelevel.liberty_files() + sorted(glob.glob(os.path.join(lib_dir, "fakeram*.lib"))))
    census = Census(module, connectivity, directions)
    say(TAG, f"{len(module.instances)} instances, areas of {len(areas)} cells from Liberty "
             f"({time.time() - start:.0f} s)")

    # spare cells, whose hold cells and buffers are no repair and whose flops are in no scan link
    spares = [(master, name) for master, name, _ in module.instances if is_spare(name)]
    spare_buffers = sum(1 for master, _ in spares if BUFFER.match(master))
    spare_flops = sum(1 for master, _ in spares if SCAN_FLOP.match(master))
    say(TAG, f"{len(spares)} spare cells passed over, {spare_buffers} of them hold cells or buffers and "
             f"{spare_flops} scan flops")
    record_excluded("hold_buffers", len(spares),
                    args.excluded or os.path.join(args.work, "spares_excluded", "hold_buffers.txt"))

    # hold buffers, each a buffer or a hold cell with a Liberty area
    holds = []
    for master, name, _ in module.instances:
        if is_spare(name) or not is_hold(name):
            continue
        if not BUFFER.match(master):
            fail(f"instance {name} is named as a hold buffer but is a {master}")
        if master not in areas:
            fail(f"no Liberty area for {master} (instance {name})")
        holds.append(name)
    if not holds:
        fail(f"no hold buffer (instance named hold*) in {args.netlist}")
    say(TAG, f"{len(holds)} hold buffers")

    # class of each hold buffer by where its chain ends
    class_of = {}
    loads_of = {}
    mixes = {}
    port_groups = {}
    for name in holds:
        pins, ports, _ = census.chain_ends(name)
        kinds = {census.load_kind(name, load, pin) for load, pin in pins}
        loads_of[name] = kinds
        label = class_label(kinds, ports)
        if ports:
            others = sorted({"scan input" if kind == "scan" else kind for kind in kinds})
            if others:
                key = "ports and " + ", ".join(others)
                mixes[key] = mixes.get(key, 0) + 1
            for group in {port_base(port) for port in ports}:
                port_groups[group] = port_groups.get(group, 0) + 1
        class_of[name] = label
    say(TAG, "classes: " + ", ".join(f"{label} {sum(1 for n in holds if class_of[n] == label)}"
                                     for label in CLASSES))

    # classes had each chain ended at the first plain buffer or inverter
    plain = [name for name in holds if census.chain_ends(name)[2]]
    short_rows = {label: 0 for label in CLASSES}
    moved = 0
    for name in holds:
        pins, ports = census.first_pins(name)
        kinds = {"logic" if BUFFER.match(census.master(load)) or INVERTER.match(census.master(load))
                 else census.load_kind(name, load, pin) for load, pin in pins}
        label = class_label(kinds, ports)
        short_rows[label] += 1
        moved += 1 if label != class_of[name] else 0
    say(TAG, f"{len(plain)} hold buffers reach their loads through plain buffers or inverters, "
             f"{moved} of them change class by that")

    # every scan link, from the flop or port that launches it to the scan input that captures it
    links = []
    link_of_hold = {}
    for master, name, _ in module.instances:
        if not SCAN_FLOP.match(master) or is_spare(name):
            continue
        launch, link_holds = census.launch(census.input_bit(name, "SI"), True, f"scan input of {name}")
        if launch[0] == "flop" and not SCAN_FLOP.match(census.master(launch[1])):
            fail(f"scan input of {name} is launched by {launch[1]} ({census.master(launch[1])}), no scan flop")
        relation = census.relation(launch, name)
        links.append((launch, name, relation, link_holds))
        for hold in link_holds:
            link_of_hold.setdefault(hold, []).append(len(links) - 1)
    scan_holds = {name for name in holds if "scan" in loads_of[name]}
    if set(link_of_hold) != scan_holds:
        extra = sorted(set(link_of_hold) - scan_holds)[:3]
        missing = sorted(scan_holds - set(link_of_hold))[:3]
        fail(f"hold buffers on scan links ({len(link_of_hold)}) differ from those that reach a scan input "
             f"({len(scan_holds)}): on links only {extra}, reaching a scan input only {missing}")
    say(TAG, f"{len(links)} scan links into scan flops")

    # links that end at the scan outputs, whose buffers fall in the output ports class
    out_links = 0
    out_holds = 0
    for bit in sorted(census.output_bits):
        if port_base(bit) != "scan_out":
            continue
        _, link_holds = census.launch(bit, True, f"scan output {bit}")
        out_links += 1
        out_holds += len(link_holds)

    # buffers of the scan classes by the widest clock relation of their links
    relation_rows = {relation: [0, 0, 0, 0.0] for relation in RELATIONS}
    for _, _, relation, link_holds in links:
        relation_rows[relation][0] += 1
        relation_rows[relation][1] += 1 if link_holds else 0
    shared = 0
    for hold, indices in link_of_hold.items():
        relation = max((links[index][2] for index in indices), key=RELATIONS.index)
        shared += 1 if len(indices) > 1 else 0
        relation_rows[relation][2] += 1
        relation_rows[relation][3] += areas[census.master(hold)]
    across_pairs = {}
    for launch, capture, relation, link_holds in links:
        if relation != "across branch gates":
            continue
        source = launch[1] if launch[0] == "port" else branch_label(census.branch(launch[1]))
        key = (source, branch_label(census.branch(capture)))
        row = across_pairs.setdefault(key, [0, 0])
        row[0] += 1
        row[1] += len(link_holds)
    for relation in RELATIONS:
        links_total, buffered, buffers, _ = relation_rows[relation]
        say(TAG, f"{relation}: {links_total} links, {buffered} with hold buffers, {buffers} buffers")

    # flop D class by the branch of the capturing flop, and by the branches of the flops that launch its paths
    path_columns = ["own branch only", "elsewhere too", "direct"]
    branch_rows = {}
    for name in holds:
        if class_of[name] != "flop D":
            continue
        pins, _, _ = census.chain_ends(name)
        captures = {census.branch(load) for load, pin in pins}
        capture = branch_label(captures.pop()) if len(captures) == 1 else "several branches"
        first = census.first_of_chain(name)
        launch, _ = census.launch(census.input_bit(first, "A"), False, f"input of hold buffer {first}")
        cone = census.sources(census.input_bit(first, "A"))
        row = branch_rows.setdefault(capture, dict({"buffers": 0, "area": 0.0}, **{key: 0 for key in path_columns}))
        row["buffers"] += 1
        row["area"] += areas[census.master(name)]
        row[path_columns[0] if cone == {capture} else path_columns[1]] += 1
        row[path_columns[2]] += 1 if launch[0] == "flop" else 0
    say(TAG, f"flop D class: {sum(row[path_columns[0]] for row in branch_rows.values())} buffers on paths "
             f"launched in their capturing flop's branch alone")

    # other logic class by the kind of pin it reaches
    load_rows = {kind: 0 for kind in LOAD_KINDS}
    for name in holds:
        if class_of[name] == "other logic":
            for kind in loads_of[name]:
                load_rows[kind] += 1

    # totals by class and by cell
    class_rows = {label: [0, 0.0] for label in CLASSES}
    master_rows = {}
    for name in holds:
        master = census.master(name)
        class_rows[class_of[name]][0] += 1
        class_rows[class_of[name]][1] += areas[master]
        row = master_rows.setdefault(master, [0, 0.0])
        row[0] += 1
        row[1] += areas[master]
    total = len(holds)
    total_area = sum(row[1] for row in class_rows.values())
    scan_total = sum(class_rows[label][0] for label in SCAN_CLASSES)

    # share of the placed standard cells, from the routed DEF
    share = None
    if args.def_path:
        say(TAG, f"reading {args.def_path}")
        components = read_def_components(args.def_path)
        cells = {name: master for name, master in components.items()
                 if STANDARD_CELL.search(master) and not PHYSICAL.match(master)}
        netlist_cells = {name for master, name, _ in module.instances if STANDARD_CELL.search(master)}
        if set(cells) != netlist_cells:
            fail(f"the DEF holds {len(cells)} standard cells and the netlist {len(netlist_cells)}, "
                 f"{len(set(cells) ^ netlist_cells)} names differ, so they are not one layout")
        unknown = sorted({master for master in cells.values() if master not in areas})
        if unknown:
            fail(f"no Liberty area for {', '.join(unknown[:5])} in the DEF")
        cells = {name: master for name, master in cells.items() if not is_spare(name)}
        cell_area = sum(areas[master] for master in cells.values())
        share = (len(cells), cell_area, 100.0 * total / len(cells), 100.0 * total_area / cell_area)
        say(TAG, f"{len(cells)} placed standard cells without fill, decap, tap and spare cells, {cell_area:.1f} um2")

    # plain text table
    lines = [f"Hold buffers of {args.netlist}", ""]

    def paragraph(text):
        return textwrap.wrap(text, width=100) + [""]

    lines += paragraph("A hold buffer is an instance named hold*. Its class is set by the pins where its chain "
                       "ends, past further hold buffers and plain buffers or inverters. A chain that reaches an "
                       "output port is in the output ports class, whatever else it reaches. The D pin of a "
                       "lock-up latch (scan_lockup_*) counts as a scan input. The spare cells (spare_*) are no "
                       f"repair and are left out, {len(spares)} of them with {spare_buffers} hold cells or "
                       "buffers.")

    def table(header, rows, empty="none"):
        if not rows:
            return [f"{header[0]}: {empty}", ""]
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        numeric = [all(re.fullmatch(r"-?[0-9.]+", str(row[column])) for row in rows) for column in range(len(header))]
        text = ["  ".join(str(cell).rjust(widths[index]) if numeric[index] else str(cell).ljust(widths[index])
                          for index, cell in enumerate(row)).rstrip() for row in [header] + rows]
        text.insert(1, "  ".join("-" * width for width in widths))
        return text + [""]

    rows = [[label, class_rows[label][0], f"{class_rows[label][1]:.2f}", short_rows[label]] for label in CLASSES]
    rows.append(["total", total, f"{total_area:.2f}", total])
    lines += table(["class", "buffers", "area um2", "ended at a plain buffer"], rows)
    lines += paragraph(f"{len(plain)} hold buffers reach their loads through plain buffers or inverters. The last "
                       f"column gives the classes had their chains ended at the first of those, which counts "
                       f"that cell as logic and moves {moved} buffers.")
    if mixes:
        lines += table(["output ports class, also reaching", "buffers"], [[key, count] for key, count in
                                                                            sorted(mixes.items())])
    else:
        lines += ["No chain that reaches an output port reaches any other pin.", ""]
    lines += table(["output ports class by port", "buffers"], [[key, count] for key, count in
                                                               sorted(port_groups.items())])
    lines += table(["other logic class by pin reached", "buffers"],
                   [[kind, load_rows[kind]] for kind in LOAD_KINDS])
    lines += paragraph("A buffer that reaches pins of several kinds is counted under each.")
    rows = [[master, count, f"{area:.2f}"] for master, (count, area) in
            sorted(master_rows.items(), key=lambda item: (-item[1][0], item[0]))]
    lines += table(["cell", "buffers", "area um2"], rows)

    lines += paragraph("Scan links run from the flop or scan input port that launches them to the scan input "
                       "of the capturing flop, through buffers, inverters and lock-up latches. The relation "
                       "compares the clock nets at both flops, then the nearest branch gate above each. The free "
                       "clock of one port counts as one branch, and a link from a port is across branch gates. "
                       "A buffer on several links is counted once, under the widest relation.")
    rows = [[relation] + relation_rows[relation][:3] + [f"{relation_rows[relation][3]:.2f}"]
            for relation in RELATIONS]
    rows.append(["total", sum(row[0] for row in relation_rows.values()),
                 sum(row[1] for row in relation_rows.values()), sum(row[2] for row in relation_rows.values()),
                 f"{sum(row[3] for row in relation_rows.values()):.2f}"])
    lines += table(["scan links by clock relation", "links", "with buffers", "buffers", "area um2"], rows)
    lines += paragraph(f"{shared} buffers lie on more than one link. {out_links} further links end at scan "
                       f"output ports and carry {out_holds} hold buffers, which the output ports class holds.")
    rows = [[f"{source} -> {capture}", count, buffers] for (source, capture), (count, buffers) in
            sorted(across_pairs.items(), key=lambda item: (-item[1][1], -item[1][0], item[0]))]
    if len(rows) > 20:
        rest = rows[20:]
        rows = rows[:20] + [[f"{len(rest)} other pairs", sum(row[1] for row in rest), sum(row[2] for row in rest)]]
    lines += table(["links across branch gates, launch -> capture", "links", "buffers"], rows)

    lines += paragraph("The flop D class by the branch gate of the capturing flop. The next two columns "
                       "split it by the fan-in cone of each chain's first hold buffer: own branch only where "
                       "every flop, latch and macro in the cone sits under the capturing flop's branch and no "
                       "input port is in it, elsewhere too otherwise. Direct paths pass only buffers and "
                       "inverters from one flop, and are counted in either column as well.")
    rows = [[branch, row["buffers"], f"{row['area']:.2f}"] + [row[column] for column in path_columns]
            for branch, row in sorted(branch_rows.items(), key=lambda item: (-item[1]["buffers"], item[0]))]
    lines += table(["flop D class by capturing branch", "buffers", "area um2"] + path_columns, rows)

    if share:
        cells, cell_area, count_pct, area_pct = share
        lines += paragraph(f"Placed standard cells in {args.def_path}, without fill, decap, tap and spare "
                           f"cells and without macros: {cells} cells of {cell_area:.2f} um2. Hold buffers are "
                           f"{count_pct:.2f}% of them by count and {area_pct:.2f}% by area.")
    else:
        lines += paragraph("No DEF was given, so the share of placed standard cells was not computed.")
    summary = f"HOLD BUFFERS: total {total} (scan links {scan_total}), area {total_area:.2f} um2"
    verdict = None
    if args.aim_scan is not None:
        misses = []
        if scan_total > args.aim_scan:
            misses.append(f"scan links {scan_total} > {args.aim_scan} by {scan_total - args.aim_scan}")
        if total > args.aim_total:
            misses.append(f"total {total} > {args.aim_total} by {total - args.aim_total}")
        verdict = "HOLD MISS: " + ", ".join(misses) if misses else \
            f"HOLD PASS: scan links {scan_total} <= {args.aim_scan}, total {total} <= {args.aim_total}"
    lines.append(summary)
    if verdict:
        lines.append(verdict)

    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        say(TAG, f"table written to {args.report}")

    # machine-readable table
    if args.tsv:
        rows = [["table", "name", "buffers", "area_um2", "links", "links_with_buffers"]]
        rows += [["class", label, class_rows[label][0], f"{class_rows[label][1]:.4f}", "", ""] for label in CLASSES]
        rows += [["cell", master, count, f"{area:.4f}", "", ""]
                 for master, (count, area) in sorted(master_rows.items())]
        rows += [["relation", relation, relation_rows[relation][2], f"{relation_rows[relation][3]:.4f}",
                  relation_rows[relation][0], relation_rows[relation][1]] for relation in RELATIONS]
        rows += [["flop_d_branch", branch, row["buffers"], f"{row['area']:.4f}", "", ""]
                 for branch, row in sorted(branch_rows.items())]
        rows += [["flop_d_own_branch", branch, row[path_columns[0]], "", "", ""]
                 for branch, row in sorted(branch_rows.items())]
        rows += [["port_mix", key, count, "", "", ""] for key, count in sorted(mixes.items())]
        rows.append(["total", "scan links", scan_total,
                     f"{sum(class_rows[label][1] for label in SCAN_CLASSES):.4f}", "", ""])
        rows.append(["total", "all", total, f"{total_area:.4f}", "", ""])
        if share:
            rows.append(["total", "placed standard cells", share[0], f"{share[1]:.4f}", "", ""])
        os.makedirs(os.path.dirname(os.path.abspath(args.tsv)), exist_ok=True)
        with open(args.tsv, "w") as stream:
            stream.write("".join("\t".join(str(cell) for cell in row) + "\n" for row in rows))
        say(TAG, f"tab-separated table written to {args.tsv}")

    say(TAG, f"done in {time.time() - start:.0f} s")
    print(summary, flush=True)
    if verdict:
        print(verdict, flush=True)
        return 1 if verdict.startswith("HOLD MISS") else 0
    return 0


if __name__ == "__main__":
    sys.exit(gatelevel.main_wrapper(TAG, main))
