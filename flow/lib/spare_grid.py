#!/usr/bin/env python3
# ==============================================================================
# spare_grid.py
# Spare cluster and spare gate places from a placed DEF
# ==============================================================================

import argparse
import math
import re
import sys


def read_def(path):
    units = None
    rows = []
    cells = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                fields = line.split()
                x, y = float(fields[3]), float(fields[4])
                count, step = int(fields[7]), float(fields[11])
                rows.append((x, y, count, step))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
                if match:
                    cells.append((match.group(1), match.group(2), float(match.group(3)), float(match.group(4))))
    if units is None or not rows:
        sys.exit("spare_grid: %s has no units or no rows" % path)
    row_height = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1]) / units
    segments = [(x / units, (x + count * step) / units, y / units) for x, y, count, step in rows]
    cells = [(name, master, x / units, y / units) for name, master, x, y in cells]
    return segments, row_height, cells


# Sites are sampled every micron along every fourth row, with both ends of
# each row, which errs by under a micron against the margin kept.
def sample_sites(segments, row_height, step=1.0, every=4):
    sites = []
    for number, (left, right, y) in enumerate(sorted(segments, key=lambda segment: (segment[2], segment[0]))):
        centre = y + row_height / 2
        sites.append((left, centre))
        sites.append((right, centre))
        if number % every:
            continue
        count = max(1, int((right - left) / step))
        for index in range(count + 1):
            sites.append((min(right, left + index * step), centre))
    return sites


def distance(site, cluster, width, row_height):
    x, y = cluster
    dx = max(0.0, x - site[0], site[0] - (x + width))
    dy = abs(site[1] - (y + row_height / 2))
    return dx + dy


# A point goes to the nearest row position with room for the cluster's row of
# cells, so that it stays clear of the macros and their halo.
def snap(point, segments, width):
    best = None
    for left, right, y in segments:
        if right - left < width:
            continue
        x = min(max(point[0], left), right - width)
        cost = abs(x - point[0]) + abs(y - point[1])
        if best is None or cost < best[0]:
            best = (cost, x, y)
    return (best[1], best[2])


# Staggered grid: rows of clusters at pitch_y, each row shifted by half of
# pitch_x against the one below, which covers the plane by diamonds.
def nearest_gate(gates, point):
    return min(gates, key=lambda gate: abs(gate[0] - point[0]) + abs(gate[1] - point[1]))


def beside(gate, segments):
    return snap((gate[0] + 1.0, gate[1]), segments, 3.0)


def lattice(core, pitch_x, pitch_y, offset_x, offset_y, segments, width):
    left, bottom, right, top = core
    points = []
    rows = int(math.floor((top - bottom - offset_y) / pitch_y)) + 1
    for row in range(rows):
        y = bottom + offset_y + row * pitch_y
        shift = (pitch_x / 2) if row % 2 else 0.0
        x = left + offset_x + shift - pitch_x
        while x <= right:
            if x + width >= left:
                points.append(snap((x, y), segments, width))
            x += pitch_x
    unique = []
    for point in points:
        if all(abs(point[0] - other[0]) + abs(point[1] - other[1]) > 2.0 for other in unique):
            unique.append(point)
    return unique


