#!/usr/bin/env python3
# Branch clock edges that reach idle units

import argparse
import glob
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatelevel  # noqa: E402
from activity_runs import command_line, file_list  # noqa: E402
from gatelevel import fail, say  # noqa: E402

TAG = "branch-idle"
RUNS = {"idle": "gap", "load40": "measured"}
TOP = "ipr"
DUT_SCOPE = "power_tb.bench.dut"
CLOCK = "clk_core"
BRANCH_MODULE = "ipr_branch"
GATE_MODULE = "ipr_cg"
MACRO_PREFIX = "fakeram"
TREE_CELLS = ("BUF", "INV", "HB")
SINK_CELLS = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
ENERGY_VERSION = 1


# RTL structure

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def balanced(text, start, where):
    """Text inside the parentheses that open at text[start], and the index after them."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    fail(f"{where}: unbalanced parentheses")


def connections(text, where):
    ports = {}
    for match in re.finditer(r"\.\s*([A-Za-z_]\w*)\s*\(", text):
        inner, _ = balanced(text, match.end() - 1, where)
        ports[match.group(1)] = " ".join(inner.split())
    return ports


# A nonblocking assignment starts a statement: after a line start, a semicolon, a case label,
# an if condition, begin or else. A comparison sits inside parentheses or after an operator.
NONBLOCKING = re.compile(r"(?:^|[;:)]|\bbegin\b|\belse\b)[ \t]*([A-Za-z_]\w*)[ \t]*(?:\[[^\]\n]*\][ \t]*)*<=(?!=)",
                         re.M)
ARRAY = re.compile(r"\breg\b(?:\s+signed)?(?:\s*\[[^\]]*\])?\s+([A-Za-z_]\w*)\s*\[[^\]]*\]\s*;")


class RtlModule:
    def __init__(self, name, body, path):
        self.name = name
        self.path = path
        self.body = body
        self.flops = set()
        self.arrays = {}
        self.instances = {}
        self.genvars = {block: var for var, block in re.findall(
            r"\bfor\s*\(\s*([A-Za-z_]\w*)\s*=[^;]*;[^;]*;[^)]*\)\s*begin\s*:\s*([A-Za-z_]\w*)", body)}
        self.wires = {}
        for wire, expression in re.findall(r"\b(?:wire|assign)\s+(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)\s*=\s*([^;]*);",
                                           body):
            self.wires[wire] = " ".join(expression.split())

        # take the targets of nonblocking assignments in clocked blocks as registers
        arrays = set(ARRAY.findall(body))
        pieces = re.split(r"\b(?=always\w*\b)", body)
        for index, piece in enumerate(pieces):
            targets = set(NONBLOCKING.findall(piece))
            if not targets:
                continue
            clock = re.match(r"always\w*\s*@\s*\(\s*posedge\s+([A-Za-z_]\w*)"
                             r"(?:\s*(?:or|,)\s*(?:posedge|negedge)\s+[A-Za-z_]\w*)*\s*\)", piece) if index else None
            if not clock:
                fail(f"{path}: module {name}: a nonblocking assignment to {sorted(targets)[0]} "
                     f"outside a block on a rising clock edge")
            for target in targets:
                if target in arrays:
                    self.arrays[target] = clock.group(1)
                else:
                    self.flops.add(target)

    def find_instances(self, known):
        body = self.body
        for match in re.finditer(r"\b([A-Za-z_]\w*)\s*(#\s*\(|[A-Za-z_]\w*\s*\()", body):
            module = match.group(1)
            if module not in known:
                continue
            index = match.start(2)
            if body[index] == "#":
                _, index = balanced(body, body.index("(", index), self.path)
            named = re.compile(r"\s*([A-Za-z_]\w*)\s*\(").match(body, index)
            if not named:
                fail(f"{self.path}: cannot read an instance of {module} in {self.name}")
            ports, _ = balanced(body, named.end() - 1, self.path)
            self.instances[named.group(1)] = (module, connections(ports, self.path))

    def instance_of(self, module):
        names = [name for name, (kind, _) in self.instances.items() if kind == module]
        if len(names) != 1:
            fail(f"{self.path}: module {self.name} holds {len(names)} instances of {module}, not one")
        return names[0]


def read_rtl(paths):
    modules = {}
    for path in paths:
        with open(gatelevel.need_file(path, "source")) as stream:
            text = strip_comments(stream.read())
        for match in re.finditer(r"\bmodule\s+([A-Za-z_]\w*)(.*?)\bendmodule\b", text, flags=re.S):
            modules[match.group(1)] = RtlModule(match.group(1), match.group(2), path)
    for module in modules.values():
        module.find_instances(modules)
    for needed in (TOP, BRANCH_MODULE, GATE_MODULE):
        if needed not in modules:
            fail(f"no module {needed} in the RTL")
    return modules


# scopes of the dump

class Scope:
    def __init__(self, name, parent, module, index=None):
        self.name = name
        self.parent = parent
        self.module = module
        self.index = index
        self.children = {}
        self.variables = {}
        self.path = name if parent is None else f"{parent.path}.{name}"

    def relative(self):
        return self.path[len(DUT_SCOPE) + 1:]

    def base(self):
        return re.sub(r"\[\d+\]$", "", self.name)

    def walk(self):
        yield self
        for child in self.children.values():
            yield from child.walk()


def read_header(stream, modules):
    """Scopes of the dumped design, each tied to its RTL module; a generate block keeps its module's."""
    top = None
    scope = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$enddefinitions":
            break
        if words[0] == "$scope":
            name = words[2]
            path = name if scope is None else f"{scope.path}.{name}"
            if path == DUT_SCOPE:
                child = Scope(name, scope, TOP)
                top = child
            elif scope is None or scope.module is None:
                child = Scope(name, scope, None)
            else:
                base = re.sub(r"\[\d+\]$", "", name)
                rtl = modules.get(scope.module)
                if rtl and base in rtl.instances:
                    child = Scope(name, scope, rtl.instances[base][0])
                else:
                    index = re.search(r"\[(\d+)\]$", name)
                    child = Scope(name, scope, scope.module, int(index.group(1)) if index else -1)
            if scope is not None:
                scope.children[name] = child
            scope = child
        elif words[0] == "$upscope":
            if scope is None:
                fail("the dump closes a scope that it never opened")
            scope = scope.parent
        elif words[0] == "$var":
            if scope is None or len(words) < 5:
                fail(f"cannot read the dump line {line.strip()!r}")
            scope.variables[words[4]] = (words[3], int(words[2]))
    if top is None:
        fail(f"the dump holds no scope {DUT_SCOPE}")
    return top


