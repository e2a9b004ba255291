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
from spare_census import is_spare, record_excluded  # noqa: E402

TAG = "scan"
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^DLL\w*_ASAP7_75t_\w+$")
BRANCH_GATE = re.compile(r"^.*u_branch.*\.u_cg\.u_icg$")
FIRST_STAGE = re.compile(r"\.stage1(\[\d+\])?(\$|$)")
FIRST_STAGE_RESET = re.compile(r"^u_rst_\w+\.stage1(\$|$)")


def trace_chain(connectivity, chain, port_in, port_out):
    """Scan flops from scan input to scan output, with the inversions and the cells of every link.

    Lock-up latches pass their D input to Q without inversion, and count among the cells of their link.
    """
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
        elif LATCH.match(master):
            link_cells.append((master, name))
            bit = connectivity.pin_bit(name, "D")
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
                 f"which is neither a buffer, an inverter, a lock-up latch nor a scan flop")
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


def link_latches(links):
    """Lock-up latch names of each link, in order from scan_in."""
    return [[name for master, name in cells if LATCH.match(master)] for cells in links]


def clock_branch(connectivity, name, cache):
    """Nearest branch gate above a register's clock pin, or its clock port where no branch gate stands."""
    start = connectivity.pin_bit(name, "CLK")
    if start is None:
        return None
    start = connectivity.resolve(start)
    if start in cache:
        return cache[start]
    bit = start
    found = None
    for _ in range(256):
        driver = connectivity.driver_of(bit)
        if driver is None or driver[0] == "const":
            break
        kind, driver_name, pin = driver
        if kind == "port":
            found = re.sub(r"\[\d+\]$", "", driver_name)
            break
        master, _ = connectivity.instance[driver_name]
        if CLOCK_GATE.match(master):
            if BRANCH_GATE.match(driver_name):
                found = driver_name
                break
            bit = connectivity.pin_bit(driver_name, "CLK")
        elif BUFFER.match(master) or INVERTER.match(master):
            bit = connectivity.pin_bit(driver_name, "A")
        else:
            break
        if bit is None:
            break
    cache[start] = found
    return found


# refusals by kind, in the singular and the plural
LOCKUP_SUMMARY = {
    "crossing": ("{count} of {crossings} links between clock branches has no lock-up latch",
                 "{count} of {crossings} links between clock branches have no lock-up latch"),
    "first stage": ("{count} lock-up latch follows a synchronizer first stage",
                    "{count} lock-up latches follow a synchronizer first stage"),
    "chain end": ("{count} chain ends on a synchronizer first stage",
                  "{count} chains end on a synchronizer first stage"),
    "clock": ("{count} lock-up latch or flop has a wrong or unknown clock",
              "{count} lock-up latches or flops have a wrong or unknown clock"),
    "latches": ("{count} link has a lock-up latch out of place",
                "{count} links have a lock-up latch out of place"),
}


def lockup_summary(faults, crossings):
    counts = {}
    for kind, _ in faults:
        counts[kind] = counts.get(kind, 0) + 1
    return "; ".join(LOCKUP_SUMMARY[kind][count > 1].format(count=count, crossings=crossings)
                     for kind, count in counts.items())