# Clusters are binned by squares of the reach, so that each site is measured
# against the clusters of the nine squares around it.
def worst_site(sites, clusters, width, row_height, reach):
    bins = {}
    for cluster in clusters:
        key = (int(cluster[0] // reach), int(cluster[1] // reach))
        bins.setdefault(key, []).append(cluster)
    worst = (0.0, None)
    for site in sites:
        column, row = int(site[0] // reach), int(site[1] // reach)
        nearest = 2 * reach
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for cluster in bins.get((column + dx, row + dy), ()):
                    nearest = min(nearest, distance(site, cluster, width, row_height))
        if nearest > worst[0]:
            worst = (nearest, site)
        if worst[0] > reach:
            break
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--width", type=float, required=True, help="cluster row width, um")
    parser.add_argument("--reach", type=float, default=20.0, help="rule: x plus y distance, um")
    parser.add_argument("--margin", type=float, default=2.0, help="kept for legalization, um")
    parser.add_argument("--minimum", type=int, required=True, help="clusters wanted at least")
    parser.add_argument("--groups", type=int, required=True, help="spare clock gates on core_clk")
    parser.add_argument("--register-unit", default="u_regs.")
    parser.add_argument("--configuration-gate", default=r"u_regs\.u_rdata_gate\.", help="cfg_clk's clock gate")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    segments, row_height, cells = read_def(args.def_file)
    core = (min(s[0] for s in segments), min(s[2] for s in segments),
            max(s[1] for s in segments), max(s[2] for s in segments) + row_height)
    sites = sample_sites(segments, row_height)
    reach = args.reach - args.margin

    # Fewest clusters that meet the rule, over grids from coarse to fine
    candidates = []
    for pitch_x in [2 * reach + args.width - step for step in range(0, 16)]:
        for pitch_y in [reach - step * 0.5 for step in range(0, 8)]:
            for offset_x in (0.25 * pitch_x, 0.5 * pitch_x):
                for offset_y in (0.25 * pitch_y, 0.5 * pitch_y):
                    points = lattice(core, pitch_x, pitch_y, offset_x, offset_y, segments, args.width)
                    candidates.append((len(points), pitch_x, pitch_y, offset_x, offset_y, points))
    candidates.sort(key=lambda entry: entry[0])

    needed = None
    chosen = None
    for count, pitch_x, pitch_y, offset_x, offset_y, points in candidates:
        worst, _ = worst_site(sites, points, args.width, row_height, reach)
        if worst > reach:
            continue
        if needed is None:
            needed = (count, pitch_x, pitch_y, worst)
        if count >= args.minimum:
            chosen = (count, pitch_x, pitch_y, worst, points)
            break
    if needed is None or chosen is None:
        sys.exit("spare_grid: no grid meets %.1f um with %d clusters or more" % (reach, args.minimum))
    count, pitch_x, pitch_y, worst, points = chosen
    points.sort(key=lambda point: (round(point[1], 3), point[0]))

    # Spare gates by region: the clusters in bands of equal count from south
    # to north, each band cut from west to east.
    columns = max(1, round(math.sqrt(args.groups * (core[2] - core[0]) / (core[3] - core[1]))))
    bands = max(1, args.groups // columns)
    by_y = sorted(range(len(points)), key=lambda index: (points[index][1], points[index][0]))
    registers = [(x, y) for name, _, x, y in cells if name.startswith(args.register_unit)]
    if not registers:
        sys.exit("spare_grid: no cell of %s in %s" % (args.register_unit, args.def_file))
    centre = (sum(x for x, _ in registers) / len(registers), sum(y for _, y in registers) / len(registers))
    configuration = min(range(len(points)),
                        key=lambda index: abs(points[index][0] - centre[0]) + abs(points[index][1] - centre[1]))

    # A spare gate and its enable flop go beside the functional clock gate
    # nearest to their region's centre, so that the tree builder takes them
    # into that gate's leaf rather than giving them branches of their own.
    core_gates = [(x, y) for name, master, x, y in cells
                  if master.startswith("ICG") and not re.match(args.configuration_gate, name)]
    configuration_gates = [(x, y) for name, master, x, y in cells
                           if master.startswith("ICG") and re.match(args.configuration_gate, name)]
    if not core_gates or len(configuration_gates) != 1:
        sys.exit("spare_grid: %d clock gates, %d matching %s" % (len(core_gates), len(configuration_gates),
                                                                 args.configuration_gate))

    groups = []
    band_size = math.ceil(len(by_y) / bands)
    for band in range(bands):
        members = by_y[band * band_size:(band + 1) * band_size]
        members.sort(key=lambda index: points[index][0])
        column_size = math.ceil(len(members) / columns)
        for column in range(columns):
            group = [index for index in members[column * column_size:(column + 1) * column_size]
                     if index != configuration]
            if group:
                groups.append(group)

    with open(args.output, "w") as table:
        table.write("# clusters needed %d (grid %.2f x %.2f um, worst %.2f um); placed %d (grid %.2f x %.2f um, "
                    "worst %.2f um of %.1f)\n" % (needed[0], needed[1], needed[2], needed[3], count, pitch_x,
                                                  pitch_y, worst, reach))
        for index, (x, y) in enumerate(points):
            table.write("cluster %d %.3f %.3f\n" % (index, x, y))
        for number, group in enumerate(groups):
            x = sum(points[index][0] for index in group) / len(group)
            y = sum(points[index][1] for index in group) / len(group)
            x, y = beside(nearest_gate(core_gates, (x, y)), segments)
            table.write("gate %d core_clk %.3f %.3f %s\n" % (number, x, y, " ".join(str(index) for index in group)))
        x, y = beside(configuration_gates[0], segments)
        table.write("gate cfg cfg_clk %.3f %.3f %d\n" % (x, y, configuration))
    print("spare_grid: %d clusters needed at %.1f um, %d placed on a %.2f x %.2f um grid, worst site %.2f um; "
          "%d core_clk gates, configuration cluster %d" % (needed[0], reach, count, pitch_x, pitch_y, worst,
                                                           len(groups), configuration))


if __name__ == "__main__":
    main()
