#!/usr/bin/env python3
# Activity of the bench runs on a netlist, and bench runs on the RTL

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatelevel  # noqa: E402
from gatelevel import fail, say  # noqa: E402
from xprop import kit_models  # noqa: E402

TAG = "activity"
RUNS = {"idle": "gap", "load40": "measured", "workload": "measured"}
TIME_UNITS = {"s": 10 ** 12, "ms": 10 ** 9, "us": 10 ** 6, "ns": 10 ** 3, "ps": 1, "fs": 10 ** -3}


class Toggles:
    """Time at 0, 1 and unknown, and the 0-1 transitions, of every net bit in the dumped window."""

    def __init__(self, path):
        self.activity = {}
        with open(path) as stream:
            header = dict(stream.readline().split() for _ in range(2))
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    fail(f"{path}: cannot read the line {line.strip()!r}")
                name, t0, t1, tx, tc, value, since = fields
                self.activity[name] = [int(t0), int(t1), int(tx), int(tc), value, int(since)]
        self.start = int(header["start"])
        self.last = int(header["last"])
        self.end = None

    def finish(self, end):
        if end < self.last or end <= self.start:
            fail(f"the window ends at {end} ps, before the last time mark at {self.last} ps")
        self.end = end
        for entry in self.activity.values():
            bucket = {"0": 0, "1": 1}.get(entry[4], 2)
            entry[bucket] += end - entry[5]


def saif_name(name):
    return re.sub(r"([\[\]\\/()])", r"\\\1", name)


