#!/usr/bin/env python3
# Reset assertion between clock edges

import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatelevel  # noqa: E402
from gatelevel import fail, say  # noqa: E402
from xprop import kit_models  # noqa: E402

TAG = "reset-window"
TAP = "reset_window_tap_"
RESET_OPS = {3: ("rst_prs_n",), 4: ("rst_core_n",), 5: ("rst_prs_n", "rst_core_n")}


# Liberty functions

class Function:
    """A Boolean function of a cell output as a truth table over its input pins."""

    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
        self.position = 0
        tree = self.parse_or()
        if self.position != len(self.tokens):
            fail(f"cannot read the Liberty function {text!r}")
        self.inputs = sorted(set(token for token in self.tokens if re.match(r"[A-Za-z_]", token)))
        self.table = []
        for row in range(1 << len(self.inputs)):
            values = {name: (row >> index) & 1 for index, name in enumerate(self.inputs)}
            self.table.append(tree(values))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.position += 1
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else (lambda values: int(any(term(values) for term in terms)))

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.position += 1
            terms.append(self.parse_and())
        if len(terms) == 1:
            return terms[0]
        return lambda values: sum(term(values) for term in terms) & 1

    def parse_and(self):
        terms = [self.parse_unary()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.position += 1
            elif not (token == "!" or token == "(" or re.match(r"[A-Za-z_01]", token or " ")):
                break
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else (lambda values: int(all(term(values) for term in terms)))

    def parse_unary(self):
        if self.peek() == "!":
            self.position += 1
            inner = self.parse_unary()
            return lambda values: 1 - inner(values)
        token = self.peek()
        self.position += 1
        if token == "(":
            inner = self.parse_or()
            if self.peek() != ")":
                fail(f"unbalanced parentheses in the Liberty function {self.text!r}")
            self.position += 1
        elif token in ("0", "1"):
            inner = (lambda constant: (lambda values: constant))(int(token))
        elif re.match(r"[A-Za-z_]", token):
            inner = (lambda name: (lambda values: values[name]))(token)
        else:
            fail(f"cannot read the Liberty function {self.text!r} at {token!r}")
        while self.peek() == "'":
            self.position += 1
            inner = (lambda term: (lambda values: 1 - term(values)))(inner)
        return inner

    def rows(self, constants):
        """Rows of the table that agree with the given constant inputs."""
        fixed = [(index, constants[name]) for index, name in enumerate(self.inputs) if name in constants]
        for row in range(len(self.table)):
            if all(((row >> index) & 1) == value for index, value in fixed):
                yield row

    def constant(self, constants):
        values = {self.table[row] for row in self.rows(constants)}
        return values.pop() if len(values) == 1 else None

    def depends(self, pin, constants):
        if pin not in self.inputs:
            return False
        bit = 1 << self.inputs.index(pin)
        return any(self.table[row] != self.table[row ^ bit] for row in self.rows(constants))


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.async_pins = set()
        self.next_state = None
        self.kind = "macro"


def expression_pins(text):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text or ""))


