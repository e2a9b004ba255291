#!/usr/bin/env python3
# Targets of the statement of work that sign-off does not judge

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatelevel  # noqa: E402
from gatelevel import CheckError, fail, say  # noqa: E402
from spare_census import is_spare, record_excluded  # noqa: E402

TAG = "targets"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
BUFFER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")

# limits of the statement of work
SLVT_MAX_PCT = 25.0
GATED_MIN_PCT = 90.0
IDLE_MAX_PCT = 15.0
LOAD40_MAX_PCT = 55.0
LOOP_MAX_CYCLES = 12
UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
ANNOTATED_MIN_PCT = 95.0
PARASITIC_NETS_MIN_PCT = 95.0
SRAM_MACROS = 11


class Results:
    def __init__(self):
        self.rows = []

    def add(self, name, figure, limit, passed, note=""):
        verdict = "PASS" if passed else "FAIL"
        self.rows.append((name, figure, limit, verdict, note))
        say(TAG, f"{name}: {figure} (limit {limit}) {verdict}{' - ' + note if note else ''}")

    def error(self, name, limit, message):
        self.rows.append((name, "none", limit, "FAIL", message))
        say(TAG, f"{name}: FAIL - {message}")


def vt_share(module, results):
    counts = {"L": 0, "R": 0, "SL": 0}
    spares = 0
    for master, name, _ in module.instances:
        match = VT.search(master)
        if not match or PHYSICAL.match(master):
            continue
        if is_spare(name):
            spares += 1
        else:
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        fail("the netlist holds no standard cell")
    share = 100.0 * counts["SL"] / total
    results.add("slvt_share_pct", f"{share:.1f}", f"<= {SLVT_MAX_PCT:.0f}", share <= SLVT_MAX_PCT,
                f"{counts['SL']} SLVT, {counts['L']} LVT, {counts['R']} RVT of {total} cells, "
                f"{spares} spare cells left out")


def gated_share(module, connectivity, directions, results):
    flops = [(master, name) for master, name, _ in module.instances
             if "CLK" in directions.get(master, {}) and not CLOCK_GATE.match(master)
             and directions[master].get("CLK") == "input"]
    spares = sum(1 for _, name in flops if is_spare(name))
    flops = [(master, name) for master, name in flops if not is_spare(name)]
    if not flops:
        fail("the netlist holds no flop")
    gated = 0
    for master, name in flops:
        bit = connectivity.pin_bit(name, "CLK")
        for _ in range(256):
            driver = connectivity.driver_of(bit) if bit else None
            if driver is None or driver[0] == "const":
                fail(f"clock pin of {name} is not driven")
            if driver[0] == "port":
                break
            driver_master, _ = connectivity.instance[driver[1]]
            if CLOCK_GATE.match(driver_master):
                gated += 1
                break
            if not BUFFER.match(driver_master):
                fail(f"clock pin of {name} is driven through {driver_master} {driver[1]}")
            bit = connectivity.pin_bit(driver[1], "A")
        else:
            fail(f"clock path of {name} does not end")
    share = 100.0 * gated / len(flops)
    results.add("gated_flops_pct", f"{share:.1f}", f">= {GATED_MIN_PCT:.0f}", share >= GATED_MIN_PCT,
                f"{gated} of {len(flops)} flops behind a clock gate, {spares} spare flops left out")


def read_power(path, netlist_digest, spef):
    gatelevel.need_file(path, "power report")
    with open(path) as stream:
        text = stream.read()
    header = dict(re.findall(r"^(\w+): (.*)$", text, flags=re.MULTILINE))
    for key in ("run", "netlist_sha256", "parasitics", "corner"):
        if key not in header:
            fail(f"{path}: the header has no {key}")
    if header["netlist_sha256"] != netlist_digest:
        fail(f"{path}: the report is of another netlist than the one checked")
    if header["corner"] != "SS":
        fail(f"{path}: corner {header['corner']}, not SS")
    parasitic_pct = None
    if header["parasitics"].startswith("extracted"):
        if header["parasitics"] != f"extracted {spef}":
            fail(f"{path}: parasitics {header['parasitics']}, not the SPEF checked ({spef})")
        nets = re.fullmatch(r"(\d+) of (\d+) nets", header.get("parasitic_nets", ""))
        if not nets or int(nets.group(2)) == 0:
            fail(f"{path}: the header gives no count of nets with parasitics")
        parasitic_pct = 100.0 * int(nets.group(1)) / int(nets.group(2))
    rows = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, flags=re.MULTILINE)
        if not match:
            fail(f"{path}: the power table has no {group} row")
        try:
            rows[group] = [float(value) for value in match.groups()]
        except ValueError:
            fail(f"{path}: cannot read the {group} row")
    annotated = re.search(r"^saif\s+(\d+)", text, flags=re.MULTILINE)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, flags=re.MULTILINE)
    if not annotated or not unannotated:
        fail(f"{path}: the activity annotation summary is missing")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    coverage = 100.0 * int(annotated.group(1)) / max(1, pins)
    cells = rows["Total"][3] - rows["Macro"][3] - rows["Pad"][3]
    return {"cells_w": cells, "macro_w": rows["Macro"][3], "total_w": rows["Total"][3], "coverage": coverage,
            "parasitics": header["parasitics"], "parasitic_pct": parasitic_pct}


