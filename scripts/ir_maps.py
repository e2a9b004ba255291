#!/usr/bin/env python3
"""IR-drop maps of the supply rails"""

import argparse
import csv
import math
import os
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

SUPPLY_V = 0.63
MAP_COLUMNS = 240
IMAGE_WIDTH = 1200
IMAGE_LIMIT = 300 * 1024
LEVELS = 48
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")

# viridis anchors, interpolated into the levels
ANCHORS = [(0.0, 0x440154), (0.25, 0x3b528b), (0.5, 0x21918c), (0.75, 0x5ec962), (1.0, 0xfde725)]


class MapError(Exception):
    pass


def colour(fraction):
    for (low, low_rgb), (high, high_rgb) in zip(ANCHORS, ANCHORS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            channels = [round(((low_rgb >> shift) & 0xff) * (1 - weight) + ((high_rgb >> shift) & 0xff) * weight)
                        for shift in (16, 8, 0)]
            return (channels[0] << 16) | (channels[1] << 8) | channels[2]
    return ANCHORS[-1][1]


def read_die(path):
    if not os.path.isfile(path):
        raise MapError(f"no layout DEF {path} for the die outline")
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise MapError(f"{path}: no UNITS and DIEAREA before COMPONENTS")


def read_rail(folder, rail):
    path = os.path.join(folder, f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        raise MapError(f"no table for rail {rail}: {path} is missing")
    points = []
    names = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or tuple(field.strip() for field in header) != COLUMNS:
            raise MapError(f"{path}:1: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError
                point = (float(row[3]), float(row[4]), float(row[5]))
                # refuse nan and inf, which float() reads without complaint
                if not all(math.isfinite(value) for value in point):
                    raise ValueError
                points.append(point)
                names.append(row[0])
            except ValueError:
                raise MapError(f"{path}:{number}: cannot parse {','.join(row)!r}") from None
    if not points:
        raise MapError(f"{path}: the table has no points")
    return path, numpy.array(points), names


def read_log(folder, rail):
    path = os.path.join(folder, f"{rail}.log")
    figures = {}
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                match = re.match(r"(Supply voltage|Worstcase IR drop|Percentage drop)\s*:\s*([-+\d.eE]+)", line)
                if match:
                    figures[match.group(1)] = float(match.group(2))
    return figures


def drop_grid(points, die, supply, ground):
    x, y, volts = points.T
    drop = (volts if ground else supply - volts) * 1000.0
    width = die[2] - die[0]
    height = die[3] - die[1]
    pitch = width / MAP_COLUMNS
    columns = MAP_COLUMNS
    rows = int(numpy.ceil(height / pitch))
    column = numpy.clip(((x - die[0]) / pitch).astype(int), 0, columns - 1)
    row = numpy.clip(((y - die[1]) / pitch).astype(int), 0, rows - 1)

    # keep the worst drop of each bin, so that no hot spot is averaged away
    grid = numpy.full(rows * columns, numpy.nan)
    flat = row * columns + column
    order = numpy.argsort(drop)
    grid[flat[order]] = drop[order]
    worst = int(numpy.argmax(drop))
    return grid.reshape(rows, columns), pitch, drop, (x[worst], y[worst], drop[worst], worst)


def add_layer(styles, layout, number, rgb, frame_width=1):
    styles.append((number, rgb, frame_width))
    return layout.layer(number, 0)


def apply_styles(view, styles):
    view.clear_layers()
    for number, rgb, frame_width in styles:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.fill_color = rgb
        props.frame_color = rgb
        props.dither_pattern = 0
        props.width = frame_width
        view.insert_layer(view.end_layers(), props)


def frame(box, thickness):
    outer = db.Region(box)
    return outer - db.Region(box.enlarged(-thickness, -thickness))


def ring(centre, radius, thickness):
    outer = db.Region(db.Polygon.ellipse(db.Box(centre.x - radius, centre.y - radius,
                                                centre.x + radius, centre.y + radius), 64))
    inner = db.Region(db.Polygon.ellipse(db.Box(centre.x - radius + thickness, centre.y - radius + thickness,
                                                centre.x + radius - thickness, centre.y + radius - thickness), 64))
    return outer - inner


def draw(rail, grid, pitch, die, worst, supply, out):
    width = die[2] - die[0]
    height = die[3] - die[1]
    top_mv = worst[2]
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("IR_MAP")
    styles = []

    def units(value):
        return int(round(value / layout.dbu))

    # background of the die and the colour levels
    empty = add_layer(styles, layout, 1, 0xd9d9d9)
    levels = [add_layer(styles, layout, 10 + level, colour(level / (LEVELS - 1))) for level in range(LEVELS)]
    outline = add_layer(styles, layout, 2, 0x000000)
    marker_dark = add_layer(styles, layout, 3, 0x000000)
    marker_light = add_layer(styles, layout, 4, 0xff2020)
    # no frame on text, which would mark each origin with a dot
    text = add_layer(styles, layout, 5, 0x000000, 0)

    die_box = db.Box(units(die[0]), units(die[1]), units(die[2]), units(die[3]))
    cell.shapes(empty).insert(die_box)

    # bins merged by level
    regions = [db.Region() for _ in range(LEVELS)]
    rows, columns = grid.shape
    for row in range(rows):
        for column in range(columns):
            value = grid[row, column]
            if numpy.isnan(value):
                continue
            level = min(LEVELS - 1, max(0, int(value / top_mv * LEVELS))) if top_mv > 0 else 0
            x0 = die[0] + column * pitch
            y0 = die[1] + row * pitch
            regions[level].insert(db.Box(units(x0), units(y0), units(min(x0 + pitch, die[2])),
                                         units(min(y0 + pitch, die[3]))))
    for level, region in zip(levels, regions):
        cell.shapes(level).insert(region.merged())

    line = units(width / 400)
    cell.shapes(outline).insert(frame(die_box, line))

    # worst point
    centre = db.Point(units(worst[0]), units(worst[1]))
    cell.shapes(marker_dark).insert(ring(centre, units(width / 45), 2 * line))
    cell.shapes(marker_light).insert(ring(centre, units(width / 45) - 2 * line, 2 * line))
    label_x = worst[0] + width / 40 if worst[0] < die[2] - width / 3 else worst[0] - width / 3.6
    cell.shapes(text).insert(db.DText(f"worst {worst[2]:.2f} mV at ({worst[0]:.1f}, {worst[1]:.1f})",
                                      db.DTrans(db.DVector(label_x, worst[1] + width / 40))))

    # colour bar with mV and percent ticks
    bar_left = die[2] + width * 0.05
    bar_width = width * 0.04
    for level in range(LEVELS):
        y0 = die[1] + height * level / LEVELS
        cell.shapes(levels[level]).insert(db.DBox(bar_left, y0, bar_left + bar_width, y0 + height / LEVELS))
    bar_box = db.Box(units(bar_left), units(die[1]), units(bar_left + bar_width), units(die[3]))
    cell.shapes(outline).insert(frame(bar_box, line))
    for tick in range(6):
        value = top_mv * tick / 5
        y = die[1] + height * tick / 5
        cell.shapes(outline).insert(db.DBox(bar_left + bar_width, y - width / 800, bar_left + bar_width * 1.3,
                                            y + width / 800))
        cell.shapes(text).insert(db.DText(f"{value:.2f} mV  {100 * value / 1000 / supply:.2f}%",
                                          db.DTrans(db.DVector(bar_left + bar_width * 1.5, y - height / 90))))

    # title and size
    percent = 100 * worst[2] / 1000 / supply
    cell.shapes(text).insert(db.DText(f"{rail} static IR drop: worst {worst[2]:.2f} mV, {percent:.2f}% of {supply:g} V",
                                      db.DTrans(db.DVector(die[0], die[3] + height * 0.06))))
    cell.shapes(text).insert(db.DText(f"die {width:.2f} x {height:.2f} um, worst drop in {pitch:.2f} um bins, "
                                      f"grey without supply pins",
                                      db.DTrans(db.DVector(die[0], die[1] - height * 0.07))))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    apply_styles(view, styles)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(height / 40))
    view.set_config("apply-text-trans", "true")
    canvas = db.DBox(die[0] - width * 0.03, die[1] - height * 0.12, die[2] + width * 0.40, die[3] + height * 0.14)
    image_height = int(IMAGE_WIDTH * canvas.height() / canvas.width())
    view.zoom_box(canvas)
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    view.save_image_with_options(out, IMAGE_WIDTH, image_height, 0, 1, 0.5, canvas, False)
    if not os.path.isfile(out):
        raise MapError(f"{out} was not written")
    size = os.path.getsize(out)
    if size > IMAGE_LIMIT:
        raise MapError(f"{out} is {size // 1024} kB, over the {IMAGE_LIMIT // 1024} kB limit")
    return size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", nargs="?", default="build/signoff/ipr/ir", help="sign-off ir folder")
    parser.add_argument("--def", dest="def_file", help="layout DEF for the die (default: ../layout/final.def)")
    parser.add_argument("--vdd", default="doc/ir_vdd.png", help="VDD picture")
    parser.add_argument("--vss", default="doc/ir_vss.png", help="VSS picture")
    parser.add_argument("--supply", type=float, default=SUPPLY_V, help="supply voltage in V")
    args = parser.parse_args()

    try:
        if not os.path.isdir(args.ir):
            raise MapError(f"no ir folder {args.ir}")
        def_file = args.def_file or os.path.join(args.ir, os.pardir, "layout", "final.def")
        die = read_die(def_file)
        print(f"ir_maps: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um from {def_file}", flush=True)
        # read both rails before drawing, so that a bad table leaves no picture behind
        rails = []
        for rail, out, ground in (("VDD", args.vdd, False), ("VSS", args.vss, True)):
            path, points, names = read_rail(args.ir, rail)
            print(f"ir_maps: {rail} {len(points)} pin voltages from {path}", flush=True)
            rails.append((rail, out, ground, points, names))

        results = []
        for rail, out, ground, points, names in rails:
            grid, pitch, drop, worst = drop_grid(points, die, args.supply, ground)
            percent = 100 * worst[2] / 1000 / args.supply
            print(f"ir_maps: {rail} worst drop {worst[2]:.3f} mV ({percent:.3f}%) at ({worst[0]:.3f}, {worst[1]:.3f}) um "
                  f"on {names[worst[3]]}, "
                  f"mean {drop.mean():.3f} mV", flush=True)
            # The table must hold the solver's worst point. Its log gives three digits, so a
            # difference beyond its rounding means a cut or foreign table.
            log = read_log(args.ir, rail)
            if "Worstcase IR drop" not in log:
                raise MapError(f"{rail}: no worst drop in the solver log {os.path.join(args.ir, rail + '.log')}")
            logged = 1000 * log["Worstcase IR drop"]
            print(f"ir_maps: {rail} solver log worst {logged:.3f} mV "
                  f"({log.get('Percentage drop', float('nan')):.2f}%)", flush=True)
            if abs(worst[2] - logged) > 0.01:
                raise MapError(f"{rail}: the table's worst drop {worst[2]:.3f} mV differs from the solver log's "
                               f"{logged:.3f} mV")
            results.append((rail, out, grid, pitch, worst))

        for rail, out, grid, pitch, worst in results:
            size = draw(rail, grid, pitch, die, worst, args.supply, out)
            print(f"ir_maps: {rail} wrote {out} ({size // 1024} kB)", flush=True)
    except (MapError, OSError) as error:
        print(f"ir_maps: FAIL: {error}", file=sys.stderr)
        return 1
    print("ir_maps: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