def bit_value(text, width, bit):
    """One bit of a dumped value, with the VCD rule for shortened vectors."""
    if len(text) < width:
        fill = text[0] if text[0] in "xz" else "0"
        text = fill * (width - len(text)) + text
    return text[width - 1 - bit]


class Expression:
    """An expression of one-bit nets, evaluated on the dumped values."""

    def __init__(self, text, scope, modules):
        self.text = text
        self.refs = {}
        if "'" in text:
            fail(f"cannot evaluate {text}: it holds a constant")
        code = text
        names = set(re.findall(r"(?<![\w])[A-Za-z_]\w*(?:\s*\[[^\]]+\])?", text))
        for name in sorted(names, key=len, reverse=True):
            base = re.match(r"[A-Za-z_]\w*", name).group()
            selector = re.search(r"\[([^\]]+)\]", name)
            ident, width = self.find(scope, base)
            bit = 0
            if selector:
                index = selector.group(1).strip()
                bit = int(index) if index.isdigit() else self.genvar_index(scope, index, modules)
            elif width != 1:
                fail(f"{base} in {text} has {width} bits")
            key = f"v{len(self.refs)}"
            self.refs[key] = (ident, width, bit)
            code = re.sub(r"(?<![\w])" + re.escape(name) + r"(?![\w])", key, code)
        code = code.replace("~", " 1 - ")
        if re.search(r"[^v0-9\s&|^()\-]", code):
            fail(f"cannot evaluate {text}")
        self.code = compile(code, text, "eval")

    @staticmethod
    def genvar_index(scope, genvar, modules):
        walk = scope
        while walk is not None and walk.module is not None:
            if walk.index is not None and walk.index >= 0 and modules[walk.module].genvars.get(walk.base()) == genvar:
                return walk.index
            walk = walk.parent
        fail(f"no generate index for {genvar} around {scope.path}")

    @staticmethod
    def find(scope, name):
        walk = scope
        while walk is not None and walk.module is not None:
            if name in walk.variables:
                return walk.variables[name]
            walk = walk.parent
        fail(f"the dump has no net {name} around {scope.path}")

    def idents(self):
        return [ident for ident, _, _ in self.refs.values()]

    def value(self, state):
        values = {}
        for key, (ident, width, bit) in self.refs.items():
            level = bit_value(state[ident], width, bit)
            if level not in "01":
                return None
            values[key] = int(level)
        return eval(self.code, {"__builtins__": {}}, values) & 1