def lockup_faults(connectivity, chain, flops, links, port_out, branches):
    """Faults of the lock-up latches of one chain, with its count of latches and of links between clock branches.

    A link between two clock branches must pass exactly one lock-up latch, clocked from the launching
    flop's clock net. No latch may follow a synchronizer's first stage, and no chain may end on one,
    because in the functional mode the latch's D pin or the scan output is a real load on that stage.
    """
    faults = []
    latches = link_latches(links)
    crossings = 0
    for position, names in enumerate(latches):
        place = f"chain {chain} link into {f'position {position}' if position < len(flops) else port_out}"
        if len(names) > 1:
            faults.append(("latches", f"{place}: {len(names)} lock-up latches in one link: {', '.join(names)}"))
        if position == 0 or position == len(flops):
            if names:
                faults.append(("latches", f"{place}: lock-up latch {names[0]} on a link to or from a port"))
            continue
        launch = flops[position - 1]
        capture = flops[position]
        launch_branch = clock_branch(connectivity, launch, branches)
        capture_branch = clock_branch(connectivity, capture, branches)
        if launch_branch is None or capture_branch is None:
            unknown = launch if launch_branch is None else capture
            faults.append(("clock", f"{place}: the clock of {unknown} reaches neither a branch gate nor a clock port"))
            continue
        if launch_branch != capture_branch:
            crossings += 1
            if not names:
                faults.append(("crossing", f"{place}: {launch} ({launch_branch}) to {capture} ({capture_branch}) "
                                           f"crosses clock branches without a lock-up latch"))
        for latch in names:
            latch_clock = connectivity.pin_bit(latch, "CLK")
            launch_clock = connectivity.pin_bit(launch, "CLK")
            if latch_clock is None or connectivity.resolve(latch_clock) != connectivity.resolve(launch_clock):
                faults.append(("clock", f"{place}: lock-up latch {latch} is clocked from net {latch_clock}, "
                                        f"its launching flop {launch} from net {launch_clock}"))
            if FIRST_STAGE.search(launch):
                faults.append(("first stage", f"{place}: lock-up latch {latch} follows the synchronizer first "
                                              f"stage {launch}, which it would load in the functional mode"))
    if flops and FIRST_STAGE.search(flops[-1]):
        faults.append(("chain end", f"chain {chain} ends on the synchronizer first stage {flops[-1]}, "
                                      f"which {port_out} would load in the functional mode"))
    latch_count = sum(len(names) for names in latches)
    return faults, latch_count, crossings