def power_ratios(power_dir, netlist_digest, spef, results):
    if not spef:
        fail("no SPEF given, and power from estimated wires is not accepted")
    gatelevel.need_file(spef, "SPEF")
    runs = {}
    for run in ("idle", "load40", "workload"):
        runs[run] = read_power(os.path.join(power_dir, f"{run}.txt"), netlist_digest, spef)
        figures = runs[run]
        wires = "" if figures["parasitic_pct"] is None else f" on {figures['parasitic_pct']:.2f}% of the nets"
        say(TAG, f"power {run}: standard cells {1000 * figures['cells_w']:.3f} mW, macros {1000 * figures['macro_w']:.3f} mW, "
                 f"total {1000 * figures['total_w']:.3f} mW, activity on {figures['coverage']:.1f}% of the pins, "
                 f"parasitics {figures['parasitics']}{wires}")
    problems = []
    for run, figures in runs.items():
        if not figures["parasitics"].startswith("extracted"):
            problems.append(f"{run} uses parasitics {figures['parasitics']}")
        elif figures["parasitic_pct"] < PARASITIC_NETS_MIN_PCT:
            problems.append(f"{run} has parasitics on {figures['parasitic_pct']:.1f}% of the nets")
        if figures["coverage"] < ANNOTATED_MIN_PCT:
            problems.append(f"{run} annotates {figures['coverage']:.1f}% of the pins")
    full = runs["workload"]["cells_w"]
    if full <= 0:
        fail("full-load standard-cell power is not positive")
    note = "; ".join(problems)
    for run, limit in (("idle", IDLE_MAX_PCT), ("load40", LOAD40_MAX_PCT)):
        ratio = 100.0 * runs[run]["cells_w"] / full
        results.add(f"{run}_power_pct", f"{ratio:.1f}", f"<= {limit:.0f} of full load",
                    ratio <= limit and not problems, note)


def sram_idle(log, netlist_digest, macros, results):
    gatelevel.need_file(log, "idle activity log")
    with open(log) as stream:
        text = stream.read()
    digest = re.search(r"^netlist_sha256: (\S+)", text, flags=re.MULTILINE)
    if not digest or digest.group(1) != netlist_digest:
        fail(f"{log}: the idle run is of another netlist than the one checked")
    match = re.search(r"^SRAM macros (\d+), enabled on (\d+) of (\d+) checked macro cycles", text, flags=re.MULTILINE)
    if not match or "POWER RUN DONE" not in text:
        fail(f"{log}: no finished SRAM watch")
    watched, enabled, checked = (int(value) for value in match.groups())
    passed = watched == macros == SRAM_MACROS and enabled == 0 and checked > 0
    results.add("idle_sram_enables", str(enabled), "0", passed,
                f"{watched} of {macros} macros watched over {checked // max(1, watched)} idle cycles")


def loop_cycles(log, results):
    gatelevel.need_file(log, "chain4 bench log")
    with open(log) as stream:
        text = stream.read()
    figures = re.findall(r"^FIGURE loop_cycles (\d+)\s*$", text, flags=re.MULTILINE)
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    if not figures:
        fail(f"{log}: no FIGURE loop_cycles line")
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        fail(f"{log}: the chain4 run did not pass")
    cycles = max(int(value) for value in figures)
    results.add("loop_cycles", str(cycles), f"<= {LOOP_MAX_CYCLES}", cycles <= LOOP_MAX_CYCLES)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        gatelevel.need_file(path, "LEF")
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def floorplan(def_path, results):
    gatelevel.need_file(def_path, "floorplan DEF")
    lef_dir = os.path.join(gatelevel.platform_dir(), "lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += [os.path.join(lef_dir, "fakeram_256x128.lef"), os.path.join(lef_dir, "fakeram7_128x64.lef")]
    sizes = lef_sizes(lefs)
    site_height = 0.270
    with open(def_path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.MULTILINE)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, flags=re.MULTILINE)
    if not units or not die:
        fail(f"{def_path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, flags=re.MULTILINE)
    if not rows:
        fail(f"{def_path}: no ROW")
    x_low = min(int(row[0]) for row in rows) / scale
    y_low = min(int(row[1]) for row in rows) / scale
    x_high = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows) / scale
    y_high = max(int(row[1]) for row in rows) / scale + site_height
    core = (x_high - x_low) * (y_high - y_low)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, flags=re.MULTILINE | re.DOTALL)
    if not section:
        fail(f"{def_path}: no COMPONENTS section")
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), flags=re.MULTILINE)
    if len(entries) != int(section.group(1)):
        fail(f"{def_path}: COMPONENTS lists {section.group(1)} but holds {len(entries)}")
    cells = 0.0
    macros = 0.0
    for _, master in entries:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            fail(f"{def_path}: no LEF size for {master}")
        if master.startswith("fakeram"):
            macros += sizes[master]
        else:
            cells += sizes[master]
    utilization = 100.0 * (cells + macros) / core
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    results.add("floorplan_utilization_pct", f"{utilization:.1f}",
                f"{UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}",
                abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                f"cells {cells:.0f} um2 and macros {macros:.0f} um2 in a core of {core:.0f} um2")
    aspect = width / height
    results.add("die_aspect", f"{aspect:.3f}", f"{ASPECT} +- {ASPECT_TOLERANCE:.0%}",
                abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE, f"die {width:.2f} x {height:.2f} um")


