#!/usr/bin/env python3
# Scan shift simulation through every chain

import argparse
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatelevel  # noqa: E402
from gatelevel import fail, say  # noqa: E402

TAG = "scan"
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SYNCHRONIZER = re.compile(r"^u_rst_\w+\.stage")


def trace_chain(connectivity, chain, port_in, port_out):
    """Scan flops from scan input to scan output, with the inversions and the cells of every link."""
    flops = []
    inverts = []
    links = []
    link_cells = []
    parity_after = 0
    bit = port_out
    seen = set()
    for _ in range(len(connectivity.instance) + 1):
        driver = connectivity.driver_of(bit)
        if driver is None:
            fail(f"chain {chain}: net {bit} has no driver")
        kind, name, pin = driver
        if kind == "const":
            fail(f"chain {chain}: net {bit} is tied to {name}")
        if kind == "port":
            if name != port_in:
                fail(f"chain {chain}: the path from {port_out} starts at port {name}, not {port_in}")
            links.append(link_cells)
            break
        master, _ = connectivity.instance[name]
        if BUFFER.match(master):
            link_cells.append((master, name))
            bit = connectivity.pin_bit(name, "A")
        elif INVERTER.match(master):
            link_cells.append((master, name))
            parity_after ^= 1
            bit = connectivity.pin_bit(name, "A")
        elif SCAN_FLOP.match(master):
            if name in seen:
                fail(f"chain {chain}: loop through {name}")
            seen.add(name)
            flops.append(name)
            inverts.append(parity_after)
            links.append(link_cells)
            link_cells = []
            parity_after ^= 1 if pin == "QN" else 0
            bit = connectivity.pin_bit(name, "SI")
        else:
            fail(f"chain {chain}: net {bit} is driven by {master} {name} pin {pin}, "
                 f"which is neither a buffer nor a scan flop")
        if bit is None:
            fail(f"chain {chain}: instance {name} has its input open")
    else:
        fail(f"chain {chain}: the path from {port_out} does not end")
    # turn inversions from each flop output to scan_out into inversions from scan_in to that output
    total = parity_after
    flops.reverse()
    inverts.reverse()
    flop_parity = [total ^ value for value in inverts]
    # order the links from scan_in on, each with its cells from source to sink
    links = [list(reversed(cells)) for cells in reversed(links)]
    return flops, flop_parity, total, links


def inverting_links(chain, flops, links, port_in, port_out):
    """Links of one chain that pass an odd number of inverters, each as a line naming its cells."""
    found = []
    for position, cells in enumerate(links):
        inverters = [f"{master} {name}" for master, name in cells if INVERTER.match(master)]
        if len(inverters) % 2 == 0:
            continue
        source = f"{flops[position - 1]} QN" if position else port_in
        sink = f"SI of {flops[position]}" if position < len(flops) else port_out
        place = f"position {position}" if position < len(flops) else port_out
        count = f"{len(inverters)} inverter{'s' if len(inverters) > 1 else ''}"
        found.append(f"chain {chain} link into {place}: {source} to {sink} passes {count}: {', '.join(inverters)}")
    return found


def clock_root(connectivity, name):
    """Clock port behind a register's clock pin, through buffers, inverters and clock gates."""
    bit = connectivity.pin_bit(name, "CLK")
    for _ in range(256):
        if bit is None:
            return None
        driver = connectivity.driver_of(bit)
        if driver is None:
            return None
        kind, driver_name, pin = driver
        if kind == "port":
            return re.sub(r"\[\d+\]$", "", driver_name)
        if kind == "const":
            return None
        master, _ = connectivity.instance[driver_name]
        if BUFFER.match(master) or INVERTER.match(master):
            bit = connectivity.pin_bit(driver_name, "A")
        elif CLOCK_GATE.match(master):
            bit = connectivity.pin_bit(driver_name, "CLK")
        else:
            return None
    return None


def enable_root(connectivity, name):
    """Port behind a scan flop's SE pin, or None where the path inverts or passes logic."""
    bit = connectivity.pin_bit(name, "SE")
    parity = 0
    for _ in range(256):
        if bit is None:
            return None
        driver = connectivity.driver_of(bit)
        if driver is None or driver[0] == "const":
            return None
        if driver[0] == "port":
            return driver[1] if parity == 0 else None
        master, _ = connectivity.instance[driver[1]]
        if INVERTER.match(master):
            parity ^= 1
        elif not BUFFER.match(master):
            return None
        bit = connectivity.pin_bit(driver[1], "A")
    return None