def split_or(text):
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "([":
            depth += 1
        elif char in ")]":
            depth -= 1
        elif char == "|" and depth == 0:
            parts.append(text[start:index].strip())
            start = index + 1
    parts.append(text[start:].strip())
    return parts


def unwrap(text, where):
    text = text.strip()
    while text.startswith("(") and balanced(text, 0, where)[1] == len(text):
        text = text[1:-1].strip()
    return text


class Branch:
    """A branch gate with the units below it, as the dump shows them."""

    def __init__(self, scope, modules):
        self.scope = scope
        self.label = scope.relative()
        if "open_q" not in scope.variables:
            fail(f"{scope.path} has no open_q in the dump")
        self.open_q = scope.variables["open_q"][0]
        gate = modules[BRANCH_MODULE].instance_of(GATE_MODULE)
        self.gate = f"{self.label}.{gate}.{modules[GATE_MODULE].instance_of(module_of_cell(modules))}"
        self.units = []
        self.gates = {}
        self.flops = set()
        self.macros = []
        self.arrays = []

        # read the wake and reset connected in the scope around the branch
        host_scope = scope.parent
        host = modules[host_scope.module]
        _, ports = host.instances[scope.base()]
        for port in ("gclk", "wake", "rst"):
            if not ports.get(port):
                fail(f"{self.label}: no {port} connection in {host.path}")
        self.wake = Expression(ports["wake"], host_scope, modules)
        self.reset = Expression(ports["rst"], host_scope, modules)

        # split the wake into its OR terms, through the named nets of the same module
        self.terms = []
        pending = [ports["wake"]]
        while pending:
            term = unwrap(pending.pop(0), host.path)
            parts = split_or(term)
            if len(parts) > 1:
                pending = parts + pending
            elif term in host.wires and len(split_or(unwrap(host.wires[term], host.path))) > 1:
                pending = split_or(unwrap(host.wires[term], host.path)) + pending
            else:
                self.terms.append(Expression(term, host_scope, modules))

        # find the units clocked from the branch, beside it in the same scope
        for child in host_scope.children.values():
            if child.base() in host.instances and host.instances[child.base()][1].get("clk") == ports["gclk"]:
                self.units.append(child)
        if not self.units:
            fail(f"{self.label}: no unit takes its clock {ports['gclk']}")
        cell = modules[GATE_MODULE].instance_of(module_of_cell(modules))
        for unit in self.units:
            self.collect(unit, modules, cell)

    def collect(self, scope, modules, cell, owner=None):
        module = scope.module
        if module not in modules:
            fail(f"{scope.path}: no RTL module known for this scope")
        if module.startswith(MACRO_PREFIX):
            if "ce_in" not in scope.variables:
                fail(f"{scope.path}: macro without ce_in in the dump")
            self.macros.append((scope.relative(), scope.variables["ce_in"][0]))
            return
        if module == GATE_MODULE:
            if "en" not in scope.variables or "test_en" not in scope.variables:
                fail(f"{scope.path}: clock gate without en or test_en in the dump")
            self.gates[f"{scope.relative()}.{cell}"] = (scope.variables["en"][0], scope.variables["test_en"][0])
            return
        rtl = modules[module]
        instance = scope.index is None
        found = set() if instance else owner
        for name, (ident, _) in scope.variables.items():
            if name in rtl.flops:
                self.flops.add(ident)
                found.add(name)
        for child in scope.children.values():
            self.collect(child, modules, cell, found if child.index is not None else None)
        if not instance:
            return

        # count a register array, which the dump leaves out, as loaded whenever its clock passes an edge
        for array, clock_net in rtl.arrays.items():
            gate = next((name for name, (kind, ports) in rtl.instances.items()
                         if kind == GATE_MODULE and ports.get("gclk") == clock_net), None)
            self.arrays.append((f"{scope.relative()}.{array}", f"{scope.relative()}.{gate}.{cell}" if gate else None))
        missing = rtl.flops - found
        if missing:
            fail(f"{scope.path}: registers of {module} missing from the dump: {', '.join(sorted(missing)[:5])}")


