#!/usr/bin/env python3
"""Spare cell map"""

import argparse
import math
import os
import re
import sys

TABLE_COLUMNS = ["cluster", "kind", "x_um", "y_um", "instance", "type", "master"]
USED_COLUMNS = ["instance", "cluster", "type", "master"]
MAP_COLUMNS = ["cluster", "kind", "x_um", "y_um", "cells", "used"]
GRID_CLUSTER = re.compile(r"^g\d\d_\d\d$")
NAME = re.compile(r"^[A-Za-z0-9_]+$")


class MapError(Exception):
    pass


def read_table(path, columns, what):
    """Rows of a tab-separated table with a header line, as (line number, dict)."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise MapError(f"cannot read the {what} {path}: {error.strerror}")
    if not lines:
        raise MapError(f"the {what} {path} is empty")

    # the header names exactly the expected columns, in any order
    header = lines[0].split("\t")
    if sorted(header) != sorted(columns):
        raise MapError(f"the {what} {path} has the columns {' '.join(header)}, not {' '.join(columns)}")

    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise MapError(f"{path}:{number} has {len(fields)} fields, not {len(header)}")
        if any(not field or field != field.strip() for field in fields):
            raise MapError(f"{path}:{number} has an empty field or one with spaces around it")
        rows.append((number, dict(zip(header, fields))))
    if not rows:
        raise MapError(f"the {what} {path} holds no spare")
    return rows


def coordinate(path, number, text):
    try:
        value = float(text)
    except ValueError:
        raise MapError(f"{path}:{number} has the coordinate '{text}', which is not a number")
    if not math.isfinite(value):
        raise MapError(f"{path}:{number} has the coordinate '{text}', which is not finite")
    return value


def read_spares(path):
    """Clusters in table order, each with its kind, cells and cell coordinates, and the spares by instance."""
    clusters = {}
    spares = {}
    for number, row in read_table(path, TABLE_COLUMNS, "spare table"):
        cluster = row["cluster"]
        kind = row["kind"]
        instance = row["instance"]
        for column in ("cluster", "type"):
            if not NAME.match(row[column]):
                raise MapError(f"{path}:{number} has the {column} '{row[column]}', not a plain name")
        if kind not in ("grid", "control"):
            raise MapError(f"{path}:{number} has the kind '{kind}', neither grid nor control")
        if (kind == "grid") != bool(GRID_CLUSTER.match(cluster)):
            raise MapError(f"{path}:{number} has the {kind} cluster {cluster}, but only grid clusters are named gNN_NN")
        if instance != f"spare_{cluster}_{row['type']}":
            raise MapError(f"{path}:{number} names the instance {instance}, not spare_{cluster}_{row['type']}")
        if instance in spares:
            raise MapError(f"{path}:{number} lists {instance} a second time")
        x = coordinate(path, number, row["x_um"])
        y = coordinate(path, number, row["y_um"])

        entry = clusters.setdefault(cluster, {"kind": kind, "points": [], "used": []})
        if entry["kind"] != kind:
            raise MapError(f"{path}:{number} gives cluster {cluster} the kind {kind}, earlier rows {entry['kind']}")
        entry["points"].append((x, y))
        spares[instance] = row
    return clusters, spares


def mark_used(path, clusters, spares):
    """Add each used spare to its cluster, after checking it against the spare table."""
    seen = set()
    for number, row in read_table(path, USED_COLUMNS, "used-spares table"):
        instance = row["instance"]
        if instance not in spares:
            raise MapError(f"{path}:{number} uses {instance}, which is not in the spare table")
        if instance in seen:
            raise MapError(f"{path}:{number} lists {instance} a second time")
        seen.add(instance)
        for column in ("cluster", "type", "master"):
            if row[column] != spares[instance][column]:
                raise MapError(f"{path}:{number} gives {instance} the {column} {row[column]},"
                               f" the spare table {spares[instance][column]}")
        clusters[row["cluster"]]["used"].append(instance)
    return len(seen)


def main():
    parser = argparse.ArgumentParser(description="one row per spare cluster, with the spares an ECO used")
    parser.add_argument("--table", required=True, help="spare table of the spare stage")
    parser.add_argument("--used", help="used-spares table of an ECO patch")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        print(f"spare map: reading {args.table}")
        clusters, spares = read_spares(args.table)
        grid = sum(1 for entry in clusters.values() if entry["kind"] == "grid")
        print(f"spare map: {len(spares)} cells in {len(clusters)} clusters, {grid} grid and {len(clusters) - grid} control")
        source = "the layout's spare table"
        if args.used:
            print(f"spare map: reading {args.used}")
            used = mark_used(args.used, clusters, spares)
            touched = sorted(name for name, entry in clusters.items() if entry["used"])
            print(f"spare map: {used} used spares in {len(touched)} clusters: {' '.join(touched)}")
            source += " and the ECO's used-spares table"
    except MapError as error:
        print(f"spare map: FAIL {error}")
        return 1

    # write beside the output and rename, so that a failed run leaves the old map whole
    lines = [f"# generated by scripts/spare_map.py from {source}, written by make spare-map",
             "\t".join(MAP_COLUMNS)]
    for name, entry in clusters.items():
        points = entry["points"]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        lines.append("\t".join([name, entry["kind"], f"{x:.3f}", f"{y:.3f}", str(len(points)), ",".join(entry["used"])]))
    partial = args.output + ".partial"
    try:
        with open(partial, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        os.replace(partial, args.output)
    except OSError as error:
        print(f"spare map: FAIL cannot write {args.output}: {error.strerror}")
        return 1
    print(f"spare map: {len(clusters)} clusters written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
