#!/usr/bin/env python3
# Test case generator

import argparse
import os
import random
import sys

import ipr_model as model
from ipr_model import Unit

CASES_DIR = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                          "..", "tests", "cases"))
GENERATOR = "model/gen_cases.py"

LANES = 2
CORE_PER_PRS = 1.876 / 1.250
RESET_CYCLES = 16

# Coefficient amplitude per size, so that a dense block gives residuals of a few tens
DENSE_AMPLITUDE = {4: 512, 8: 256, 16: 128, 32: 64}

# Sub-block orders of a quad split, as (dx, dy)
ORDER_Z = ((0, 0), (1, 0), (0, 1), (1, 1))
ORDER_VERTICAL = ((0, 0), (0, 1), (1, 0), (1, 1))
ORDER_RIGHT_Z = ((1, 0), (0, 0), (1, 1), (0, 1))
ORDER_RIGHT_VERTICAL = ((1, 0), (1, 1), (0, 0), (0, 1))
LEFT_FIRST_ORDERS = (ORDER_Z, ORDER_VERTICAL)
ALL_ORDERS = (ORDER_Z, ORDER_VERTICAL, ORDER_RIGHT_Z, ORDER_RIGHT_VERTICAL)


def log2(value):
    return value.bit_length() - 1


class CycleEstimate:
    """Rough core-cycle count of a case at two lanes."""

    def __init__(self):
        self.sender = 0.0
        self.core = 0.0
        self.beat_times = []
        self.slowdown = 1.0

    def beats_sent(self, count):
        self.sender += count * CORE_PER_PRS

    def unit(self, size, coded, beats):
        ready = self.sender + (size * size / LANES if coded else 0)
        start = max(self.core, ready)
        self.core = start + (size * size / LANES) * self.slowdown + 11
        self.beat_times.extend([self.core] * beats)

    def wait_beats(self, count):
        if count > 0:
            self.sender = max(self.sender, self.beat_times[count - 1])

    def idle(self, prs_cycles):
        self.sender += prs_cycles * CORE_PER_PRS

    def stall(self, cycles):
        self.core = max(self.core, self.sender) + cycles

    def quiet(self, cycles):
        self.sender = max(self.sender, self.core) + cycles
        self.core = self.sender

    def total(self):
        return int(max(self.sender, self.core))


class Case:
    """A stimulus under construction, run through the model as it is built."""

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.lines = []
        self.model = model.Model()
        self.sections = 0
        self.section_line = None
        self.estimate = CycleEstimate()
        self.beats_sent = 0

    def comment(self, text):
        self.lines.append("// " + text)

    def op(self, code, argument=0):
        self.lines.append([code, argument])
        self.model.feed(code, argument)

    def send(self, word):
        self.op(model.OP_SEND, word)
        self.beats_sent += 1
        self.estimate.beats_sent(1)

    def config(self, width, order):
        self.send(model.config_beat(width, order))

    def unit(self, unit):
        records_before = len(self.model.records)
        self.send(model.unit_beat(unit))
        if unit.coded:
            for word in model.coef_beats(unit.coefs):
                self.send(word)
        if len(self.model.records) > records_before:
            self.estimate.unit(unit.size, unit.coded, self.model.records[-1].beat_count)

    def units(self, units):
        for unit in units:
            self.unit(unit)

    def idle(self, prs_cycles):
        self.op(model.OP_IDLE, prs_cycles)
        self.estimate.idle(prs_cycles)

    def wait_beats(self, count):
        if self.sections:
            raise ValueError("op 2 after a prefix section has no fixed beat count")
        self.op(model.OP_WAIT, count)
        self.estimate.wait_beats(count)

    def wait_all(self):
        self.wait_beats(self.model.beat_count)

    def drain(self, margin):
        """Leave the port idle until the core is estimated to be quiet, for use where op 2 cannot be."""
        cycles = max(0.0, self.estimate.core - self.estimate.sender) + margin
        self.idle(int(cycles / CORE_PER_PRS) + 1)

    def reset(self, code, length=RESET_CYCLES, delay=0):
        self.op(code, length | (delay << 32))
        self.estimate.idle(length + delay)

    def ready(self, mode, percent=0, stall=0):
        self.op(model.OP_READY, mode | (percent << 8) | (stall << 32))
        if mode == 3:
            self.estimate.stall(stall)
        elif mode == 1:
            self.estimate.slowdown = 1.0 + percent / 200.0
        elif mode == 2:
            self.estimate.slowdown = 1.1
        else:
            self.estimate.slowdown = 1.0

    def section_start(self):
        self.section_line = len(self.lines)
        self.op(model.OP_SECTION, 0)

    def section_end(self, quiet):
        start = self.model.sections[-1][0]
        self.op(model.OP_SECTION_END, quiet)
        end = self.model.beat_count
        self.lines[self.section_line][1] = (end - start) | (start << 32)
        self.lines[-1][1] = quiet | (end << 32)
        self.section_line = None
        self.sections += 1
        self.estimate.quiet(quiet)

    def end(self):
        self.op(model.OP_END, 0)

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        title = "generated by %s, case %s, seed %d" % (GENERATOR, self.name, self.seed)
        path_in = os.path.join(directory, self.name + ".in.hex")
        with open(path_in, "w") as handle:
            handle.write("// " + title + "\n")
            for line in self.lines:
                if isinstance(line, str):
                    handle.write(line + "\n")
                else:
                    handle.write("%04x%032x\n" % (line[0], line[1]))
        path_out = os.path.join(directory, self.name + ".out.hex")
        with open(path_out, "w") as handle:
            handle.write(model.format_out(self.model, title))