def module_of_cell(modules):
    """The library cell that the clock gate wrapper holds."""
    kinds = {kind for kind, _ in modules[GATE_MODULE].instances.values()}
    if len(kinds) != 1:
        fail(f"module {GATE_MODULE} holds {len(kinds)} kinds of cell, not one")
    return kinds.pop()


def plan(top, modules):
    for name in (CLOCK, "scan_en"):
        if name not in top.variables:
            fail(f"the dump of {DUT_SCOPE} has no {name}")
    branches = [Branch(scope, modules) for scope in top.walk() if scope.module == BRANCH_MODULE]
    if not branches:
        fail(f"the dump holds no instance of {BRANCH_MODULE}")
    for branch in branches:
        for array, gate in branch.arrays:
            if gate is not None and gate not in branch.gates:
                fail(f"{array} is loaded through {gate}, which is not a gate of {branch.label}")
    return top.variables[CLOCK][0], top.variables["scan_en"][0], branches


# edges of the dump

class Tally:
    def __init__(self, branch):
        self.passed = 0
        self.idle = 0
        self.passed_gates = {}
        self.idle_gates = {}
        self.terms = [0] * len(branch.terms)
        self.alone = [0] * len(branch.terms)


def read_edges(stream, clock, scan, branches, start_ps, end_ps):
    """Count, at each rising edge inside the window, the branches that pass it and those whose units stay still."""
    watched = {clock, scan}
    changers = {}
    for number, branch in enumerate(branches):
        watched.add(branch.open_q)
        watched.update(ident for pair in branch.gates.values() for ident in pair)
        watched.update(ident for _, ident in branch.macros)
        for expression in [branch.wake, branch.reset] + branch.terms:
            watched.update(expression.idents())
        for ident in branch.flops:
            changers.setdefault(ident, set()).add(number)
            watched.add(ident)
    tallies = [Tally(branch) for branch in branches]
    before = [None] * len(branches)
    state = {}
    pending = {}
    time = None
    edges = 0
    stray = []

    def step():
        nonlocal edges
        moved = set()
        for ident, value in pending.items():
            if ident in changers and state.get(ident) != value:
                moved |= changers[ident]
        rising = state.get(clock) == "0" and pending.get(clock) == "1"
        if not rising and moved and start_ps < time < end_ps:
            stray.append(time)
        if rising and start_ps < time < end_ps:
            edges += 1
            if state.get(scan) != "0":
                fail(f"scan_en is {state.get(scan)} at the edge at {time} ps")
            for number, branch in enumerate(branches):
                evaluate(number, branch, moved)
        state.update(pending)
        pending.clear()

    def evaluate(number, branch, moved):
        tally = tallies[number]
        open_q = state.get(branch.open_q)
        if open_q not in ("0", "1"):
            fail(f"{branch.label}: open_q is {open_q} at the edge at {time} ps")
        previous = before[number]
        terms = [term.value(state) for term in branch.terms]
        before[number] = (terms, branch.wake.value(state), branch.reset.value(state))

        # check open_q against the wake and reset read from the RTL, one edge earlier
        if previous is not None and previous[1] is not None and previous[2] is not None:
            if int(open_q) != (previous[1] | previous[2]):
                fail(f"{branch.label}: open_q is {open_q} at {time} ps, but its wake {branch.wake.text} "
                     f"was {previous[1]} and its reset {previous[2]} a cycle before")
        if open_q != "1":
            return
        tally.passed += 1
        gates_open = [gate for gate, (enable, test) in branch.gates.items()
                      if state.get(enable) == "1" or state.get(test) == "1"]
        for gate in gates_open:
            tally.passed_gates[gate] = tally.passed_gates.get(gate, 0) + 1
        if number in moved or any(state.get(ident) != "0" for _, ident in branch.macros):
            return
        for array, gate in branch.arrays:
            if gate is None or gate in gates_open:
                return
        tally.idle += 1
        for gate in gates_open:
            tally.idle_gates[gate] = tally.idle_gates.get(gate, 0) + 1
        if previous is not None:
            on = [position for position, value in enumerate(previous[0]) if value]
            for position in on:
                tally.terms[position] += 1
            if len(on) == 1:
                tally.alone[on[0]] += 1

    for line in stream:
        head = line[:1]
        if head == "#":
            if time is not None:
                step()
            time = int(line[1:])
        elif head in ("0", "1", "x", "z", "X", "Z"):
            ident = line[1:].strip()
            if ident in watched:
                pending[ident] = head.lower()
        elif head in ("b", "B", "r", "R"):
            fields = line[1:].split()
            if len(fields) != 2:
                fail(f"cannot read the dump line {line.strip()!r}")
            if fields[1] in watched:
                pending[fields[1]] = fields[0].lower()
        elif head in ("$", "", "\n", " "):
            continue
        else:
            fail(f"cannot read the dump line {line.strip()!r}")
    if time is not None:
        step()
    if stray:
        fail(f"registers changed at {len(stray)} times without a rising edge of {CLOCK}, first at {stray[0]} ps")
    if edges == 0:
        fail("the dump holds no clock edge inside the window")
    return edges, tallies


