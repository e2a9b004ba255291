#!/usr/bin/env python3
"""Floorplan and scan check of the placed design against the block's targets."""

import argparse
import collections
import glob
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_census import is_spare, record_excluded  # noqa: E402

# targets of the specification
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ORIENTATIONS = {"N", "FN"}
PIN_SIDES = [
    (r"prs_.*|clk_prs|rst_prs_n", "west"),
    (r"dbk_.*", "east"),
    (r"scan_.*|test_mode|clk_core|rst_core_n", "south"),
]
BAND_MACROS = ["al0", "al1", "al2", "he0", "he1", "vel", "ver"]
FACING_PAIRS = [("al0", "al1"), ("he0", "he1"), ("vel", "ver"), ("tp0", "tp1"), ("tp2", "tp3")]
TRANSPOSE_MACROS = ["tp0", "tp1", "tp2", "tp3"]
SCAN_CHAINS = 16
PRS_CHAINS = {0, 1}
TOP_SIGNAL_LAYER = 7
RESERVED_LAYER = "M7"
RESERVED_WIDTH = 4.096
RESERVED_PITCH = 12.288
POWER_ONLY_LAYERS = {"M8", "M9"}
ROW_HEIGHT = 0.27


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("  ok    " if condition else "  FAIL  ") + message)
        if not condition:
            self.failures += 1


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_die_area_limit(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2" and "max" in goal:
            return float(goal["max"])
    raise SystemExit(f"check_floorplan: FAIL, {path} sets no die_area_um2 goal")


def read_sizes(platform):
    sizes = {}
    files = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    files += [os.path.join(platform, "lef", name) for name in ("fakeram_256x128.lef", "fakeram7_128x64.lef")]
    for path in files:
        master = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    master = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and master:
                    sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def section(text, name):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    if not start:
        return ""
    return text[start.end():text.index("END %s" % name, start.end())]


class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [value / self.units for value in die]
        self.components = {}
        for entry in section(text, "COMPONENTS").split(";"):
            match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
            if not match:
                continue
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[unescape(match.group(1))] = (match.group(2), location)
        self.pins = {}
        for entry in section(text, "PINS").split(";"):
            match = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
            if not match:
                continue
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            self.pins[unescape(match.group(1))] = (
                unescape(match.group(2)), layer.group(1) if layer else None,
                (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None)
        self.layer_blockages = []
        self.soft_blockages = []
        for entry in section(text, "BLOCKAGES").split(";"):
            numbers = [int(value) / self.units for value in re.findall(r"-?\d+", entry.split("RECT")[-1])]
            match = re.search(r"- LAYER (\S+)", entry)
            if match and len(numbers) == 4:
                self.layer_blockages.append((match.group(1), numbers))
            elif "PLACEMENT" in entry and "SOFT" in entry and len(numbers) == 4:
                self.soft_blockages.append(numbers)
        self.rows = [(float(x) / self.units, float(y) / self.units) for x, y in
                     re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)]
        self.nets = {}
        for entry in section(text, "NETS").split(";"):
            match = re.match(r"\s*- (\S+)", entry)
            if not match:
                continue
            self.nets[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in
                                                   re.findall(r"\( (\S+) (\S+) \)", entry)]
        self.special_layers = collections.Counter(re.findall(r"(?:ROUTED|NEW) (M\d+) \d+ \+ SHAPE",
                                                             section(text, "SPECIALNETS")))
        self.special_m7 = [int(x) / self.units for x in
                           re.findall(r"(?:ROUTED|NEW) M7 \d+ \+ SHAPE STRIPE \( (-?\d+) -?\d+ \) \( (?:\*|\1) -?\d+ \)",
                                      section(text, "SPECIALNETS"))]
        self.core = None
        if self.rows:
            self.core = (min(x for x, y in self.rows), min(y for x, y in self.rows))

    def macro(self, short):
        for name, (master, location) in self.components.items():
            if name.endswith(".u_%s.u_mem" % short):
                return name, master, location
        return None


def macro_box(sizes, master, location):
    width, height = sizes[master]
    return (location[0], location[1], location[0] + width, location[1] + height)


def utilization(design, sizes, core_area):
    cells = 0.0
    for name, (master, location) in design.components.items():
        if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
            continue
        width, height = sizes[master]
        cells += width * height
    return cells / core_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--chains", required=True, help="scan chain description (TSV)")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--platform", required=True, help="platform folder with the LEF files")
    parser.add_argument("--limits", default="signoff/ipr.limits.toml", help="sign-off limits with the die-area goal")
    parser.add_argument("--excluded", help="file for the count of spare flops passed over "
                                           "(default spares_excluded/check_floorplan.txt beside the DEF)")
    args = parser.parse_args()

    check = Check()
    settings = read_settings(args.settings)
    die_area_limit = read_die_area_limit(args.limits)
    sizes = read_sizes(args.platform)
    design = Design(args.def_file)
    start = Design(args.floorplan_def)
    print(f"check_floorplan: {args.def_file}")

    # flow settings against the targets
    print("settings")
    outline = (float(settings["die_width"]), float(settings["die_height"]))
    check.expect(abs(outline[0] / outline[1] - ASPECT) < 1e-9 and outline[0] * outline[1] <= die_area_limit,
                 f"outline setting {outline[0]:g} x {outline[1]:g} um, aspect {outline[0] / outline[1]:.4f}, "
                 f"{outline[0] * outline[1]:.1f} um2 (at most {die_area_limit:g})")
    low, high = settings["signal_layers"].split("-")
    check.expect(int(high.lstrip("M")) <= TOP_SIGNAL_LAYER, f"signal layers {settings['signal_layers']}")
    check.expect(settings["reserved_layer"] == RESERVED_LAYER and
                 abs(float(settings["reserved_width"]) - RESERVED_WIDTH) < 1e-9 and
                 abs(float(settings["reserved_pitch"]) - RESERVED_PITCH) < 1e-9,
                 f"reservation {settings['reserved_layer']} {settings['reserved_width']} every "
                 f"{settings['reserved_pitch']}")
    check.expect(int(settings["scan_chains"]) == SCAN_CHAINS and
                 set(int(chain) for chain in settings["prs_chains"].split()) == PRS_CHAINS,
                 f"{settings['scan_chains']} chains, parser chains {settings['prs_chains']}")

    # outline and utilization
    print("outline")
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    check.expect(abs(width / height - ASPECT) < 0.002, f"die {width:.3f} x {height:.3f} um, aspect {width / height:.4f}")
    on_outline = (design.die[0] == 0 and design.die[1] == 0 and round(width * design.units) == round(outline[0] * design.units)
                  and round(height * design.units) == round(outline[1] * design.units))
    check.expect(on_outline and width * height <= die_area_limit,
                 f"die on the frozen outline, {width * height:.1f} um2 (at most {die_area_limit:g})")
    margin = float(settings["core_margin"])
    core_area = (width - 2 * margin) * (height - 2 * margin)
    planned = utilization(start, sizes, core_area)
    placed = utilization(design, sizes, core_area)
    check.expect(abs(planned - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization {100 * planned:.1f}% at the floorplan (cells after scan insertion and macros)")
    print(f"  info  utilization {100 * placed:.1f}% after placement and repair")

    # macros
    print("macros")
    halo = float(settings["macro_halo"])
    core_top = height - margin
    boxes = {}
    for short in BAND_MACROS + TRANSPOSE_MACROS:
        found = design.macro(short)
        if not found or not found[2]:
            check.expect(False, f"macro {short} is placed")
            continue
        name, master, location = found
        boxes[short] = macro_box(sizes, master, location)
        check.expect(location[2] in ORIENTATIONS, f"{name} orientation {location[2]}")
    band = [short for short in BAND_MACROS if short in boxes]
    check.expect(all(abs(boxes[short][3] - core_top) < ROW_HEIGHT for short in band),
                 "north band: every 256x128 macro along the north edge of the core")
    check.expect([boxes[short][0] for short in band] == sorted(boxes[short][0] for short in band),
                 "north band order AL0, AL1, AL2, HE0, HE1, VEL, VER from west to east")
    for west, east in FACING_PAIRS:
        if west not in boxes or east not in boxes:
            continue
        west_orient = design.macro(west)[2][2]
        east_orient = design.macro(east)[2][2]
        check.expect(west_orient == "FN" and east_orient == "N" and boxes[west][2] < boxes[east][0],
                     f"{west.upper()} and {east.upper()} face each other across "
                     f"{boxes[east][0] - boxes[west][2]:.2f} um")
    tp = [boxes[short] for short in TRANSPOSE_MACROS if short in boxes]
    check.expect(len(tp) == 4 and abs(min(box[1] for box in tp) - margin) < ROW_HEIGHT,
                 "transpose macros in a 2 x 2 block on the south edge")

    # keep-outs: halos free of cells, channels under soft blockages
    print("keep-outs")
    intruders = 0
    for name, (master, location) in design.components.items():
        if not location or master.startswith("fakeram") or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        for box in boxes.values():
            if (location[0] < box[2] + halo - 1e-6 and location[0] + cell_width > box[0] - halo + 1e-6 and
                    location[1] < box[3] + halo - 1e-6 and location[1] + cell_height > box[1] - halo + 1e-6):
                intruders += 1
    check.expect(intruders == 0, f"no cell within {halo:g} um of a macro ({intruders} found)")
    covered = 0
    for west, east in FACING_PAIRS + [("al1", "al2")]:
        if west not in boxes or east not in boxes:
            continue
        gap = (boxes[west][2], boxes[east][0])
        covered += any(soft[0] >= gap[0] - 1e-6 and soft[2] <= gap[1] + 1e-6 and soft[2] > soft[0]
                       for soft in design.soft_blockages)
    check.expect(covered == len(FACING_PAIRS) + 1, f"soft blockages in {covered} of {len(FACING_PAIRS) + 1} pin channels")

    # pins by side
    print("pins")
    misplaced = []
    for name, (net, layer, place) in design.pins.items():
        if name in ("VDD", "VSS"):
            continue
        side = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, name)), None)
        if place is None or side is None:
            misplaced.append(name)
            continue
        x, y = place
        actual = ("west" if abs(x - design.die[0]) < 1 else "east" if abs(x - design.die[2]) < 1 else
                  "south" if abs(y - design.die[1]) < 1 else "north" if abs(y - design.die[3]) < 1 else "inside")
        if actual != side or int(layer.lstrip("M")) > TOP_SIGNAL_LAYER:
            misplaced.append(f"{name} ({actual} on {layer})")
    check.expect(not misplaced, f"{len(design.pins)} pins on their sides" +
                 (": " + ", ".join(misplaced[:8]) if misplaced else ""))
    clock = design.pins.get("clk_core")
    check.expect(clock is not None and clock[2] is not None and abs(clock[2][0] - width / 2) < 1.0,
                 "clk_core at the centre of the south edge")

    # routing layers and the M7 reservation
    print("layers")
    channels = sorted(box for layer, box in design.layer_blockages if layer == RESERVED_LAYER)
    expected = int(-(-width // RESERVED_PITCH))
    regular = all(abs(box[0] - index * RESERVED_PITCH) < 0.002 and
                  abs(box[2] - min(box[0] + RESERVED_WIDTH, width)) < 0.002 and
                  box[1] <= design.die[1] + 1e-6 and box[3] >= design.die[3] - 1e-6
                  for index, box in enumerate(channels))
    check.expect(len(channels) == expected and regular,
                 f"{len(channels)} M7 channels {RESERVED_WIDTH} um wide every {RESERVED_PITCH} um over the whole block")
    in_channel = [x for x in design.special_m7 if (x % RESERVED_PITCH) < RESERVED_WIDTH]
    check.expect(design.special_m7 and not in_channel,
                 f"{len(design.special_m7)} M7 straps, none in a channel")
    check.expect(all(design.special_layers[layer] > 0 for layer in POWER_ONLY_LAYERS),
                 "M8 and M9 carry the supply mesh")
    check.expect(not any(layer in POWER_ONLY_LAYERS for net, layer, place in design.pins.values()),
                 "no signal pin on M8 or M9")

    # scan chains
    print("scan")
    chains = collections.defaultdict(list)
    clocks = {}
    lockups = {}
    with open(args.chains) as handle:
        header = next(handle).split()
        if header not in (["chain", "clock", "position", "instance"], ["chain", "clock", "position", "instance", "lockup"]):
            raise SystemExit(f"check_floorplan: FAIL, {args.chains} has the header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SystemExit(f"check_floorplan: FAIL, cannot read {args.chains}:{number}: {line.strip()!r}")
            chain, clock, position, instance = fields[:4]
            chains[int(chain)].append((int(position), unescape(instance)))
            clocks[int(chain)] = clock
            lockups[(int(chain), int(position))] = unescape(fields[4]) if len(fields) == 5 else "-"
    check.expect(sorted(chains) == list(range(SCAN_CHAINS)), f"{len(chains)} chains")
    check.expect(all((clocks[chain] == "clk_prs") == (chain in PRS_CHAINS) for chain in chains),
                 "chains 0 and 1 on clk_prs, the others on clk_core")
    for clock in ("clk_prs", "clk_core"):
        lengths = [len(members) for chain, members in chains.items() if clocks[chain] == clock]
        check.expect(lengths and max(lengths) - min(lengths) <= 1,
                     f"{clock} chains balanced, {min(lengths)} to {max(lengths)} flops")
    pin_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    # nets that a pin reaches through buffers and inverter pairs, in its own polarity
    # A lock-up latch is passed only where the description names it for that link.
    def reach(source):
        seen = set()
        pending = [(pin_net.get(source), 0)]
        while pending:
            net, inverted = pending.pop()
            if net is None or (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            for inst, pin in design.nets.get(net, []):
                master = design.components.get(inst, ("", None))[0]
                if pin == "A" and master.startswith(("BUF", "HB")):
                    pending.append((pin_net.get((inst, "Y")), inverted))
                elif pin == "A" and master.startswith("INV"):
                    pending.append((pin_net.get((inst, "Y")), 1 - inverted))
        return {net for net, inverted in seen if not inverted}
    broken = []
    for chain, members in sorted(chains.items()):
        order = [instance for position, instance in sorted(members)]
        links = [(("PIN", f"scan_in[{chain}]"), (order[0], "SI"), lockups[(chain, 0)])]
        links += [((order[index], "QN"), (order[index + 1], "SI"), lockups[(chain, index + 1)])
                  for index in range(len(order) - 1)]
        links += [((order[-1], "QN"), ("PIN", f"scan_out[{chain}]"), "-")]
        for source, sink, lockup in links:
            hops = [(source, sink)]
            if lockup != "-":
                hops = [(source, (lockup, "D")), ((lockup, "Q"), sink)]
                if not design.components.get(lockup, ("", None))[0].startswith("DLL"):
                    broken.append(f"chain {chain}: lock-up latch {lockup} is not a placed latch")
                if source[0] == "PIN":
                    broken.append(f"chain {chain}: lock-up latch {lockup} follows the scan input")
                elif re.search(r"\.stage1(\[|\$|$)", source[0]):
                    broken.append(f"chain {chain}: lock-up latch {lockup} follows the synchronizer stage {source[0]}")
            for start, end in hops:
                if start not in pin_net or pin_net.get(end) not in reach(start):
                    broken.append(f"chain {chain}: {start[0]}/{start[1]} to {end[0]}/{end[1]}")
        if re.search(r"\.stage1(\[|\$|$)", order[-1]):
            broken.append(f"chain {chain} ends on the synchronizer stage {order[-1]}")
        domains = {design.components.get(instance, ("", None))[0][:4] for instance in order}
        if domains != {"SDFH"}:
            broken.append(f"chain {chain} holds cells other than scan flops")
    check.expect(not broken, "every chain linked from scan_in to scan_out through its lock-up latches, never "
                 "ending on a first stage or a latch behind one" +
                 (": " + "; ".join(broken[:5]) if broken else ""))
    latches = {name for name, (master, location) in design.components.items() if master.startswith("DLL")}
    unnamed = sorted(latches - set(lockups.values()))
    check.expect(not unnamed, f"{len(latches)} latches placed, each named as the lock-up latch of a chain link" +
                 (": not " + ", ".join(unnamed[:3]) if unnamed else ""))
    # every scan flop on a chain, the spare flops passed over
    scanned = sum(1 for members in chains.values() for position, name in members if not is_spare(name))
    scan_flops = [name for name, (master, location) in design.components.items() if master.startswith("SDFH")]
    spares = sum(1 for name in scan_flops if is_spare(name))
    record_excluded("check_floorplan", spares, args.excluded or
                    os.path.join(os.path.dirname(os.path.abspath(args.def_file)), "spares_excluded", "check_floorplan.txt"))
    check.expect(scanned == len(scan_flops) - spares,
                 f"{scanned} of {len(scan_flops) - spares} scan flops on a chain, {spares} spare flops passed over")

    if check.failures:
        print(f"check_floorplan: FAIL, {check.failures} checks failed")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