def read_description(path):
    gatelevel.need_file(path, "scan description")
    chains = {}
    clocks = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header != ["chain", "clock", "position", "instance"]:
            fail(f"{path}: header is {header}, expected chain clock position instance")
        for number, line in enumerate(stream, start=2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
                fail(f"{path}:{number}: cannot read the line {line.strip()!r}")
            chain, clock, position, instance = int(fields[0]), fields[1], int(fields[2]), fields[3]
            # the layout database escapes brackets that are part of a name
            instance = re.sub(r"\\(.)", r"\1", instance)
            members = chains.setdefault(chain, [])
            if position != len(members):
                fail(f"{path}:{number}: chain {chain} position {position} follows position {len(members) - 1}")
            members.append(instance)
            if clocks.setdefault(chain, clock) != clock:
                fail(f"{path}:{number}: chain {chain} changes clock from {clocks[chain]} to {clock}")
    if not chains:
        fail(f"{path}: no chain")
    return chains, clocks


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan description (chain, clock, position, instance)")
    parser.add_argument("--top", default="ipr")
    parser.add_argument("--tb", default="tb/scan_tb.sv")
    parser.add_argument("--models", nargs="*", default=["models/fakeram_256x128.v", "models/fakeram7_128x64.v"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for path in [args.tb] + args.models:
        gatelevel.need_file(path, "source")
    gatelevel.need_tool("verilator")

    # netlist and pin directions
    say(TAG, f"reading {args.netlist}")
    module = gatelevel.read_netlist(args.netlist, args.top)
    directions = gatelevel.cell_directions(os.path.join(work, "cells"))
    connectivity = gatelevel.Connectivity(module, directions)
    say(TAG, f"{len(module.instances)} instances")

    # chains in the netlist, from each scan output back to its scan input
    outputs = module.bits_of("scan_out") if "scan_out" in module.ports else []
    inputs = module.bits_of("scan_in") if "scan_in" in module.ports else []
    if not outputs or len(outputs) != len(inputs):
        fail(f"netlist has {len(inputs)} scan inputs and {len(outputs)} scan outputs")
    traced = {}
    link_faults = []
    link_count = 0
    for port_out in sorted(outputs, key=lambda bit: int(re.sub(r"\D", "", bit) or 0)):
        chain = int(re.search(r"\[(\d+)\]$", port_out).group(1)) if "[" in port_out else 0
        port_in = f"scan_in[{chain}]" if "[" in port_out else "scan_in"
        flops, parity, total, links = trace_chain(connectivity, chain, port_in, port_out)
        if not flops:
            fail(f"chain {chain}: no scan flop between {port_in} and {port_out}")
        traced[chain] = (flops, parity, total)
        link_faults += inverting_links(chain, flops, links, port_in, port_out)
        link_count += len(links)
        say(TAG, f"chain {chain}: {len(flops)} flops, {'inverting' if total else 'non-inverting'}")

    # Refuse a link that passes an odd number of inverters. Every stage inverts already, because the
    # scan flop has only QN, and the scan description assumes that no link adds an inversion.
    for line in link_faults[:20]:
        say(TAG, f"inverting link: {line}")
    if link_faults:
        fail(f"{len(link_faults)} of {link_count} scan links invert, each must pass an even number of inverters")
    say(TAG, f"{link_count} scan links checked, none inverts")

    # the description must list the same flops in the same order, on one clock each
    described, clocks = read_description(args.chains)
    if sorted(described) != sorted(traced):
        fail(f"description lists chains {sorted(described)}, the netlist has {sorted(traced)}")
    for chain in sorted(traced):
        flops = traced[chain][0]
        listed = described[chain]
        if len(listed) != len(flops):
            fail(f"chain {chain}: description lists {len(listed)} flops, the netlist chain has {len(flops)}")
        for position, (wanted, found) in enumerate(zip(listed, flops)):
            if wanted != found:
                fail(f"chain {chain} position {position}: description lists {wanted}, the netlist has {found}")
        roots = {clock_root(connectivity, name) for name in flops}
        if roots != {clocks[chain]}:
            fail(f"chain {chain}: flops are clocked from {sorted(str(root) for root in roots)}, "
                 f"the description says {clocks[chain]}")
    say(TAG, "description matches the netlist chains and clocks")

    # every flop but the reset synchronizers is scanned, and every scan enable comes from scan_en
    in_chains = {name for flops, _, _ in traced.values() for name in flops}
    unscanned = []
    wrong_enable = []
    for master, name, pins in module.instances:
        cell = directions.get(master, {})
        if "CLK" not in cell or CLOCK_GATE.match(master):
            continue
        if name not in in_chains and not SYNCHRONIZER.match(name):
            unscanned.append(f"{name} ({master})")
        if SCAN_FLOP.match(master) and enable_root(connectivity, name) != "scan_en":
            wrong_enable.append(name)
    if unscanned:
        fail(f"{len(unscanned)} flops are in no chain, for example {', '.join(unscanned[:5])}")
    if wrong_enable:
        fail(f"{len(wrong_enable)} scan flops take SE from elsewhere than scan_en, for example {wrong_enable[:5]}")
    say(TAG, f"{len(in_chains)} flops in chains, every other flop is a reset synchronizer stage")

    # chain tables and flop probes for the testbench
    chain_count = len(outputs)
    max_length = max(len(flops) for flops, _, _ in traced.values())
    code_bits = max(1, math.ceil(math.log2(max_length)))
    with open(os.path.join(work, "scan_chains.hex"), "w") as stream:
        for chain in range(chain_count):
            flops, _, total = traced[chain]
            stream.write(f"{(len(flops) << 8) | total:08x}\n")
    flop_count = 0
    with open(os.path.join(work, "scan_flops.hex"), "w") as table, \
            open(os.path.join(work, "scan_probe.svh"), "w") as probe:
        for chain in range(chain_count):
            flops, parity, _ = traced[chain]
            for position, (name, invert) in enumerate(zip(flops, parity)):
                table.write(f"{(chain << 24) | (position << 8) | invert:08x}\n")
                probe.write(f"assign flop_qn[{flop_count}] = dut.{gatelevel.verilog_name(name)}.QN;\n")
                flop_count += 1

    # models and build
    masters = {master for master, _, _ in module.instances}
    models, missing = gatelevel.cell_models(os.path.join(work, "cells"), masters)
    defined = set(masters) - set(missing)
    for path in args.models:
        defined |= gatelevel.defined_modules(path)
    stubs, stubbed = gatelevel.physical_stubs(module, defined, os.path.join(work, "cells", "physical.v"))
    models.append(stubs)
    missing = [name for name in missing if name not in defined and name not in stubbed]
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")
    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.threads),
               "--top-module", "scan_tb", "-Mdir", build, "-o", "scan_sim", f"+incdir+{work}",
               f"-GCHAINS={chain_count}", f"-GFLOPS={flop_count}", f"-GMAX_LENGTH={max_length}",
               f"-GCODE_BITS={code_bits}", os.path.abspath(args.netlist)]
    command += models + [os.path.abspath(path) for path in args.models] + [os.path.abspath(args.tb)]
    say(TAG, f"building the simulation of {flop_count} flops in {chain_count} chains (log {build}.log)")
    # The build of the routed netlist took 57.5 minutes at 4 threads beside a whole sign-off run (r07)
    # and passed an hour with more load beside it (r08), so the bound is two hours; a hang still fails.
    gatelevel.run(command, build + ".log", timeout=7200)

    # shift, with random flop contents at the start
    log = os.path.join(work, "scan_sim.log")
    say(TAG, f"shifting (log {log})")
    process = subprocess.run([os.path.join(build, "scan_sim"), "+verilator+rand+reset+2",
                              f"+verilator+seed+{args.seed}", f"+seed={args.seed}"],
                             cwd=work, capture_output=True, text=True, timeout=3600)
    with open(log, "w") as stream:
        stream.write(process.stdout + process.stderr)
    lines = (process.stdout + process.stderr).splitlines()
    for line in lines:
        if line.startswith(("scan shift:", "pass ", "mismatch:", "checked ", "error:")):
            say(TAG, line)
    verdict = [line for line in lines if line.startswith("SCAN ")]
    if process.returncode != 0 or verdict != ["SCAN PASS"]:
        fail(f"simulation ended with {verdict or 'no verdict'} (exit {process.returncode})")

    lengths = [len(traced[chain][0]) for chain in range(chain_count)]
    say(TAG, f"chain lengths {min(lengths)} to {max(lengths)}, "
             f"{sum(traced[chain][2] for chain in range(chain_count))} chains invert")
    print(f"SCAN PASS: {chain_count} chains, {flop_count} flops, longest {max_length}, "
          f"every scan_out delayed by exactly its chain length", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(gatelevel.main_wrapper(TAG, main))