def simulate(args, run, work, files):
    log = os.path.join(work, f"{run}.log")
    dump = os.path.join(work, f"{run}.vcd")
    if os.path.exists(dump):
        os.remove(dump)
    command = command_line(args.sim, files, "power_tb", [f"+test={run}", f"+window={RUNS[run]}", f"+dump={dump}"])
    say(TAG, f"{run}: simulating the RTL, window {RUNS[run]} (log {log})")
    gatelevel.run(command, log, timeout=args.timeout)
    with open(log) as stream:
        text = stream.read()
    window = re.search(r"^WINDOW (\S+) (\S+) (\d+)$", text, flags=re.M)
    if "POWER RUN DONE" not in text or not window:
        fail(f"{run}: the run did not finish its window, see {log}")
    gatelevel.need_file(dump, "dump")
    return dump, round(float(window.group(1)) * 1000), round(float(window.group(2)) * 1000)


# clock trees of the layout and their energy per edge

def clock_trees(links, directions, gates):
    """Buffers, sinks, macros and child gates below each clock gate of the netlist."""
    trees = {}
    for gate in gates:
        if gate not in links.instance:
            fail(f"the netlist has no clock gate {gate}")
        tree = {"buffers": [], "sinks": [], "macros": [], "children": []}
        stack = [output_bit(links, directions, gate)]
        while stack:
            for name, pin in links.loads.get(stack.pop(), []):
                master = links.instance[name][0]
                if master.startswith(TREE_CELLS):
                    tree["buffers"].append(name)
                    stack.append(output_bit(links, directions, name))
                elif master.startswith("ICG") and pin == "CLK":
                    tree["children"].append(name)
                elif master.startswith(SINK_CELLS) and pin == "CLK":
                    tree["sinks"].append(name)
                elif master.startswith(MACRO_PREFIX) and pin == "clk":
                    tree["macros"].append(name)
                else:
                    fail(f"clock tree of {gate}: {name} ({master}) takes the clock on pin {pin}")
        trees[gate] = tree
    return trees


def output_bit(links, directions, name):
    master, pins = links.instance[name]
    outputs = [pin for pin, kind in directions[master].items() if kind == "output" and pin in pins]
    if len(outputs) != 1:
        fail(f"{name} ({master}) has {len(outputs)} connected outputs on a clock tree")
    return links.resolve(pins[outputs[0]][0])


POWER_TCL = r"""# Clock power of the branch trees with every data net held still

set lib_dir $::env(BRANCH_PLATFORM)/lib/NLDM
set lef_dir $::env(BRANCH_PLATFORM)/lef
set spef $::env(BRANCH_SPEF)
set work $::env(BRANCH_WORK)

# slow-corner views as in the power runs, macros last
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*]]
    set found [lsearch -all -inline -not $found *250407*]
    if {[llength $found] != 1} {
      puts "energy: error: expected one $group ${vt}VT SS view, found [llength $found]"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_128x64.lef

# netlist, extracted parasitics and functional constraints
read_verilog $::env(BRANCH_NETLIST)
link_design ipr
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider eq ""} {
  puts "energy: error: $spef has no DIVIDER line"
  exit 1
}
if {[info commands sta::set_path_divider] ne ""} {
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
} else {
  read_spef $spef
}
report_parasitic_annotation > $work/annotation.txt
read_sdc $::env(BRANCH_SDC)
set_propagated_clock [all_clocks]
puts "energy: period [get_property [get_clocks clk_core] period] scale [sta::unit_scale time]"

# hold every data net still, so that a register's power is that of its clock pin
set_power_activity -global -activity 0 -duty 0.5
set_power_activity -input -activity 0 -duty 0.5

proc read_names {path} {
  set stream [open $path]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  return $names
}

set cells {}
foreach name [read_names $work/cells.txt] {
  set cell [sta::find_instance $name]
  if {$cell eq "NULL" || $cell eq ""} {
    puts "energy: error: no instance $name"
    exit 1
  }
  lappend cells $cell
}

# report every gate open, then the leaf gates closed, then the branch gates closed
foreach case {open leaf_closed branch_closed} {
  set pins {}
  if {$case ne "open"} {
    foreach name [read_names $work/$case.txt] {
      lappend pins [sta::find_pin $name/ENA]
    }
  }
  foreach pin $pins {
    set_case_analysis 0 $pin
  }
  puts "energy: case $case, [llength $pins] gates held closed"
  report_power -instances $cells -digits 9 > $work/$case.power
  foreach pin $pins {
    unset_case_analysis $pin
  }
}
puts "energy: done"
"""