def attribute(text, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


def read_liberty(paths):
    """Pin functions and the role of every input pin, for each cell of the views."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_$]+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[match.group(1)] = read_cell(match.group(1), text[match.end():end])
    return cells


def read_cell(name, body):
    cell = LibertyCell(name)
    groups = list(re.finditer(r"\b(pin|bus|ff|latch|statetable)\s*\(([^)]*)\)\s*\{", body))
    state = None
    for index, match in enumerate(groups):
        end = groups[index + 1].start() if index + 1 < len(groups) else len(body)
        group = body[match.end():end]
        kind = match.group(1)
        if kind in ("pin", "bus"):
            pin = match.group(2).strip().strip('"')
            direction = attribute(group, "direction")
            if direction:
                cell.directions[pin] = direction
            function = attribute(group, "function")
            if function and direction == "output":
                cell.functions[pin] = function
            if re.search(r"\bclock\s*:\s*true", group) or re.search(r"\bclock_gate_clock_pin\s*:\s*true", group):
                cell.clock_pins.add(pin)
        elif kind in ("ff", "latch"):
            state = group[:group.find("}")] if "}" in group else group
            cell.clock_pins |= expression_pins(attribute(state, "clocked_on") or attribute(state, "enable"))
            cell.async_pins |= expression_pins(attribute(state, "clear")) | expression_pins(attribute(state, "preset"))
            cell.next_state = attribute(state, "next_state") or attribute(state, "data_in")
    if re.search(r"\bclock_gating_integrated_cell\s*:", body):
        cell.kind = "gate"
    elif state is not None:
        cell.kind = "register"
        cell.next_state = Function(cell.next_state) if cell.next_state else None
    elif re.search(r"\bmemory\s*\(", body):
        cell.kind = "macro"
    elif cell.functions and all(cell.functions.get(pin) for pin, direction in cell.directions.items()
                                if direction == "output"):
        cell.kind = "logic"
        cell.functions = {pin: Function(text) for pin, text in cell.functions.items()}
    return cell


# Netlist structure

def scope_of(instance):
    return re.split(r"[./]", instance, maxsplit=1)[0]


class Structure:
    """Constants, reach of the reset ports and clock domains of a flat netlist."""

    def __init__(self, module, cells, directions):
        self.module = module
        self.cells = cells
        self.connect = gatelevel.Connectivity(module, directions)
        self.loads = {}
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                if directions[master].get(pin) == "output":
                    continue
                for index, bit in enumerate(bits):
                    self.loads.setdefault(self.connect.resolve(bit), []).append((name, pin, index))
        for master, name, pins in module.instances:
            if pins and master not in cells:
                fail(f"no Liberty view of cell {master} (instance {name})")
        self.outputs = {bit for port, direction in module.ports.items() if direction == "output"
                        for bit in module.bits_of(port)}
        self.constants = {}
        self.domains = {}

    def value(self, bit):
        bit = self.connect.resolve(bit)
        if bit.startswith("const:"):
            return int(bit[6:]) if bit[6:] in ("0", "1") else None
        return self.constants.get(bit)

    def pin_constants(self, name):
        master, pins = self.connect.instance[name]
        constants = {}
        for pin, bits in pins.items():
            if len(bits) == 1 and self.cells[master].directions.get(pin) == "input":
                value = self.value(bits[0])
                if value is not None:
                    constants[pin] = value
        return constants

    def propagate(self, settings):
        """Constant nets of the mode, through every logic cell whose output the constants fix."""
        queue = []
        for port, value in settings.items():
            if port not in self.module.ports:
                fail(f"the netlist has no port {port}")
            for bit in self.module.bits_of(port):
                self.constants[bit] = value
                queue.append(bit)
        pending = set()
        for master, name, pins in self.module.instances:
            cell = self.cells.get(master)
            if cell is None or cell.kind != "logic":
                continue
            if any(bit.startswith("const:") for bits in pins.values() for bit in bits) or \
                    not any(cell.directions.get(pin) == "input" for pin in pins):
                pending.add(name)
        for bit in queue:
            for name, _, _ in self.loads.get(bit, []):
                pending.add(name)
        while pending:
            name = pending.pop()
            master, pins = self.connect.instance[name]
            cell = self.cells[master]
            if cell.kind != "logic":
                continue
            constants = self.pin_constants(name)
            for pin, function in cell.functions.items():
                bits = pins.get(pin)
                if not bits or bits[0] in self.constants:
                    continue
                value = function.constant(constants)
                if value is not None:
                    self.constants[bits[0]] = value
                    for load, _, _ in self.loads.get(bits[0], []):
                        pending.add(load)
        return len(self.constants)

    def reach(self, port):
        """Capture pins that a change of the port reaches without a clock edge."""
        captures = set()
        clocks = set()
        blocked = set()
        outputs = set()
        through = {"logic": 0, "async": 0}
        seen = set()
        queue = list(self.module.bits_of(port))
        while queue:
            bit = queue.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.outputs:
                outputs.add(bit)
            for name, pin, index in self.loads.get(bit, []):
                master, pins = self.connect.instance[name]
                cell = self.cells[master]
                if cell.kind == "logic":
                    constants = self.pin_constants(name)
                    passed = False
                    for out_pin, function in cell.functions.items():
                        out_bits = pins.get(out_pin)
                        if out_bits and out_bits[0] not in self.constants and function.depends(pin, constants):
                            queue.append(self.connect.resolve(out_bits[0]))
                            passed = True
                    if passed:
                        through["logic"] += 1
                    else:
                        blocked.add((name, pin))
                elif pin in cell.clock_pins:
                    clocks.add((name, pin))
                elif cell.kind == "register" and pin in cell.async_pins:
                    through["async"] += 1
                    for out_pin, direction in cell.directions.items():
                        if direction == "output" and pins.get(out_pin):
                            queue.extend(self.connect.resolve(out_bit) for out_bit in pins[out_pin])
                elif cell.kind == "register" and cell.next_state and \
                        not cell.next_state.depends(pin, self.pin_constants(name)):
                    blocked.add((name, pin))
                else:
                    captures.add((name, pin, index))
        return captures, clocks, blocked, outputs, through

    def domain(self, name):
        master, pins = self.connect.instance[name]
        cell = self.cells[master]
        for pin in sorted(cell.clock_pins):
            if pins.get(pin):
                return self.trace_clock(pins[pin][0])
        return "no clock pin"

    def trace_clock(self, bit, depth=0):
        bit = self.connect.resolve(bit)
        if bit in self.domains:
            return self.domains[bit]
        if depth > 200:
            fail(f"clock net {bit} is traced through more than 200 cells")
        if self.value(bit) is not None:
            result = "tied"
        else:
            driver = self.connect.driver_of(bit)
            if driver is None:
                result = "undriven"
            elif driver[0] == "port":
                result = driver[1]
            elif driver[0] == "const":
                result = "tied"
            else:
                master, pins = self.connect.instance[driver[1]]
                cell = self.cells[master]
                if cell.kind == "gate":
                    clock = sorted(pin for pin in cell.clock_pins if pins.get(pin))
                    result = self.trace_clock(pins[clock[0]][0], depth + 1) if clock else "undriven"
                elif cell.kind == "logic":
                    constants = self.pin_constants(driver[1])
                    function = cell.functions[driver[2]]
                    sources = [pin for pin in function.inputs if function.depends(pin, constants)]
                    if len(sources) == 1 and pins.get(sources[0]):
                        result = self.trace_clock(pins[sources[0]][0], depth + 1)
                    else:
                        result = "mixed"
                else:
                    result = "derived"
        self.domains[bit] = result
        return result


# Netlist copy with a net of its own for each capture pin

def tap_netlist(source, output, top, taps, widths):
    """Copy the netlist with each capture pin on a net of its own, driven by an assign from its old net.
    The simulator joins the nets of a port connection, so a force on a pin would reach every load of its
    net. A force on the new net reaches that pin alone."""
    with open(source) as stream:
        text = stream.read()
    by_instance = {}
    for number, (name, pin, index) in enumerate(taps):
        by_instance.setdefault(name, {}).setdefault(pin, []).append((index, number))
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\b[^;]*;", text)
    if not header:
        fail(f"{source}: no module {top}")
    declarations = [f"  wire {TAP}{number};\n" for number in range(len(taps))]
    assigns = []
    body_pieces = []
    position = header.end()
    found = set()
    statement = re.compile(r"^[ \t]*([A-Za-z_][A-Za-z0-9_$]*)[ \t]+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
    for match in statement.finditer(text, header.end()):
        name = match.group(2)[1:] if match.group(2).startswith("\\") else match.group(2)
        if name not in by_instance:
            continue
        end = text.index(");", match.end())
        body = text[match.end():end]
        for pin, entries in by_instance[name].items():
            pin_match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", body)
            if not pin_match:
                fail(f"{source}: instance {name} has no connection of pin {pin}")
            depth = 1
            close = pin_match.end()
            while depth:
                depth += {"(": 1, ")": -1}.get(body[close], 0)
                close += 1
            inner = body[pin_match.end():close - 1].strip()
            # an escaped name ends at white space
            inner = inner + " " if "\\" in inner else inner
            width = widths[(name, pin)]
            if width == 1:
                number = entries[0][1]
                assigns.append(f"  assign {TAP}{number} = {inner};\n")
                replacement = f"{TAP}{number}"
            else:
                bus = f"reset_window_bus_{len(declarations)}"
                declarations.append(f"  wire [{width - 1}:0] {bus};\n")
                assigns.append(f"  assign {bus} = {inner};\n")
                tapped = dict(entries)
                parts = []
                for index in range(width):
                    if index in tapped:
                        assigns.append(f"  assign {TAP}{tapped[index]} = {bus}[{width - 1 - index}];\n")
                        parts.append(f"{TAP}{tapped[index]}")
                    else:
                        parts.append(f"{bus}[{width - 1 - index}]")
                replacement = "{" + ", ".join(parts) + "}"
            body = body[:pin_match.end()] + replacement + body[close - 1:]
        body_pieces.append(text[position:match.end()])
        body_pieces.append(body)
        position = end
        found.add(name)
    missing = sorted(set(by_instance) - found)
    if missing:
        fail(f"{source}: {len(missing)} capture instances not found in the text, such as {missing[0]}")
    tail = text[position:]
    close = tail.index("endmodule")
    with open(output, "w") as stream:
        stream.write(text[:header.end()] + "\n" + "".join(declarations) + "".join(body_pieces) + tail[:close]
                     + "".join(assigns) + tail[close:])


# Harness text

def write_pins(path, netlist, ports, domains, taps, masks, pin_domains):
    lines = [f"// Capture pins of {netlist}", ""]
    lines.append(f"localparam int PIN_COUNT = {len(taps)};")
    lines.append(f"localparam int PORT_COUNT = {len(ports)};")
    lines.append(f"localparam int DOMAIN_COUNT = {len(domains)};")
    lines.append("localparam string PORT_NAMES [PORT_COUNT] = '{" + ", ".join(f'"{p}"' for p in ports) + "};")
    lines.append("localparam string DOMAIN_NAMES [DOMAIN_COUNT] = '{" + ", ".join(f'"{d}"' for d in domains) + "};")
    lines.append("")
    lines.append("bit late [0:PIN_COUNT-1];")
    lines.append("string late_file;")
    lines.append("")
    lines.append("initial begin")
    lines.append("  if (!$value$plusargs(\"late=%s\", late_file))")
    lines.append("    $fatal(1, \"reset-window: error: no +late=FILE\");")
    lines.append("  $readmemb(late_file, late);")
    lines.append("end")
    lines.append("")
    for index, port in enumerate(ports):
        lines.append(f"wire {port}_delivered;")
        lines.append(f"assign #(PORT_DELAY) {port}_delivered = bench.{port};")
        lines.append(f"initial force bench.dut.{port} = {port}_delivered;")
        lines.append(f"always @(negedge bench.{port}) if (bench.started) hold_port({index});")
        lines.append("")
    lines.append("task automatic wait_edge(input int domain);")
    lines.append("  case (domain)")
    for index, domain in enumerate(domains):
        lines.append(f"    {index}: @(posedge bench.dut.{domain});")
    lines.append("  endcase")
    lines.append("endtask")
    lines.append("")
    lines.extend(f"logic held_{number};" for number in range(len(taps)))
    lines.append("")
    groups = {}
    for number in range(len(taps)):
        for port_index in range(len(ports)):
            if masks[number] >> port_index & 1:
                groups.setdefault((port_index, domains.index(pin_domains[number])), []).append(number)
    for task, body in (("hold_pins", "held_{n} = bench.dut.{t}{n}; force bench.dut.{t}{n} = held_{n}; count++;"),
                       ("release_pins", "release bench.dut.{t}{n}; count++;")):
        lines.append(f"task automatic {task}(input int port, input int domain, output int count);")
        lines.append("  count = 0;")
        lines.append("  case (port * DOMAIN_COUNT + domain)")
        for (port_index, domain_index), numbers in sorted(groups.items()):
            lines.append(f"    {port_index * len(domains) + domain_index}: begin")
            for number in numbers:
                lines.append(f"      if (late[{number}]) begin " + body.format(n=number, t=TAP) + " end")
            lines.append("    end")
        lines.append("    default: ;")
        lines.append("  endcase")
        lines.append("endtask")
        lines.append("")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# Runs

def late_sets(args, taps, pin_domains):
    runs = [("none", set()), ("all", set(range(len(taps))))]
    for spec in args.late:
        if "=" not in spec:
            fail(f"--late {spec}: expected NAME=SCOPE[@DOMAIN],...")
        name, scopes = spec.split("=", 1)
        chosen = set()
        for item in scopes.split(","):
            scope, _, domain = item.partition("@")
            chosen |= {number for number, (instance, _, _) in enumerate(taps)
                       if scope_of(instance) == scope and (not domain or pin_domains[number] == domain)}
        runs.append((name, chosen))
    for seed in args.random:
        generator = random.Random(seed)
        runs.append((f"random-{seed}", {number for number in range(len(taps)) if generator.random() < 0.5}))
    return runs


def expected_resets(case_path, ports):
    counts = {port: 0 for port in ports}
    with open(case_path) as stream:
        for line in stream:
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            for port in RESET_OPS.get(int(text, 16) >> 128, ()):
                if port in counts:
                    counts[port] += 1
    return counts


def beat_place(word):
    comp = (word >> 40) & 3
    size = 64 if comp == 0 else 32
    return comp, ((word >> 42) & 63) * size + ((word >> 48) & 63), (word >> 54) & 63


def outcome(lines, expected_beats):
    """What the bench saw go wrong, in the words of the failure."""
    reset = next((line for line in reversed(lines) if re.match(r"op \d+: .*reset for", line)), None)
    mismatch = next((re.match(r"mismatch at expected beat (\d+)", line) for line in lines
                     if line.startswith("mismatch at expected beat")), None)
    words = {}
    for line in lines:
        match = re.match(r"\s+(expected|received) ([0-9a-f]{16}):", line)
        if match:
            words[match.group(1)] = (int(match.group(2), 16), line.strip())
    error = next((line for line in lines if line.startswith("error:")), "no error line")
    if "beat mismatch" in error and mismatch and len(words) == 2:
        wanted = beat_place(words["expected"][0])
        got = beat_place(words["received"][0])
        samples = words["received"][0] & 0xFFFFFFFFFF
        position = int(mismatch.group(1))
        owners = [index for index, beat in enumerate(expected_beats)
                  if index != position and beat & 0xFFFFFFFFFF == samples]
        owner = beat_place(expected_beats[min(owners, key=lambda index: abs(index - position))]) if owners else None
        if got != wanted:
            text = f"the unit at ({got[1]},{got[2]}) came out in place of the unit at ({wanted[1]},{wanted[2]})"
            if samples == words["expected"][0] & 0xFFFFFFFFFF:
                text += ", with its samples"
        elif owner:
            text = (f"the unit at ({wanted[1]},{wanted[2]}) came out with the samples of the unit at "
                    f"({owner[1]},{owner[2]})")
        else:
            text = f"the unit at ({wanted[1]},{wanted[2]}) came out with samples that are not its own"
        details = [words["expected"][1], words["received"][1]]
    elif "time-out" in error:
        text = "the stream stopped (" + error.removeprefix("error: ") + ")"
        details = []
    else:
        text = error.removeprefix("error: ")
        details = []
    return text, details, reset


def simulate(args, run, files, work, expected):
    name, chosen = run
    late_path = os.path.join(work, f"late_{name}.txt")
    with open(late_path, "w") as stream:
        stream.write("".join("1\n" if number in chosen else "0\n" for number in range(expected["pins"])))
    command = args.sim.replace("{files}", files).replace("{top}", "reset_window_tb").split()
    command += [f"+test={args.case}", f"+late={late_path}"]
    log = os.path.join(work, f"{name}.log")
    start = time.time()
    try:
        with open(log, "w") as stream:
            stream.write(" ".join(command) + "\n")
            stream.flush()
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return False, f"the simulation ran past {args.timeout} s", [], None, time.time() - start
    seconds = time.time() - start
    with open(log) as stream:
        lines = [line.rstrip("\n") for line in stream]
    falls = {port: 0 for port in expected["resets"]}
    for line in lines:
        match = re.match(r"reset-window: (\S+) falls at", line)
        if match and match.group(1) in falls:
            falls[match.group(1)] += 1
    if "BENCH FAIL" in lines:
        text, details, reset = outcome(lines, expected["beats"])
        return False, text, details, reset, seconds
    if result.returncode != 0 or "BENCH PASS" not in lines:
        tail = [line for line in lines[-6:] if line.strip()]
        return False, f"the simulation ended without a verdict (exit {result.returncode})", tail, None, seconds
    if falls != expected["resets"]:
        seen = ", ".join(f"{port} {count}" for port, count in falls.items())
        wanted = ", ".join(f"{port} {count}" for port, count in expected["resets"].items())
        return False, f"the harness saw reset falls {seen}, the case has {wanted}", [], None, seconds
    return True, "BENCH PASS", [], None, seconds


def main():
    parser = argparse.ArgumentParser(description="Reset assertion reaching logic on different clock edges.")
    parser.add_argument("--sim", default="", help="four-state simulator command with {files} and {top}")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ipr")
    parser.add_argument("--ports", nargs="+", default=["rst_core_n", "rst_prs_n"])
    parser.add_argument("--constant", nargs="*", default=["test_mode=0", "scan_en=0"])
    parser.add_argument("--late", action="append", default=[], help="NAME=SCOPE[@DOMAIN],... late in run NAME")
    parser.add_argument("--random", nargs="*", type=int, default=[1, 2], help="seeds of runs with a random half late")
    parser.add_argument("--case", default="reset_window")
    parser.add_argument("--tb", nargs="+", default=["tb/ipr_tb.sv", "tb/reset_window_tb.sv"])
    parser.add_argument("--models", nargs="*", default=None)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    template = args.sim.strip()
    if not template or "{files}" not in template or "{top}" not in template:
        fail("no four-state simulator command: tools/tools.mk must define sim_four_state")
    gatelevel.need_tool(template.split()[0])
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    models = args.models if args.models is not None else sorted(glob.glob("models/fakeram*.v"))
    case_path = f"tests/cases/{args.case}.in.hex"
    for path in models + args.tb + [case_path, f"tests/cases/{args.case}.out.hex"]:
        gatelevel.need_file(path, "input")
    settings = {}
    for item in args.constant:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"--constant {item}: expected PORT=0 or PORT=1")
        settings[port] = int(value)

    # read the netlist and the cell views
    start = time.time()
    say(TAG, f"reading {args.netlist}")
    module = gatelevel.read_netlist(args.netlist, args.top)
    directions = gatelevel.cell_directions(os.path.join(work, "cells"))
    libraries = gatelevel.liberty_files() + sorted(glob.glob(os.path.join(gatelevel.platform_dir(), "lib", "NLDM",
                                                                          "fakeram*.lib")))
    cells = read_liberty(libraries)
    structure = Structure(module, cells, directions)
    registers = sum(1 for master, _, _ in module.instances if cells.get(master) and cells[master].kind == "register")
    say(TAG, f"{len(module.instances)} cells, {registers} registers, {len(cells)} cell views")

    # fix the mode's constants
    for port in args.ports:
        if port not in module.ports or module.ports[port] != "input":
            fail(f"the netlist has no input port {port}")
    count = structure.propagate(settings)
    say(TAG, "constants of the functional mode: " + " ".join(f"{port}={value}" for port, value in settings.items())
        + f", {count} nets constant")

    # find the capture pins of each port
    masks = {}
    for index, port in enumerate(args.ports):
        captures, clocks, blocked, outputs, through = structure.reach(port)
        say(TAG, f"{port}: {len(captures)} capture pins, reached through {through['logic']} logic cell inputs and "
                 f"{through['async']} asynchronous set or clear pins")
        if blocked:
            names = ", ".join(f"{name}/{pin}" for name, pin in sorted(blocked)[:4])
            say(TAG, f"{port}: {len(blocked)} cell inputs stopped by the constants of the mode, which fix the "
                     f"output or make it independent of the input ({names})")
        if clocks:
            names = ", ".join(f"{name}/{pin}" for name, pin in sorted(clocks)[:4])
            say(TAG, f"{port}: note: {len(clocks)} clock pins reached ({names})")
        if outputs:
            say(TAG, f"{port}: note: {len(outputs)} output port bits reached, such as {sorted(outputs)[0]}")
        for capture in captures:
            masks[capture] = masks.get(capture, 0) | 1 << index
    if not masks:
        fail("no capture pin is reached from the reset ports")
    taps = sorted(masks)
    widths = {(name, pin): len(structure.connect.instance[name][1][pin]) for name, pin, _ in taps}
    pin_domains = [structure.domain(name) for name, _, _ in taps]
    domains = sorted(set(pin_domains))
    unclocked = [domain for domain in domains if domain not in module.ports]
    if unclocked:
        example = taps[pin_domains.index(unclocked[0])]
        fail(f"capture pins without a clock port ({', '.join(unclocked)}), such as {example[0]}/{example[1]}")

    # count them by kind of cell, by domain and by top-level instance
    kinds = {"register": "registers", "gate": "clock gates", "macro": "macros"}
    by_kind = {}
    for name, _, _ in taps:
        kind = kinds.get(structure.cells[structure.connect.instance[name][0]].kind, "other cells")
        by_kind[kind] = by_kind.get(kind, 0) + 1
    say(TAG, f"{len(taps)} capture pins, on " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())))
    scopes = sorted(set(scope_of(name) for name, _, _ in taps))
    say(TAG, "capture pins by domain: " + ", ".join(f"{domain} {pin_domains.count(domain)}" for domain in domains))
    say(TAG, "capture pins by top-level instance and domain:")
    width = max(len(scope) for scope in scopes)
    for scope in scopes:
        counts = [sum(1 for number, (name, _, _) in enumerate(taps) if scope_of(name) == scope
                      and pin_domains[number] == domain) for domain in domains]
        say(TAG, f"  {scope:<{width}}  " + "  ".join(f"{domain} {value:6d}" for domain, value in zip(domains, counts)))
    for index, port in enumerate(args.ports):
        reached = sum(1 for capture in taps if masks[capture] >> index & 1)
        say(TAG, f"{port} reaches {reached} of them")
    say(TAG, f"structure read in {time.time() - start:.0f} s")

    # copy the netlist and write the harness's pin list
    tapped = os.path.join(work, "netlist_taps.v")
    tap_netlist(args.netlist, tapped, args.top, taps, widths)
    include = os.path.join(work, "include")
    os.makedirs(include, exist_ok=True)
    write_pins(os.path.join(include, "reset_window_pins.svh"), args.netlist, args.ports, domains, taps,
               [masks[capture] for capture in taps], pin_domains)
    kit = kit_models(os.path.join(work, "cells"))
    defined = gatelevel.defined_modules(kit)
    for path in models:
        defined |= gatelevel.defined_modules(path)
    stubs, _ = gatelevel.physical_stubs(module, defined, os.path.join(work, "cells", "physical.v"))
    files = os.path.join(work, "netlist.f")
    with open(files, "w") as stream:
        stream.write("\n".join([f"+incdir+{include}", tapped, kit, stubs] + models + args.tb) + "\n")
    with open(f"tests/cases/{args.case}.out.hex") as stream:
        beats = [int(line.split()[0], 16) for line in stream if line.strip() and not line.startswith("//")]
    expected = {"pins": len(taps), "resets": expected_resets(case_path, args.ports), "beats": beats}
    say(TAG, f"case {args.case}: " + ", ".join(f"{count} falls of {port}" for port, count in
                                                 expected["resets"].items()))

    # simulate each choice of late pins
    runs = late_sets(args, taps, pin_domains)
    failed = []
    for run in runs:
        name, chosen = run
        by_domain = ", ".join(f"{domain} {sum(1 for n in chosen if pin_domains[n] == domain)}" for domain in domains)
        say(TAG, f"run {name}: {len(chosen)} of {len(taps)} capture pins late ({by_domain})")
        passed, text, details, reset, seconds = simulate(args, run, files, work, expected)
        if passed:
            say(TAG, f"run {name}: pass in {seconds:.0f} s")
            continue
        failed.append(name)
        say(TAG, f"run {name}: FAIL after {seconds:.0f} s: {text}")
        if reset:
            say(TAG, f"run {name}:   last reset: {reset}")
        for line in details:
            say(TAG, f"run {name}:   {line}")
        say(TAG, f"run {name}:   log {os.path.join(work, name + '.log')}")

    if failed:
        print(f"RESET-WINDOW FAIL: {len(failed)} of {len(runs)} runs failed ({', '.join(failed)}) on {args.netlist}",
              flush=True)
        return 1
    print(f"RESET-WINDOW PASS: {len(runs)} runs of {args.case} with late capture pins, {len(taps)} capture pins, "
          f"on {args.netlist}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(gatelevel.main_wrapper(TAG, main))