def main():
    parser = argparse.ArgumentParser(
        description="Check the targets that sign-off does not judge.",
        epilog="The power ratios count only with extracted parasitics from the SPEF given. "
               "'make refusal-check' shows, after the power runs, that a missing SPEF and power "
               "reports from estimated wires are both refused.")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--spef", default="", help="SPEF that the power reports must have been computed with")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan after scan insertion")
    parser.add_argument("--power-dir", required=True, help="folder of idle.txt, load40.txt and workload.txt")
    parser.add_argument("--idle-log", required=True, help="log of the idle activity run")
    parser.add_argument("--loop-log", required=True, help="log of the bench's chain4 run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--summary", help="table of the results to write")
    parser.add_argument("--only", choices=["power"], help="check this group of targets alone")
    parser.add_argument("--excluded", help="file for the count of spare cells passed over "
                                           "(default WORK/spares_excluded/check_targets.txt)")
    args = parser.parse_args()

    results = Results()
    module = None
    digest = None
    try:
        say(TAG, f"reading {args.netlist}")
        module = gatelevel.read_netlist(args.netlist, "ipr")
        digest = gatelevel.file_digest(args.netlist)
    except CheckError as error:
        results.error("netlist", "readable", str(error))

    # spare cells, which the Vt share and the gated share leave out
    checks = []
    if module is not None:
        spares = sum(1 for _, name, _ in module.instances if is_spare(name))
        record_excluded("check_targets", spares,
                        args.excluded or os.path.join(args.work, "spares_excluded", "check_targets.txt"))
        directions = gatelevel.cell_directions(os.path.join(args.work, "cells"))
        connectivity = gatelevel.Connectivity(module, directions)
        macros = sum(1 for master, _, _ in module.instances if master.startswith("fakeram"))
        checks += [
            ("slvt_share_pct", f"<= {SLVT_MAX_PCT:.0f}", lambda: vt_share(module, results)),
            ("gated_flops_pct", f">= {GATED_MIN_PCT:.0f}",
             lambda: gated_share(module, connectivity, directions, results)),
            ("power_pct", "idle <= 15, load40 <= 55 of full load",
             lambda: power_ratios(args.power_dir, digest, args.spef, results)),
            ("idle_sram_enables", "0", lambda: sram_idle(args.idle_log, digest, macros, results)),
        ]
    checks += [
        ("loop_cycles", f"<= {LOOP_MAX_CYCLES}", lambda: loop_cycles(args.loop_log, results)),
        ("floorplan_utilization_pct", f"{UTILIZATION_PCT:.0f}", lambda: floorplan(args.floorplan_def, results)),
    ]
    if args.only == "power":
        checks = [check for check in checks if check[0] == "power_pct"]
    for name, limit, check in checks:
        try:
            check()
        except CheckError as error:
            results.error(name, limit, str(error))

    if args.summary:
        with open(args.summary, "w") as stream:
            stream.write("target\tfigure\tlimit\tverdict\tnote\n")
            for row in results.rows:
                stream.write("\t".join(row) + "\n")
    failed = [row[0] for row in results.rows if row[3] != "PASS"]
    if failed or not results.rows:
        print(f"TARGETS FAIL: {len(failed)} of {len(results.rows)} targets missed or unchecked: {', '.join(failed)}",
              flush=True)
        return 1
    print(f"TARGETS PASS: all {len(results.rows)} targets met", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(gatelevel.main_wrapper(TAG, main))