def read_power(path):
    power = {}
    with open(gatelevel.need_file(path, "power report")) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 5 and re.fullmatch(r"[-+0-9.eE]+", fields[0]):
                # drop the escapes that the report puts before brackets in instance names
                power[re.sub(r"\\(.)", r"\1", fields[4])] = float(fields[0]) + float(fields[1])
    if not power:
        fail(f"{path} holds no instance power")
    return power


def energies(args, work, branch_gates):
    """Energy of one passed edge for each branch tree and each leaf group, in fJ, from the layout."""
    netlist = gatelevel.need_file(args.netlist, "netlist")
    spef = gatelevel.need_file(args.spef, "SPEF")
    sdc = gatelevel.need_file(args.sdc, "constraints")
    key = "_".join(gatelevel.file_digest(path)[:12] for path in (netlist, spef, sdc))
    cache = os.path.join(work, f"energy_v{ENERGY_VERSION}_{key}.json")
    if os.path.isfile(cache):
        with open(cache) as stream:
            table = json.load(stream)
        if sorted(table["branches"]) == sorted(branch_gates):
            say(TAG, f"clock energies of the layout from {cache}")
            return table

    say(TAG, f"reading {netlist}")
    module = gatelevel.read_netlist(netlist, TOP)
    directions = gatelevel.cell_directions(os.path.join(work, "cells"))
    links = gatelevel.Connectivity(module, directions)
    trees = clock_trees(links, directions, branch_gates)
    leaves = [leaf for gate in branch_gates for leaf in trees[gate]["children"]]
    trees.update(clock_trees(links, directions, leaves))
    for leaf in leaves:
        if trees[leaf]["children"]:
            fail(f"the clock gate {leaf} drives another clock gate, which this count does not follow")

    folder = os.path.join(work, "energy")
    os.makedirs(folder, exist_ok=True)
    cells = set(branch_gates) | set(leaves)
    for tree in trees.values():
        cells.update(tree["buffers"], tree["sinks"], tree["macros"])
    for name, content in (("cells.txt", sorted(cells)), ("leaf_closed.txt", leaves),
                          ("branch_closed.txt", branch_gates)):
        with open(os.path.join(folder, name), "w") as stream:
            stream.write("\n".join(content) + "\n")
    script = os.path.join(folder, "energy.tcl")
    with open(script, "w") as stream:
        stream.write(POWER_TCL)
    env = dict(os.environ, BRANCH_PLATFORM=gatelevel.platform_dir(), BRANCH_NETLIST=os.path.abspath(netlist),
               BRANCH_SPEF=os.path.abspath(spef), BRANCH_SDC=os.path.abspath(sdc), BRANCH_WORK=folder)
    log = os.path.join(folder, "energy.log")
    say(TAG, f"clock power of {len(cells)} cells of the layout at SS, in three cases (log {log})")
    command = args.sta.split() + [script]
    gatelevel.need_tool(command[0])
    gatelevel.run(command, log, env=env, timeout=args.timeout)
    with open(log) as stream:
        text = stream.read()
    period = re.search(r"^energy: period (\S+) scale (\S+)", text, flags=re.M)
    if "energy: done" not in text or not period:
        fail(f"the power analysis did not finish, see {log}")
    period_s = float(period.group(1)) * float(period.group(2))
    with open(os.path.join(folder, "annotation.txt")) as stream:
        unannotated = re.search(r"Found (\d+) unannotated drivers", stream.read())
    if not unannotated:
        fail(f"cannot read the parasitic annotation in {folder}/annotation.txt")

    full = read_power(os.path.join(folder, "open.power"))
    leaf_closed = read_power(os.path.join(folder, "leaf_closed.power"))
    branch_closed = read_power(os.path.join(folder, "branch_closed.power"))
    for name in cells:
        if name not in full or name not in leaf_closed or name not in branch_closed:
            fail(f"the power reports leave out {name}")

    def femtojoules(names, case=full):
        return sum(case[name] for name in names) * period_s * 1e15

    table = {"netlist": os.path.abspath(netlist), "spef": os.path.abspath(spef), "period_s": period_s,
             "unannotated_drivers": int(unannotated.group(1)), "branches": {}, "leaves": {}}
    for gate in branch_gates:
        tree = trees[gate]
        table["branches"][gate] = {
            "gate": femtojoules([gate]) - femtojoules([gate], branch_closed),
            "buffers": femtojoules(tree["buffers"]),
            "leaf_pins": femtojoules(tree["children"], leaf_closed),
            "registers": femtojoules(tree["sinks"]),
            "macros": femtojoules(tree["macros"]),
            "register_count": len(tree["sinks"]),
            "macro_count": len(tree["macros"]),
            "leaves": tree["children"],
        }
    for leaf in leaves:
        tree = trees[leaf]
        table["leaves"][leaf] = {
            "gate": femtojoules([leaf]) - femtojoules([leaf], leaf_closed),
            "buffers": femtojoules(tree["buffers"]),
            "registers": femtojoules(tree["sinks"]),
            "register_count": len(tree["sinks"]),
        }
    with open(cache, "w") as stream:
        json.dump(table, stream, indent=1)
    say(TAG, f"clock energies written to {cache}")
    return table


