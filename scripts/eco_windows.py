#!/usr/bin/env python3
# ==============================================================================
# eco_windows.py
# DRC windows that an ECO's cells and wires touch
# ==============================================================================

import argparse
import glob
import math
import multiprocessing
import os
import re
import sys

DIE_WINDOW_UM = 10.0
SMALL_SHAPE_UM = 2.0


class ReadError(Exception):
    pass


def read_def(path):
    """Units, die, component boxes' origins and cells, and each net's routing text."""
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    components = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^\s*NETS\s+(\d+)\s*;(.*?)^\s*END\s+NETS", text, re.M | re.S)
    if not (units and die and components and nets):
        raise ReadError(f"{path}: UNITS, DIEAREA, COMPONENTS or NETS missing")
    scale = float(units.group(1))

    placed = {}
    for statement in components.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        match = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if words[0] != "-" or len(words) < 3 or not match:
            raise ReadError(f"{path}: unreadable component '{statement.strip()[:80]}'")
        placed[words[1]] = (words[2], int(match.group(1)) / scale, int(match.group(2)) / scale)
    if len(placed) != int(components.group(1)):
        raise ReadError(f"{path}: COMPONENTS declares {components.group(1)}, found {len(placed)}")

    routing = {}
    for statement in re.split(r";\s*$", nets.group(2), flags=re.M):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ReadError(f"{path}: unreadable net '{statement.strip()[:80]}'")
        start = statement.find("+ ROUTED")
        routing[words[1]] = statement[start:].strip() if start >= 0 else ""
    if len(routing) != int(nets.group(1)):
        raise ReadError(f"{path}: NETS declares {nets.group(1)}, found {len(routing)}")

    die_box = tuple(int(value) / scale for value in die.groups())
    return scale, die_box, placed, routing


def read_cell_sizes(lef_folder):
    sizes = {}
    for path in sorted(glob.glob(os.path.join(lef_folder, "*.lef"))):
        cell = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    cell = words[1]
                elif cell and words[:1] == ["SIZE"]:
                    sizes[cell] = (float(words[1]), float(words[3]))
                    cell = None
    if not sizes:
        raise ReadError(f"no cell sizes in {lef_folder}")
    return sizes


def route_paths(text, scale):
    """Points of each wire path of a net, with '*' taken from the point before."""
    paths = []
    for segment in re.split(r"\+ ROUTED|\bNEW\b", text):
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            if not points and "*" in (x, y):
                raise ReadError(f"unreadable route point ({x} {y})")
            last = points[-1] if points else None
            points.append((float(x) / scale if x != "*" else last[0], float(y) / scale if y != "*" else last[1]))
        if points:
            paths.append(points)
    return paths


class Grid:
    def __init__(self, die):
        self.x0, self.y0, x1, y1 = die
        self.columns = math.ceil((x1 - self.x0) / DIE_WINDOW_UM)
        self.rows = math.ceil((y1 - self.y0) / DIE_WINDOW_UM)
        self.width = (x1 - self.x0) / self.columns
        self.height = (y1 - self.y0) / self.rows

    def window(self, x, y):
        column = min(self.columns - 1, max(0, int((x - self.x0) / self.width)))
        row = min(self.rows - 1, max(0, int((y - self.y0) / self.height)))
        return column, row

    def windows_of_box(self, left, bottom, right, top):
        c0, r0 = self.window(left, bottom)
        c1, r1 = self.window(right, top)
        return {(column, row) for column in range(c0, c1 + 1) for row in range(r0, r1 + 1)}

    def box(self, window):
        column, row = window
        return (self.x0 + column * self.width, self.y0 + row * self.height,
                self.x0 + (column + 1) * self.width, self.y0 + (row + 1) * self.height)


def checked_windows(folder, grid):
    """Windows of one DRC run, each found from the small shapes of its clip."""
    import klayout.db as db

    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        raise ReadError(f"no window*.gds in {folder}")
    found = set()
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        limit = SMALL_SHAPE_UM / layout.dbu
        box = db.Box()
        top = layout.top_cell()
        for layer in layout.layer_indexes():
            for shape in top.shapes(layer).each():
                if shape.bbox().width() < limit and shape.bbox().height() < limit:
                    box += shape.bbox()
        if box.empty():
            raise ReadError(f"{path}: no shapes to place the window by")
        centre = box.to_dtype(layout.dbu).center()
        found.add(grid.window(centre.x, centre.y))
    return found