def read_description(path):
    """Chains, their clocks and the lock-up latch on the link into each flop ("-" for none).

    The description of the placement has no lockup column, and is read as one without latches.
    """
    gatelevel.need_file(path, "scan description")
    chains = {}
    clocks = {}
    lockups = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header not in (["chain", "clock", "position", "instance"], ["chain", "clock", "position", "instance", "lockup"]):
            fail(f"{path}: header is {header}, expected chain clock position instance [lockup]")
        columns = len(header)
        for number, line in enumerate(stream, start=2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns or not fields[0].isdigit() or not fields[2].isdigit() or not fields[-1]:
                fail(f"{path}:{number}: cannot read the line {line.strip()!r}")
            chain, clock, position, instance = int(fields[0]), fields[1], int(fields[2]), fields[3]
            lockup = fields[4] if columns == 5 else "-"
            # the layout database escapes brackets that are part of a name
            instance = re.sub(r"\\(.)", r"\1", instance)
            lockup = re.sub(r"\\(.)", r"\1", lockup)
            members = chains.setdefault(chain, [])
            if position != len(members):
                fail(f"{path}:{number}: chain {chain} position {position} follows position {len(members) - 1}")
            members.append(instance)
            lockups.setdefault(chain, []).append(lockup)
            if clocks.setdefault(chain, clock) != clock:
                fail(f"{path}:{number}: chain {chain} changes clock from {clocks[chain]} to {clock}")
    if not chains:
        fail(f"{path}: no chain")
    return chains, clocks, lockups


def compare_lockups(chain, latches, listed, source="description"):
    """Fail where the description's lockup column differs from the latches found on the links."""
    for position, wanted in enumerate(listed):
        found = latches[position]
        if [wanted] != found and not (wanted == "-" and not found):
            named = f"lock-up latch {wanted}" if wanted != "-" else "no lock-up latch"
            fail(f"chain {chain} position {position}: {source} names {named}, "
                 f"the netlist has {', '.join(found) if found else 'none'} on the link into that flop")


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan description (chain, clock, position, instance, lockup)")
    parser.add_argument("--top", default="ipr")
    parser.add_argument("--tb", default="tb/scan_tb.sv")
    parser.add_argument("--models", nargs="*", default=["models/fakeram_256x128.v", "models/fakeram7_128x64.v"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--excluded", help="file for the count of spare flops passed over "
                                           "(default WORK/spares_excluded/scan_shift.txt)")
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
    traced_links = {}
    link_faults = []
    link_count = 0
    for port_out in sorted(outputs, key=lambda bit: int(re.sub(r"\D", "", bit) or 0)):
        chain = int(re.search(r"\[(\d+)\]$", port_out).group(1)) if "[" in port_out else 0
        port_in = f"scan_in[{chain}]" if "[" in port_out else "scan_in"
        flops, parity, total, links = trace_chain(connectivity, chain, port_in, port_out)
        if not flops:
            fail(f"chain {chain}: no scan flop between {port_in} and {port_out}")
        traced[chain] = (flops, parity, total)
        traced_links[chain] = (links, port_out)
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
    described, clocks, lockups = read_description(args.chains)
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

    # lock-up latches against the description, the clock branches and the synchronizers
    branches = {}
    lockup_problems = []
    latch_count = 0
    crossing_count = 0
    for chain in sorted(traced):
        links, port_out = traced_links[chain]
        compare_lockups(chain, link_latches(links), lockups[chain])
        faults, latches, crossings = lockup_faults(connectivity, chain, traced[chain][0], links, port_out, branches)
        lockup_problems += faults
        latch_count += latches
        crossing_count += crossings
    say(TAG, "description names the lock-up latch of every link")
    for _, line in lockup_problems[:20]:
        say(TAG, f"refused: {line}")
    if lockup_problems:
        fail(lockup_summary(lockup_problems, crossing_count))
    say(TAG, f"{link_count} scan links, {latch_count} lock-up latches, {crossing_count} links between clock "
             f"branches, each through a latch on its launching clock")

    # every flop but the spare flops and the reset synchronizers' first stages is scanned, and every
    # scan enable comes from scan_en
    # A first stage has an asynchronous clear, and no scan flop has one.
    # The spare flops have every input tied low until an ECO uses them, and stay out of the chains.
    in_chains = {name for flops, _, _ in traced.values() for name in flops}
    on_links = {name for links, _ in traced_links.values() for names in link_latches(links) for name in names}
    unscanned = []
    wrong_enable = []
    spares = 0
    first_stages = 0
    for master, name, pins in module.instances:
        cell = directions.get(master, {})
        if "CLK" not in cell or CLOCK_GATE.match(master):
            continue
        if is_spare(name):
            spares += 1
            continue
        if FIRST_STAGE_RESET.match(name):
            first_stages += 1
            continue
        if name not in in_chains and name not in on_links:
            unscanned.append(f"{name} ({master})")
        if SCAN_FLOP.match(master) and enable_root(connectivity, name) != "scan_en":
            wrong_enable.append(name)
    record_excluded("scan_shift", spares, args.excluded or os.path.join(work, "spares_excluded", "scan_shift.txt"))
    if unscanned:
        count = "1 flop is" if len(unscanned) == 1 else f"{len(unscanned)} flops are"
        fail(f"{count} in no chain, for example {', '.join(unscanned[:5])}")
    if wrong_enable:
        fail(f"{len(wrong_enable)} scan flops take SE from elsewhere than scan_en, for example {wrong_enable[:5]}")
    say(TAG, f"{len(in_chains)} flops in chains and {len(on_links)} lock-up latches on their links, "
             f"{spares} spare flops and {first_stages} reset synchronizer first stages passed over")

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
    print(f"SCAN PASS: {chain_count} chains, {flop_count} flops, longest {max_length}, {latch_count} lock-up latches, "
          f"{spares} spare flops passed over, every scan_out delayed by exactly its chain length", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(gatelevel.main_wrapper(TAG, main))