def write_saif(path, toggles, module, ports):
    """Activity of every cell pin and port, from the activity of the nets of the netlist."""
    activity = toggles.activity
    duration = toggles.end - toggles.start
    annotated = 0
    missing = 0

    def entry(pin, net):
        nonlocal annotated, missing
        figures = activity.get(net)
        if figures is None:
            missing += 1
            return None
        annotated += 1
        return f"({saif_name(pin)} (T0 {figures[0]}) (T1 {figures[1]}) (TX {figures[2]}) (TC {figures[3]}))"

    with open(path, "w") as stream:
        stream.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN \"ipr\")\n")
        stream.write(f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n(INSTANCE dut\n(NET\n")
        for port in module.ports:
            for bit in module.bits_of(port):
                text = entry(bit, bit)
                if text:
                    stream.write(text + "\n")
        stream.write(")\n")
        for master, name, pins in module.instances:
            if not pins:
                continue
            cell = ports.get(master)
            if cell is None:
                fail(f"no port list for cell {master}")
            lines = []
            for pin, bits in pins.items():
                names = cell.bits_of(pin)
                if len(names) != len(bits):
                    fail(f"{name} pin {pin} has {len(bits)} bits, its cell {len(names)}")
                for pin_bit, net in zip(names, bits):
                    if net.startswith("const:"):
                        continue
                    text = entry(pin_bit, net)
                    if text:
                        lines.append(text)
            if lines:
                stream.write(f"(INSTANCE {saif_name(name)}\n(NET\n" + "\n".join(lines) + "\n))\n")
        stream.write("))\n")
    return annotated, missing


def toggle_counter(work):
    """The VCD toggle counter, built once for each version of its source."""
    source = os.path.join(os.path.dirname(os.path.abspath(__file__)), "vcd_toggles.cpp")
    gatelevel.need_file(source, "source")
    binary = os.path.join(work, f"vcd_toggles_{gatelevel.file_digest(source)[:12]}")
    if not os.path.isfile(binary):
        gatelevel.need_tool("g++")
        gatelevel.run(["g++", "-O2", "-std=c++17", "-o", binary, source], binary + ".log")
    return binary


def simulate(command, log, counter, scope, dump, table, timeout):
    """Run the simulator, with its VCD read through a pipe so that no dump file is kept."""
    reader = subprocess.Popen([counter, scope, dump, table], stderr=subprocess.PIPE, text=True)
    with open(log, "a") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            reader.kill()
            fail(f"the simulation ran past {timeout} s")
    # a run that never opened the dump leaves the counter waiting on the pipe
    if reader.poll() is None:
        try:
            descriptor = os.open(dump, os.O_WRONLY | os.O_NONBLOCK)
            os.close(descriptor)
        except OSError:
            pass
    try:
        _, errors = reader.communicate(timeout=600)
    except subprocess.TimeoutExpired:
        reader.kill()
        fail("the VCD toggle counter did not finish")
    if reader.returncode != 0:
        fail(f"the VCD toggle counter failed: {errors.strip()}")
    return result.returncode


def file_list(work, name, files):
    path = os.path.join(work, f"{name}.f")
    with open(path, "w") as stream:
        stream.write("\n".join(files) + "\n")
    return path


def command_line(template, files, top, plusargs):
    if not template or "{files}" not in template or "{top}" not in template:
        fail("no four-state simulator command: tools/tools.mk must define sim_four_state")
    gatelevel.need_tool(template.split()[0])
    return template.replace("{files}", files).replace("{top}", top).split() + plusargs


def power_runs(args):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    netlist = gatelevel.need_file(args.netlist, "netlist")
    for path in args.models + ["tb/ipr_tb.sv", "tb/power_tb.sv"]:
        gatelevel.need_file(path, "source")
    digest = gatelevel.file_digest(netlist)
    say(TAG, f"reading {netlist}")
    module = gatelevel.read_netlist(netlist, "ipr")
    ports = gatelevel.cell_ports(os.path.join(work, "cells"))
    cells = kit_models(os.path.join(work, "cells"))
    defined = gatelevel.defined_modules(cells)
    for path in args.models:
        defined |= gatelevel.defined_modules(path)
    stubs, _ = gatelevel.physical_stubs(module, defined, os.path.join(work, "cells", "physical.v"))
    counter = toggle_counter(work)
    files = file_list(work, "netlist", [netlist, cells, stubs] + args.models + ["tb/ipr_tb.sv", "tb/power_tb.sv"])

    for run in args.runs:
        if run not in RUNS:
            fail(f"unknown run {run}")
        log = os.path.join(work, f"{run}.log")
        with open(log, "w") as stream:
            stream.write(f"netlist: {netlist}\nnetlist_sha256: {digest}\n")
        dump = os.path.join(tempfile.mkdtemp(prefix="vcd", dir=work), "dump.vcd")
        os.mkfifo(dump)
        command = command_line(args.sim, files, "power_tb",
                               [f"+test={run}", f"+window={RUNS[run]}", f"+dump={dump}"])
        say(TAG, f"{run}: simulating the netlist, window {RUNS[run]} (log {log})")
        table = os.path.join(work, f"{run}.toggles")
        if os.path.exists(table):
            os.remove(table)
        code = simulate(command, log, counter, "bench.dut", dump, table, args.timeout)
        os.remove(dump)
        os.rmdir(os.path.dirname(dump))
        with open(log) as stream:
            text = stream.read()
        window = re.search(r"^WINDOW (\S+) (\S+) (\d+)$", text, flags=re.MULTILINE)
        for line in text.splitlines():
            if line.startswith(("power window", "SRAM macros", "enabled:", "error:", "POWER RUN", "BENCH")):
                say(TAG, f"{run}: {line}")
        if code != 0 or "POWER RUN DONE" not in text or not window:
            fail(f"{run}: the run did not finish its window (exit {code}), see {log}")
        cycles = int(window.group(3))
        toggles = Toggles(table)
        start_ps = round(float(window.group(1)) * 1000)
        if abs(toggles.start - start_ps) > 1:
            fail(f"{run}: the dump starts at {toggles.start} ps, the window at {start_ps} ps")
        toggles.finish(round(float(window.group(2)) * 1000))
        span_ps = toggles.end - toggles.start
        saif = os.path.join(work, f"{run}.saif")
        annotated, missing = write_saif(saif, toggles, module, ports)
        say(TAG, f"{run}: {cycles} core cycles, {span_ps / 1000:.1f} ns of activity, "
                 f"{annotated} pins and ports annotated, {missing} without a dumped net")
        if missing > 0.05 * (annotated + missing):
            fail(f"{run}: {missing} of {annotated + missing} pins have no activity in the dump")
    print(f"ACTIVITY PASS: {', '.join(args.runs)} written to {work}", flush=True)
    return 0


def bench_run(args):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    rtl = args.rtl if args.rtl else sorted(glob.glob("rtl/*.v"))
    if not rtl:
        fail("no RTL files")
    missing = [name for name in rtl if not os.path.isfile(name)]
    if missing:
        fail(f"RTL file {missing[0]} is missing")
    say(TAG, f"RTL from {os.path.dirname(rtl[0]) or '.'}/, {len(rtl)} files")
    files = file_list(work, "rtl", rtl + args.models + ["tb/ipr_tb.sv"])
    command = command_line(args.sim, files, "ipr_tb", [f"+test={args.test}"])
    log = os.path.join(work, f"{args.test}.log")
    say(TAG, f"bench run {args.test} on the RTL (log {log})")
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
    with open(log) as stream:
        lines = [line.strip() for line in stream]
    for line in lines:
        if line.startswith(("FIGURE", "BENCH", "error")):
            say(TAG, f"{args.test}: {line}")
    if result.returncode != 0 or "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        fail(f"bench run {args.test} failed (exit {result.returncode}), see {log}")
    print(f"BENCH RUN PASS: {args.test}", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Activity runs on a netlist and bench runs on the RTL.")
    parser.add_argument("--sim", default=os.environ.get("ACTIVITY_SIM", ""),
                        help="four-state simulator command with {files} and {top}")
    parser.add_argument("--models", nargs="*", default=["models/fakeram_256x128.v", "models/fakeram7_128x64.v"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=7200)
    commands = parser.add_subparsers(dest="command", required=True)
    power = commands.add_parser("power")
    power.add_argument("--netlist", required=True)
    power.add_argument("--runs", nargs="+", default=list(RUNS))
    bench = commands.add_parser("bench")
    bench.add_argument("--test", required=True)
    bench.add_argument("--rtl", nargs="*", default=None, help="RTL files, rtl/*.v when not given")
    args = parser.parse_args()
    if args.command == "bench":
        args.models = sorted(glob.glob("models/*.v"))
        return bench_run(args)
    return power_runs(args)


if __name__ == "__main__":
    sys.exit(gatelevel.main_wrapper(TAG, main))
