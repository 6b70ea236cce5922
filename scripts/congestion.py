#!/usr/bin/env python3
"""Where and on which nets the router's overuse lies, from one seed's heatmaps.

usage: congestion.py SEED_DIR [--iteration N] [--heatmap NAME] [--block TILES] [--top N]

SEED_DIR holds placement.txt (flow/pre_route.py) and the folder NAME (heatmap
by default) of router2's per-iteration files router_congestion_by_coordinate_N.csv
and router_congestion_by_net_N.csv. Without --iteration the last iteration
written is read. The net bindings on overused wires are summed over square blocks of tiles, and each
of the fullest blocks is printed with the units whose cells it holds. The
nets with the most overused wires follow, each with its unit and the box of
its end points.
"""
import argparse
import collections
import os
import re
import sys


def unit_of(name):
    top = name.split(".")[0]
    if top.startswith("output_path"):
        parts = name.split(".")
        return ".".join(parts[:2]) if len(parts) > 2 else top
    return top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("seed_dir")
    parser.add_argument("--iteration", type=int)
    parser.add_argument("--heatmap", default="heatmap")
    parser.add_argument("--block", type=int, default=8)
    parser.add_argument("--top", type=int, default=8)
    arguments = parser.parse_args()

    folder = os.path.join(arguments.seed_dir, arguments.heatmap)
    pattern = re.compile(r"^router_congestion_by_coordinate_([0-9]+)\.csv$")
    iterations = sorted(int(m.group(1)) for m in map(pattern.match, os.listdir(folder)) if m)
    if not iterations:
        sys.exit(f"{folder}: no congestion heatmap")
    iteration = arguments.iteration if arguments.iteration is not None else iterations[-1]
    if iteration not in iterations:
        sys.exit(f"{folder}: no heatmap of iteration {iteration}")

    # OVERUSE BY TILE
    # One line per column (X), one field per row (Y)
    tiles = {}
    with open(os.path.join(folder, f"router_congestion_by_coordinate_{iteration}.csv")) as handle:
        for x, line in enumerate(handle):
            for y, field in enumerate(line.strip().rstrip(",").split(",")):
                if not field:
                    continue
                value = int(field)
                if value > 0:
                    tiles[(x, y)] = value
    # A wire shared by two nets counts twice here and once in the log's overuse
    total = sum(tiles.values())
    print(f"iteration {iteration}: {total} net bindings on overused wires, in {len(tiles)} tiles")

    # PLACEMENT
    cells = collections.defaultdict(collections.Counter)
    nets = {}
    with open(os.path.join(arguments.seed_dir, "placement.txt")) as handle:
        for line in handle:
            kind, rest = line[0], line[2:].split()
            if kind == "C":
                x, y, name = int(rest[0]), int(rest[1]), rest[2]
                cells[(x // arguments.block, y // arguments.block)][unit_of(name)] += 1
            elif kind == "N":
                nets[rest[0]] = [tuple(map(int, end.split(","))) for end in rest[1:]]
            else:
                sys.exit(f"unparsed placement line: {line.strip()}")

    block = arguments.block
    blocks = collections.Counter()
    for (x, y), value in tiles.items():
        blocks[(x // block, y // block)] += value
    print(f"fullest blocks of {block}x{block} tiles (X, Y ranges), bindings, units by cell count:")
    for (bx, by), value in blocks.most_common(arguments.top):
        units = ", ".join(f"{unit} {count}" for unit, count in cells[(bx, by)].most_common(4))
        print(f"  X {bx * block}-{bx * block + block - 1}, Y {by * block}-{by * block + block - 1}: "
              f"{value} ({100 * value / total:.0f}%); {units}")

    # OVERUSE BY NET
    by_net = []
    with open(os.path.join(folder, f"router_congestion_by_net_{iteration}.csv")) as handle:
        for line in handle:
            name, _, count = line.strip().rpartition(",")
            if not name or not count.isdigit():
                sys.exit(f"unparsed net line: {line.strip()}")
            by_net.append((int(count), name))
    by_net.sort(reverse=True)
    units = collections.Counter()
    for count, name in by_net:
        units[unit_of(name)] += count
    print("overused wires by the unit of the net:", ", ".join(f"{unit} {count}" for unit, count in units.most_common(8)))
    print(f"nets with the most overused wires (count, box of end points):")
    for count, name in by_net[:2 * arguments.top]:
        ends = nets.get(name)
        box = (f"X {min(x for x, _ in ends)}-{max(x for x, _ in ends)}, Y {min(y for _, y in ends)}-{max(y for _, y in ends)}, "
               f"{len(ends) - 1} loads") if ends else "no placed ends"
        print(f"  {count} {name[:110]} ({box})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