class UnitMaker:
    """Draws the fields of each unit."""

    def __init__(self, rng, coded=0.6, flags="random", profile="mixed", coded_sizes=(4, 8, 16, 32)):
        self.rng = rng
        self.coded = coded
        self.coded_sizes = coded_sizes
        self.flags = flags
        self.profile = profile
        self.decks = {}

    def next_mode(self, comp, log2n):
        key = (comp > 0, log2n)
        deck = self.decks.get(key)
        if not deck:
            deck = list(range(33))
            self.rng.shuffle(deck)
            self.decks[key] = deck
        return deck.pop()

    def coefficients(self, n):
        rng = self.rng
        amplitude = DENSE_AMPLITUDE[n]
        profile = self.profile
        if profile == "mixed":
            profile = rng.choices(("dense", "sparse", "dc", "extreme"), (12, 6, 2, 1))[0]
        if profile == "dense":
            return [rng.choice((-1, 1)) * rng.randint(1, amplitude) for _ in range(n * n)]
        coefs = [0] * (n * n)
        if profile == "dc":
            # a DCT-II DC coefficient c gives a flat residual of c / 32
            coefs[0] = rng.randint(-2560, 2560)
            return coefs
        if profile == "extreme":
            for i in range(n * n):
                if rng.random() < 0.3:
                    coefs[i] = rng.choice((-32768, 32767, -20000, 20000))
            return coefs
        for _ in range(rng.randint(1, 6)):
            u = min(int(rng.expovariate(0.5)), n - 1)
            v = min(int(rng.expovariate(0.5)), n - 1)
            coefs[u * n + v] = rng.randint(-6 * amplitude, 6 * amplitude)
        return coefs

    def make(self, comp, x0, y0, log2n, **fixed):
        rng = self.rng
        n = 1 << log2n
        if self.flags == "both":
            left, right = 1, 1
        elif self.flags == "left":
            left, right = 1, 0
        else:
            left, right = rng.randint(0, 1), rng.randint(0, 1)
        coded = 1 if rng.random() < self.coded and n in self.coded_sizes else 0
        unit = Unit(comp, x0, y0, log2n,
                    mode=self.next_mode(comp, log2n),
                    left=left, right=right,
                    htype=rng.randint(0, 2), vtype=rng.randint(0, 2),
                    coded=coded)
        for key, value in fixed.items():
            setattr(unit, key, value)
        if unit.coded and unit.coefs is None:
            unit.coefs = self.coefficients(n)
        return unit

    def coding_unit(self, x, y, size, chroma=True, **fixed):
        units = [self.make(0, x, y, log2(size), **fixed)]
        if chroma:
            units.append(self.make(1, x // 2, y // 2, log2(size) - 1, **fixed))
            units.append(self.make(2, x // 2, y // 2, log2(size) - 1, **fixed))
        return units


class Splitter:
    """Random quadtree of a CTU, clipped to the picture width."""

    def __init__(self, rng, maker, orders=ALL_ORDERS, split=None, chroma=True):
        self.rng = rng
        self.maker = maker
        self.orders = orders
        self.split = split if split is not None else {32: 0.55, 16: 0.5, 8: 0.4}
        self.chroma = chroma

    def order(self):
        return self.rng.choice(self.orders)

    def node(self, x, y, size, width, out):
        if x >= width:
            return
        fits = x + size <= width
        if size == 64 or not fits or self.rng.random() < self.split.get(size, 0.0):
            if size == 8:
                for dx, dy in self.order():
                    out.append(self.maker.make(0, x + 4 * dx, y + 4 * dy, 2))
                if self.chroma:
                    out.append(self.maker.make(1, x // 2, y // 2, 2))
                    out.append(self.maker.make(2, x // 2, y // 2, 2))
                return
            half = size // 2
            for dx, dy in self.order():
                self.node(x + dx * half, y + dy * half, half, width, out)
            return
        out.extend(self.maker.coding_unit(x, y, size, chroma=self.chroma))

    def ctu(self, cx, cy, width):
        out = []
        self.node(cx * 64, cy * 64, 64, width, out)
        return out


# Checks on the units that reach the core

def legality_errors(records):
    """Return a list of rule violations among committed units."""
    errors = []
    ctu_seen = {}
    last_ctu = {}
    covered = {}
    for record in records:
        unit = record.unit
        picture = record.picture
        n = unit.size
        comp = unit.comp
        width = record.width if comp == 0 else record.width // 2
        ctu_size = 64 if comp == 0 else 32
        name = "unit %d (%s)" % (record.index, unit.describe())
        if unit.x0 % n or unit.y0 % n:
            errors.append(name + " is not aligned to its size")
        if unit.x0 + n > width:
            errors.append(name + " lies outside the picture width %d" % width)
        ctu = (unit.y0 // ctu_size, unit.x0 // ctu_size)
        previous = last_ctu.get(picture)
        if previous != ctu:
            if previous is not None and ctu <= previous:
                errors.append(name + " breaks raster CTU order")
            if (picture, ctu) in ctu_seen:
                errors.append(name + " returns to a CTU already left")
            ctu_seen[(picture, ctu)] = True
            last_ctu[picture] = ctu
        blocks = covered.setdefault((picture, comp), set())
        own = blocks_of(unit.x0, unit.y0, n)
        if own & blocks:
            errors.append(name + " overlaps an earlier unit")
        blocks |= own
        if comp != 0:
            # luma blocks of the same area, in luma 4x4 block units
            luma = covered.get((picture, 0), set())
            if not blocks_of(unit.x0 * 2, unit.y0 * 2, 2 * n) <= luma:
                errors.append(name + " comes before its luma unit")
        if comp == 2:
            if not own <= covered.get((picture, 1), set()):
                errors.append(name + " comes before its Cb unit")
    return errors


def blocks_of(x0, y0, n):
    return {(bx, by) for by in range(y0 >> 2, (y0 + n) >> 2) for bx in range(x0 >> 2, (x0 + n) >> 2)}


# Cases

def far_reference_ctus(maker, cy):
    """Three luma CTUs whose 32x32 units read the far groups of their reference lines."""
    y = cy * 64
    units = []

    # Right-first columns: the top-left unit predicts from R[32..63], which the unit
    # below-right has just reconstructed.
    units.append(maker.make(0, 32, y, 5, coded=1))
    units.append(maker.make(0, 32, y + 32, 5, coded=1))
    units.append(maker.make(0, 0, y, 5, mode=3, left=0, right=1, coded=0))
    units.append(maker.make(0, 0, y + 32, 5))

    # Column by column: each lower unit is uncoded, so that its command is taken while
    # the coded unit above still waits for its residuals, and the top-row bypass
    # supplies T[0..31]. Mode 13 reads T[-17] and the samples beside it.
    for x in (64, 96):
        units.append(maker.make(0, x, y, 5, coded=1))
        units.append(maker.make(0, x, y + 32, 5, mode=13, left=1, right=0, coded=0))

    # The 4x4 unit at (28, 60) of the CTU comes before the 32x32 unit to its upper
    # right, so that L[60..63] of that unit are available and L[32..59] are
    # substituted from L[60].
    units.append(maker.make(0, 128, y, 5, coded=1))
    units.append(maker.make(0, 156, y + 60, 2, coded=1))
    units.append(maker.make(0, 160, y, 5, mode=3, left=1, right=0))
    for x, dy, log2n in ((128, 32, 4), (144, 32, 4), (128, 48, 4), (144, 48, 3), (152, 48, 3),
                         (144, 56, 3), (152, 56, 2), (156, 56, 2), (152, 60, 2), (160, 32, 5)):
        units.append(maker.make(0, x, y + dy, log2n))
    return units


def case_mixed4096():
    case = Case("mixed4096", 4096)
    maker = UnitMaker(case.rng)
    # Vary the split policy by CTU so that every size gets 33 units or more, and so every mode.
    policies = {
        "large": {32: 0.0},
        "medium": {32: 1.0, 16: 0.0},
        "small": {32: 1.0, 16: 1.0, 8: 0.5},
        "random": {32: 0.5, 16: 0.5, 8: 0.4},
    }
    plan = ("large", "random", "large", "medium", "large", "small", "large", "random",
            "large", "medium", "large", "random", "large", "small", "large", "random")
    ctus = [(cx, 0) for cx in (0, 1, 2, 3, 4, 5, 6, 7, 62, 63)] + [(cx, 1) for cx in (0, 1, 2, 3, 4, 63)]
    case.comment("picture 4096 wide, coding order on, two CTU rows")
    case.config(4096, 1)
    for (cx, cy), policy in zip(ctus, plan):
        splitter = Splitter(case.rng, maker, split=policies[policy])
        case.units(splitter.ctu(cx, cy, 4096))

    case.comment("far reference groups of 32x32 units, third CTU row")
    case.units(far_reference_ctus(UnitMaker(random.Random(4097)), 2))
    case.end()
    return case


def case_chain4():
    case = Case("chain4", 4)
    case.comment("picture 4096 wide, coding order on, loop measured")
    case.config(4096, 1)
    case.op(model.OP_LOOP, 1)

    # Only 4x4 units are coded here, because a larger coded unit right after a small
    # one would wait for its transform, which is not part of the loop.
    case.comment("4x4 luma units in Z order")
    maker = UnitMaker(case.rng, coded=0.5, flags="left")
    splitter = Splitter(case.rng, maker, orders=(ORDER_Z,),
                        split={32: 1.0, 16: 1.0, 8: 1.0}, chroma=False)
    case.units(splitter.ctu(0, 0, 4096))

    case.comment("4x4 units in right-first order, two-sided, with chroma")
    maker = UnitMaker(case.rng, coded=0.5, flags="both")
    splitter = Splitter(case.rng, maker, orders=(ORDER_RIGHT_Z,),
                        split={32: 1.0, 16: 1.0, 8: 1.0}, chroma=True)
    case.units(splitter.ctu(1, 0, 4096))

    case.comment("two-sided units right after their right neighbor, every size")
    maker = UnitMaker(case.rng, coded=0.5, flags="both", coded_sizes=(4,))
    for cx in (2, 3):
        splitter = Splitter(case.rng, maker, orders=(ORDER_RIGHT_Z, ORDER_RIGHT_VERTICAL),
                            split={32: 0.6, 16: 0.5, 8: 0.5}, chroma=False)
        case.units(splitter.ctu(cx, 0, 4096))
    case.end()
    return case


def full_load_units(case, count):
    """Coding units of 32x32 luma and two 16x16 chroma units, both sides, dense residuals."""
    maker = UnitMaker(case.rng, coded=1.0, flags="both", profile="dense")
    cus = []
    ctu = 0
    while len(cus) < count:
        order = case.rng.choice(ALL_ORDERS)
        for dx, dy in order:
            cus.append(maker.coding_unit(ctu * 64 + 32 * dx, 32 * dy, 32))
        ctu += 1
    return cus[:count]


def case_workload():
    case = Case("workload", 7)
    case.comment("full load: 32x32 two-sided coded units with chroma")
    case.config(4096, 1)
    case.ready(0)
    cus = full_load_units(case, 16)
    for index, cu in enumerate(cus):
        case.units(cu)
        if index == 3:
            case.op(model.OP_WINDOW_START, 0)
        if index == 13:
            case.op(model.OP_WINDOW_END, 0)
    case.end()
    return case


def case_stream16():
    case = Case("stream16", 16)
    case.comment("sustained 16x16 coding units with 8x8 chroma, throughput floor")
    case.config(4096, 1)
    case.ready(0)
    maker = UnitMaker(case.rng, coded=1.0, flags="both", profile="dense")
    cus = []
    for ctu in range(3):
        for dx32, dy32 in ORDER_Z:
            for dx, dy in case.rng.choice(ALL_ORDERS):
                cus.append(maker.coding_unit(ctu * 64 + 32 * dx32 + 16 * dx, 32 * dy32 + 16 * dy, 16))
    # A coding unit takes 128 + 10 + 2 x (32 + 10) = 222 cycles for 384 samples. The floor
    # keeps the workload goal's share of its model figure, 1,800 of 1,925.
    floor = 384 * 1000 * 1800 // (222 * 1925)
    for index, cu in enumerate(cus):
        case.units(cu)
        if index == 7:
            case.op(model.OP_WINDOW_START, 0)
        if index == 43:
            case.op(model.OP_WINDOW_END, floor)
    case.end()
    return case


def case_idle():
    case = Case("idle", 0)
    case.comment("configuration, then an empty stream")
    case.config(4096, 1)
    case.ready(0)
    case.idle(2000)
    case.end()
    return case


def packet_beats(units):
    return sum(1 + (len(unit.coefs) // 8 + 1 if unit.coded else 0) for unit in units)


def case_load40():
    case = Case("load40", 40)
    case.comment("full-load units at about 40 percent of the full sample rate")
    case.config(4096, 1)
    case.ready(0)
    cus = full_load_units(case, 10)
    # start a coding unit every 1,920 core cycles (1,279 parser cycles), 768 at full load
    period = 1279
    for index, cu in enumerate(cus):
        case.units(cu)
        if index == 2:
            case.op(model.OP_WINDOW_START, 0)
        if index == 8:
            case.op(model.OP_WINDOW_END, 0)
        case.idle(period - packet_beats(cu))
    case.end()
    return case


def dropped_packets(case, maker, rng):
    """Packets that the decoder drops, placed between units."""
    # reserved packet with a payload
    case.send(model.header(model.PKT_RESERVED, 2))
    case.send(rng.getrandbits(128))
    case.send(rng.getrandbits(128))

    # coefficients without a coded command
    stray = [rng.randint(-100, 100) for _ in range(16)]
    for word in model.coef_beats(stray):
        case.send(word)

    # invalid commands
    for field, value in (("comp", 3), ("mode", 40), ("htype", 3), ("vtype", 3), ("log2n", 6)):
        unit = maker.make(0, 0, 0, 3, coded=0)
        setattr(unit, field, value)
        case.send(model.unit_beat(unit))
    chroma = maker.make(1, 0, 0, 4, coded=0)
    chroma.log2n = 5
    case.send(model.unit_beat(chroma))

    # coded command with a coefficient packet of the wrong count
    unit = maker.make(0, 0, 0, 3, coded=1)
    case.send(model.unit_beat(unit))
    for word in model.coef_beats(maker.coefficients(4)):
        case.send(word)

    # coded command followed by another command
    unit = maker.make(0, 0, 0, 2, coded=1)
    case.send(model.unit_beat(unit))


def case_mixed1000():
    case = Case("mixed1000", 1000)
    rng = case.rng
    maker = UnitMaker(rng)

    case.comment("a unit before any configuration")
    case.unit(maker.make(0, 0, 0, 3, coded=1))

    case.comment("picture 1000 wide, coding order off")
    case.config(1000, 0)
    splitter = Splitter(rng, maker, orders=LEFT_FIRST_ORDERS)
    for index, (cx, cy) in enumerate(((13, 0), (14, 0), (15, 0), (14, 1), (15, 1))):
        units = splitter.ctu(cx, cy, 1000)
        if index in (1, 3):
            case.units(units[:5])
            case.comment("dropped packets")
            dropped_packets(case, maker, rng)
            case.units(units[5:])
        else:
            case.units(units)

    case.comment("coded command followed by a configuration")
    case.send(model.unit_beat(maker.make(0, 0, 0, 4, coded=1)))

    case.comment("picture 1000 wide, coding order on")
    case.config(1000, 1)
    splitter = Splitter(rng, maker, orders=ALL_ORDERS)
    for cx, cy in ((0, 0), (1, 0), (14, 0), (15, 0), (0, 1), (15, 1)):
        case.units(splitter.ctu(cx, cy, 1000))
    case.end()
    return case


def case_stalls():
    case = Case("stalls", 8)
    rng = case.rng
    maker = UnitMaker(rng)
    splitter = Splitter(rng, maker)
    case.config(4096, 1)

    case.comment("random ready, 30 percent low")
    case.ready(1, 30)
    for cx in (0, 1):
        case.units(splitter.ctu(cx, 0, 4096))

    case.comment("worst-case ready, low every other cycle")
    case.ready(2)
    for cx in (2, 3):
        case.units(splitter.ctu(cx, 0, 4096))

    case.comment("long stall as a new CTU starts and its neighbors are read")
    units = splitter.ctu(4, 0, 4096)
    case.units(units[:4])
    first = len(case.model.records) - 4
    case.wait_beats(case.model.records[first].first_beat + 1)
    case.ready(3, stall=1500)
    case.units(units[4:])

    case.comment("long stall inside a 32x32 unit")
    big = [maker.coding_unit(5 * 64 + 32 * dx, 32 * dy, 32) for dx, dy in ORDER_RIGHT_Z]
    for cu in big:
        case.units(cu)
    record = [r for r in case.model.records if r.unit.size == 32][-2]
    case.wait_beats(record.first_beat + record.beat_count // 2)
    case.ready(3, stall=800)

    case.comment("random ready, 50 percent low")
    case.units(splitter.ctu(6, 0, 4096))
    case.wait_beats(record.first_beat + record.beat_count)
    case.ready(1, 50)
    case.units(splitter.ctu(7, 0, 4096))
    case.end()
    return case


def cut_unit(case, unit, beats):
    """Send a coded unit command and only part of its coefficient packet."""
    case.send(model.unit_beat(unit))
    words = model.coef_beats(unit.coefs)
    for word in words[:beats + 1]:
        case.send(word)


# coefficient beats sent and parser cycles waited before each reset
CUT_POINTS = ((120, 0), (120, 3), (120, 1))


def case_reset_prs():
    case = Case("reset_prs", 3)
    rng = case.rng
    maker = UnitMaker(rng)
    case.comment("picture 3840 wide, coding order on")
    case.config(3840, 1)
    splitter = Splitter(rng, maker, split={32: 0.5, 16: 0.5, 8: 0.3})
    case.units(splitter.ctu(58, 0, 3840))

    case.comment("right-edge CTU, its second coding unit cut in mid-packet")
    cus = [maker.coding_unit(59 * 64 + 32 * dx, 32 * dy, 32, left=1, right=1)
           for dx, dy in ORDER_Z]
    case.units(cus[0])
    case.wait_all()
    cut = cus[1][0]
    cut.coded = 1
    cut.coefs = maker.coefficients(32)
    cut_unit(case, cut, 40)

    case.comment("parser reset at a quiet point, then a command at once")
    case.reset(model.OP_RESET_PRS)
    case.units(cus[2])
    case.units(cus[3])

    case.comment("parser reset at a quiet point after a complete packet")
    case.wait_all()
    case.reset(model.OP_RESET_PRS, delay=7)
    case.units(splitter.ctu(59, 1, 3840))

    case.comment("parser reset in mid-traffic")
    case.config(4096, 1)
    dense = UnitMaker(rng, coded=1.0, flags="both", profile="dense")
    case.section_start()
    for dx, dy in ORDER_RIGHT_Z:
        case.units(dense.coding_unit(32 * dx, 32 * dy, 32))
    case.units(dense.coding_unit(64, 0, 32))
    case.reset(model.OP_RESET_PRS, delay=5)
    case.section_end(2000)

    case.comment("new picture after the reset")
    case.config(1920, 1)
    small = Splitter(rng, maker, split={32: 0.8, 16: 0.6, 8: 0.4})
    case.units(small.ctu(29, 0, 1920))

    # Each cut unit has claimed all four halves of two macros by the time of its
    # reset, and the delays move the reset against the column pass. Two coded 32x32
    # units follow back to back: the second needs a whole macro while the first
    # holds two, so a half that was not given back stops it for good.
    case.config(4096, 1)
    cutter = UnitMaker(random.Random(31), coded=1.0, flags="both", profile="dense")
    for index, (beats, delay) in enumerate(CUT_POINTS):
        case.comment("parser reset after the transform has begun a cut 32x32 packet")
        case.drain(300)
        cut_unit(case, cutter.make(0, 0, 0, 5), beats)
        case.reset(model.OP_RESET_PRS, delay=delay)
        case.units([cutter.make(0, 64 * index + x, 0, 5) for x in (0, 32)])
    case.end()
    return case


def case_reset_core():
    case = Case("reset_core", 5)
    rng = case.rng
    maker = UnitMaker(rng)
    splitter = Splitter(rng, maker, split={32: 0.6, 16: 0.5, 8: 0.3})
    case.comment("picture 4096 wide, coding order on")
    case.config(4096, 1)
    case.units(splitter.ctu(0, 0, 4096))

    case.comment("core reset in mid-packet at a quiet point")
    case.wait_all()
    cut = maker.make(0, 64, 0, 4, coded=1)
    cut.coefs = maker.coefficients(16)
    words = [model.unit_beat(cut)] + model.coef_beats(cut.coefs)
    for word in words[:10]:
        case.send(word)
    case.reset(model.OP_RESET_CORE)

    case.comment("rest of the packet at once, then units without a picture")
    for word in words[10:]:
        case.send(word)
    case.units(maker.coding_unit(64, 0, 16))
    case.unit(maker.make(0, 80, 0, 4, coded=1))

    case.comment("new picture")
    case.config(2048, 1)
    case.units(splitter.ctu(0, 0, 2048))
    case.units(splitter.ctu(1, 0, 2048))

    case.comment("core reset during a long deblocking stall")
    dense = UnitMaker(rng, coded=1.0, flags="both", profile="dense")
    case.section_start()
    for dx, dy in ORDER_Z:
        case.units(dense.coding_unit(128 + 32 * dx, 32 * dy, 32))
    case.ready(3, stall=3000)
    case.reset(model.OP_RESET_CORE, delay=300)
    case.section_end(200)
    case.ready(0)

    case.comment("new picture after the reset")
    case.config(4096, 0)
    case.units(splitter.ctu(0, 0, 4096))
    case.end()
    return case


def case_reset_both():
    case = Case("reset_both", 55)
    rng = case.rng
    maker = UnitMaker(rng)
    case.comment("picture 4096 wide, coding order on")
    case.config(4096, 1)
    case.units(Splitter(rng, maker).ctu(0, 0, 4096))
    case.config(4096, 1)
    case.units(maker.coding_unit(0, 0, 8))

    dense = UnitMaker(rng, coded=1.0, profile="dense")
    for offset in range(20):
        case.comment("both resets %d parser cycles after the last beat" % offset)
        case.section_start()
        case.units(dense.coding_unit(16, 0, 16))
        case.units(dense.coding_unit(0, 16, 8))
        case.reset(model.OP_RESET_BOTH, delay=offset)
        case.section_end(300)
        case.config(rng.choice((1000, 2048, 4096)), rng.randint(0, 1))
        case.units(maker.coding_unit(0, 0, 8))
    case.end()
    return case


# Parser cycles waited after the last coefficient beat of the unit at (0,0) before each reset.
# A parser cycle is 1.5 core cycles, so one pass of the parser resets steps across the core cycle
# in which the packet decoder offers that beat to the transform. The second pass meets the core
# clock at another phase.
WINDOW_PASSES = (
    (model.OP_RESET_PRS, "parser", range(8)),
    (model.OP_RESET_PRS, "parser", range(8)),
    (model.OP_RESET_CORE, "core", range(6)),
    (model.OP_RESET_BOTH, "parser and core", range(6)),
)


def case_reset_window():
    case = Case("reset_window", 29)
    maker = UnitMaker(case.rng, coded=1.0, flags="left", profile="dense")
    for index, (code, kind, delays) in enumerate(WINDOW_PASSES):
        for delay in delays:
            case.comment("%s reset %d parser cycles after the last beat of a coded 4x4 unit at (0,0)"
                         % (kind, delay))
            case.drain(60 + index)
            case.config(4096, 1)
            case.section_start()
            case.unit(maker.make(0, 0, 0, 2, left=0))
            case.reset(code, delay=delay)

            case.comment("new picture at once, then coded units")
            case.config(4096, 1)
            case.section_end(200)
            case.unit(maker.make(0, 1024, 0, 2))
            case.unit(maker.make(0, 1028, 0, 2))
            case.unit(maker.make(0, 1032, 0, 3))
    case.end()
    return case


# Resets that meet a coded unit command which the packet decoder holds for its coefficient
# packet, as (reset, name, coefficient beats sent before the reset, parser cycles waited). The
# decoder drops the held command, so the coefficient packet sent first after the reset has no held
# command and is skipped. With no beat sent, the wait lets the header reach the decoder.
HELD_RESETS = (
    (model.OP_RESET_PRS, "parser", None, 12),
    (model.OP_RESET_CORE, "core", None, 12),
    (model.OP_RESET_BOTH, "parser and core", None, 12),
    (model.OP_RESET_PRS, "parser", "half", 0),
)


def case_reset_held():
    case = Case("reset_held", 37)
    maker = UnitMaker(case.rng, coded=1.0, flags="left", profile="dense")
    for code, kind, cut, delay in HELD_RESETS:
        for log2n in (2, 3, 4, 5):
            n = 1 << log2n
            case.comment("%s reset while the decoder holds a coded %dx%d command%s"
                         % (kind, n, n, ", its packet cut in half" if cut else ""))
            case.drain(60)
            case.config(4096, 1)
            unit = maker.make(0, 0, 0, log2n, left=0)
            words = model.coef_beats(unit.coefs)
            case.send(model.unit_beat(unit))
            for word in words[:len(words) // 2 if cut else 0]:
                case.send(word)
            case.reset(code, delay=delay)

            case.comment("the whole coefficient packet first, skipped, then a new picture and the unit again")
            for word in words:
                case.send(word)
            case.config(4096, 1)
            case.unit(unit)
            case.unit(maker.make(0, n, 0, log2n))
    case.end()
    return case


def vertical_split_ctu(maker, cx, cy, mode):
    """A CTU of four 32x32 coding units coded column by column."""
    units = []
    for dx, dy in ORDER_VERTICAL:
        fixed = {"mode": mode} if (dx, dy) == (1, 0) else {}
        units.extend(maker.coding_unit(cx * 64 + 32 * dx, cy * 64 + 32 * dy, 32, **fixed))
    return units


def case_corners():
    case = Case("corners", 11)
    rng = case.rng
    maker = UnitMaker(rng)
    splitter = Splitter(rng, maker)

    case.comment("picture 64 wide")
    case.config(64, 1)
    case.units(splitter.ctu(0, 0, 64))
    case.units(vertical_split_ctu(maker, 0, 1, 1))
    case.units(vertical_split_ctu(maker, 0, 2, 13))
    case.units(splitter.ctu(0, 3, 64))

    case.comment("picture 128 wide")
    case.config(128, 1)
    case.units(splitter.ctu(0, 0, 128))
    case.units(splitter.ctu(1, 0, 128))
    case.units(vertical_split_ctu(maker, 0, 1, 1))
    case.units(vertical_split_ctu(maker, 1, 1, 13))
    case.units(splitter.ctu(0, 2, 128))
    case.units(splitter.ctu(1, 2, 128))

    case.comment("picture 1000 wide, vertical splits at the start and in the middle of a row")
    case.config(1000, 1)
    for cx in (0, 1, 2, 3, 14, 15):
        case.units(splitter.ctu(cx, 0, 1000))
    case.units(vertical_split_ctu(maker, 0, 1, 13))
    case.units(vertical_split_ctu(maker, 1, 1, 1))
    case.units(vertical_split_ctu(maker, 2, 1, 32))
    case.units(maker.coding_unit(960, 64, 32))
    case.comment("last unit on the right edge, then a wider picture")
    case.units(maker.coding_unit(992, 64, 8, mode=32, right=1))
    case.config(3840, 1)

    case.comment("picture 3840 wide, coding order on, ending on the right edge")
    case.units(splitter.ctu(58, 0, 3840))
    edge = Splitter(rng, maker, orders=(ORDER_Z,))
    units = edge.ctu(59, 0, 3840)
    for unit in units[-3:]:
        unit.right = 1
    case.units(units)
    case.config(3840, 0)

    case.comment("picture 3840 wide, coding order off")
    case.units(splitter.ctu(0, 0, 3840))
    case.end()
    return case


CASES = {
    "mixed4096": case_mixed4096,
    "chain4": case_chain4,
    "workload": case_workload,
    "stream16": case_stream16,
    "idle": case_idle,
    "load40": case_load40,
    "mixed1000": case_mixed1000,
    "stalls": case_stalls,
    "reset_prs": case_reset_prs,
    "reset_core": case_reset_core,
    "reset_both": case_reset_both,
    "corners": case_corners,
    "reset_window": case_reset_window,
    "reset_held": case_reset_held,
}


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases")
    parser.add_argument("names", nargs="*", help="cases to generate (default: all)")
    parser.add_argument("--out", default=CASES_DIR, help="output folder")
    args = parser.parse_args()

    names = args.names or list(CASES)
    total = 0
    failed = False
    print("%-10s %7s %6s %7s %8s" % ("case", "beats", "units", "dbk", "cycles"))
    for name in names:
        case = CASES[name]()
        errors = legality_errors(case.model.records)
        for error in errors[:10]:
            print("%s: %s" % (name, error))
        if errors:
            failed = True
            continue
        case.write(args.out)
        cycles = case.estimate.total()
        total += cycles
        print("%-10s %7d %6d %7d %8d" % (name, case.beats_sent, len(case.model.records),
                                          case.model.beat_count, cycles))
    print("estimated core cycles in all: %d" % total)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