def main():
    parser = argparse.ArgumentParser(description="DRC windows of an ECO's added cells and rerouted nets.")
    parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--final", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--lef-dir", required=True, help="folder of the cells' LEF")
    parser.add_argument("--checked", nargs="*", default=[], help="drc folders of sign-off runs, as SEED=FOLDER")
    parser.add_argument("--jobs", type=int, default=4, help="folders read at once")
    arguments = parser.parse_args()

    try:
        scale, die, start_cells, start_nets = read_def(arguments.start)
        _, final_die, final_cells, final_nets = read_def(arguments.final)
        sizes = read_cell_sizes(arguments.lef_dir)
    except (OSError, ReadError) as error:
        print(f"eco_windows: cannot run: {error}")
        return 1
    if final_die != die:
        print(f"eco_windows: the die changed from {die} to {final_die}")
        return 1
    grid = Grid(die)

    # Added cells, fill aside
    cells = {}
    for name, (cell, x, y) in final_cells.items():
        if name in start_cells or cell.startswith("FILLER"):
            continue
        if cell not in sizes:
            print(f"eco_windows: cannot run: no LEF size for {cell}")
            return 1
        width, height = sizes[cell]
        for window in grid.windows_of_box(x, y, x + width, y + height):
            cells.setdefault(window, set()).add(name)

    # Rerouted nets: new, gone, or wired otherwise
    rerouted = sorted(name for name in set(start_nets) | set(final_nets)
                      if start_nets.get(name) != final_nets.get(name))
    nets = {}
    try:
        for name in rerouted:
            for text in (start_nets.get(name, ""), final_nets.get(name, "")):
                for points in route_paths(text, scale):
                    pairs = list(zip(points, points[1:])) or [(points[0], points[0])]
                    for first, second in pairs:
                        box = (min(first[0], second[0]), min(first[1], second[1]),
                               max(first[0], second[0]), max(first[1], second[1]))
                        for window in grid.windows_of_box(*box):
                            nets.setdefault(window, set()).add(name)
    except ReadError as error:
        print(f"eco_windows: cannot run: {error}")
        return 1

    checked = {}
    try:
        entries = [entry.partition("=")[::2] for entry in arguments.checked]
        with multiprocessing.Pool(min(arguments.jobs, max(1, len(entries)))) as pool:
            found = pool.starmap(checked_windows, [(folder, grid) for _, folder in entries])
        for (seed, _), windows in zip(entries, found):
            for window in windows:
                checked.setdefault(window, []).append(seed)
    except (OSError, ReadError, ImportError) as error:
        print(f"eco_windows: cannot run: {error}")
        return 1

    edit = sorted(set(cells) | set(nets), key=lambda window: (window[1], window[0]))
    print(f"grid {grid.columns} x {grid.rows} windows of {grid.width:.3f} x {grid.height:.3f} um")
    print(f"added cells {sum(1 for name in final_cells if name not in start_cells and not final_cells[name][0].startswith('FILLER'))}, "
          f"rerouted nets {len(rerouted)}, windows of the edit {len(edit)}")
    print(f"{'window':>8s} {'x0':>8s} {'y0':>8s} {'x1':>8s} {'y1':>8s} {'cells':>6s} {'nets':>5s}  checked by seed")
    unchecked = 0
    for window in edit:
        seeds = checked.get(window, [])
        unchecked += not seeds
        print(f"{window[0]:3d},{window[1]:<4d} " + " ".join(f"{value:8.2f}" for value in grid.box(window))
              + f" {len(cells.get(window, ())):6d} {len(nets.get(window, ())):5d}  {' '.join(seeds) or '-'}")
    if arguments.checked:
        # How often the runs drew each window, north row first; * marks the edit
        print(f"draws per window over {len(arguments.checked)} runs (* = window of the edit)")
        print("row " + "".join(f"{column:>4d}" for column in range(grid.columns)))
        for row in reversed(range(grid.rows)):
            print(f"{row:3d} " + "".join(f"{len(checked.get((column, row), ())):>3d}"
                                         + ("*" if (column, row) in cells or (column, row) in nets else " ")
                                         for column in range(grid.columns)))
        print(f"eco_windows: {len(edit) - unchecked} of {len(edit)} windows of the edit checked"
              + ("" if not unchecked else f", {unchecked} not yet"))
        return 0 if not unchecked else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