# report

def tree_energy(entry):
    return entry["gate"] + entry["buffers"] + entry["leaf_pins"] + entry["registers"] + entry["macros"]


def leaf_energy(entry):
    return entry["gate"] + entry["buffers"] + entry["registers"]


def report(args, results, table, sources):
    lines = [f"simulated sources: {sources}", f"layout netlist: {table['netlist']}",
             f"layout parasitics: {table['spef']} ({table['unannotated_drivers']} unannotated drivers)",
             f"clock period: {table['period_s'] * 1e12:.1f} ps",
             "An edge is idle when its branch passes it and no register below the branch changes on it, and no",
             "macro below it has ce_in high. Power is averaged over the window. Macro figures rest on the",
             "abstract SRAM views and are estimates; standard-cell power leaves them out.", ""]
    rows = [["run", "branch", "edges", "passed", "idle", "idle_pct", "tree_fj", "idle_fj_per_edge",
             "passed_cells_uw", "passed_macros_uw", "idle_cells_uw", "idle_macros_uw"]]
    for run, (edges, window_ps, branches, tallies) in results.items():
        seconds = window_ps * 1e-12
        lines.append(f"run {run}: {edges} edges of {CLOCK} inside a window of {window_ps / 1000:.3f} ns")
        lines.append(f"  {'branch':<20} {'passed':>7} {'idle':>7} {'idle %':>7} {'fJ/edge':>8} "
                     f"{'passed uW':>19} {'idle uW':>19}")
        lines.append(" " * 56 + " ".join(f"{name:>9}" for name in ("cells", "macros", "cells", "macros")))
        totals = [0.0] * 4
        for branch, tally in zip(branches, tallies):
            entry = table["branches"][branch.gate]
            base = tree_energy(entry)
            passed_fj = tally.passed * base + sum(count * leaf_energy(table["leaves"][gate])
                                                  for gate, count in tally.passed_gates.items())
            idle_fj = tally.idle * base + sum(count * leaf_energy(table["leaves"][gate])
                                              for gate, count in tally.idle_gates.items())
            microwatts = [value * 1e-15 / seconds * 1e6 for value in (
                passed_fj - tally.passed * entry["macros"], tally.passed * entry["macros"],
                idle_fj - tally.idle * entry["macros"], tally.idle * entry["macros"])]
            totals = [total + value for total, value in zip(totals, microwatts)]
            share = 100.0 * tally.idle / tally.passed if tally.passed else 0.0
            per_edge = idle_fj / tally.idle if tally.idle else base
            lines.append(f"  {branch.label:<20} {tally.passed:>7} {tally.idle:>7} {share:>7.1f} {per_edge:>8.1f} "
                         + " ".join(f"{value:>9.2f}" for value in microwatts))
            rows.append([run, branch.label, edges, tally.passed, tally.idle, f"{share:.1f}", f"{base:.2f}",
                         f"{per_edge:.2f}"] + [f"{value:.3f}" for value in microwatts])
        lines.append(f"  {'all branches':<20} {'':>7} {'':>7} {'':>7} {'':>8} "
                     + " ".join(f"{value:>9.2f}" for value in totals))
        lines.append("  wake terms that were 1 two cycles before an idle edge (alone: the only term that was 1)")
        for branch, tally in zip(branches, tallies):
            if not tally.idle:
                continue
            terms = ", ".join(f"{term.text} {count} (alone {alone})"
                              for term, count, alone in zip(branch.terms, tally.terms, tally.alone))
            lines.append(f"    {branch.label}: {terms}")
        lines.append("")

    branches = next(iter(results.values()))[2]
    lines.append("Energy of one passed edge in each branch tree, in fJ, with every leaf gate closed")
    lines.append(f"  {'branch':<20} {'gate':>7} {'buffers':>8} {'leaf CLK':>9} {'registers':>10} {'macros':>8} "
                 f"{'total':>8} {'leaves':>7} {'leaves open':>12}")
    for branch in branches:
        entry = table["branches"][branch.gate]
        leaves = sum(leaf_energy(table["leaves"][gate]) for gate in entry["leaves"])
        lines.append(f"  {branch.label:<20} {entry['gate']:>7.1f} {entry['buffers']:>8.1f} {entry['leaf_pins']:>9.1f} "
                     f"{entry['registers']:>10.1f} {entry['macros']:>8.1f} {tree_energy(entry):>8.1f} "
                     f"{len(entry['leaves']):>7} {leaves:>12.1f}")
    lines.append("  (leaves open: what every leaf group adds when all its gates pass the edge)")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as stream:
        stream.write(text)
    with open(os.path.splitext(args.report)[0] + ".tsv", "w") as stream:
        stream.write("\n".join("\t".join(str(cell) for cell in row) for row in rows) + "\n")
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description="Branch clock edges that reach idle units, and their clock power.")
    parser.add_argument("--sim", required=True, help="four-state simulator command with {files} and {top}")
    parser.add_argument("--sta", required=True, help="timing engine command that runs a Tcl script")
    parser.add_argument("--netlist", required=True, help="routed netlist of the layout")
    parser.add_argument("--spef", required=True, help="its extracted parasitics at SS")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL that the layout was built from")
    parser.add_argument("--runs", nargs="+", default=list(RUNS))
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    for path, what in ((args.netlist, "netlist"), (args.spef, "SPEF"), (args.sdc, "constraints")):
        gatelevel.need_file(path, what)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    rtl_files = sorted(glob.glob(os.path.join(args.rtl, "*.v")))
    if not rtl_files:
        fail(f"no RTL files in {args.rtl}/")
    sources = rtl_files + sorted(glob.glob("models/*.v"))
    say(TAG, f"RTL from {args.rtl}/")
    modules = read_rtl(sources)
    digest = hashlib.sha256("".join(gatelevel.file_digest(path) for path in sources).encode()).hexdigest()
    sources_line = f"{len(sources)} RTL and model files, digest {digest[:16]}"
    files = file_list(work, "rtl", sources + [gatelevel.need_file("tb/ipr_tb.sv", "source"),
                                               gatelevel.need_file("tb/power_tb.sv", "source")])

    results = {}
    for run in args.runs:
        if run not in RUNS:
            fail(f"unknown run {run}")
        dump, start_ps, end_ps = simulate(args, run, work, files)
        with open(dump) as stream:
            top = read_header(stream, modules)
            clock, scan, branches = plan(top, modules)
            edges, tallies = read_edges(stream, clock, scan, branches, start_ps, end_ps)
        os.remove(dump)
        say(TAG, f"{run}: {edges} edges, {len(branches)} branches, "
                 f"{sum(len(branch.flops) for branch in branches)} dumped register signals below them")
        results[run] = (edges, end_ps - start_ps, branches, tallies)

    branches = next(iter(results.values()))[2]
    table = energies(args, work, [branch.gate for branch in branches])

    # check that the RTL and the layout hold the same leaf gates
    for branch in branches:
        layout = set(table["branches"][branch.gate]["leaves"])
        if layout != set(branch.gates):
            extra = sorted(layout ^ set(branch.gates))
            fail(f"{branch.label}: the leaf gates of the RTL and of the layout differ ({len(extra)}: {extra[0]})")
    report(args, results, table, sources_line)
    print(f"BRANCH IDLE DONE: report in {args.report}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(gatelevel.main_wrapper(TAG, main))
