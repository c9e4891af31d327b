#!/usr/bin/env python3
# ==============================================================================
# eco_windows.py
# DRC windows that an ECO's cells and wires touch
# ==============================================================================

import argparse
import glob
import hashlib
import json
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


def clip_box(path):
    """Box in um of the small shapes of a DRC run's clip."""
    import klayout.db as db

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
    return box.to_dtype(layout.dbu)


def clip_paths(folder):
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        raise ReadError(f"no window*.gds in {folder}")
    return paths


def checked_windows(folder, grid):
    """Windows of one DRC run, each found from the small shapes of its clip."""
    found = set()
    for path in clip_paths(folder):
        centre = clip_box(path).center()
        found.add(grid.window(centre.x, centre.y))
    return found


def read_cell_table(path, placed):
    """Instances of a table of cells with their masters, such as the spare cells that an edit uses."""
    names = []
    total = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#") or "master" in words[:2]:
                continue
            if words[0] in placed:
                if len(words) < 2 or words[1] != placed[words[0]][0]:
                    raise ReadError(f"{path}:{number}: {words[0]} is not a {words[1:2]} in the layout")
                names.append(words[0])
            elif len(words) == 2 and words[1].isdigit():
                if words[0] == "total":
                    total = int(words[1])
            else:
                raise ReadError(f"{path}:{number}: unreadable line '{line.strip()[:80]}'")
    if not names:
        raise ReadError(f"{path}: no cell of the layout")
    if total is not None and total != len(names):
        raise ReadError(f"{path}: {len(names)} cells, its total says {total}")
    return names


def read_net_list(path, nets):
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 1 or words[0] not in nets:
                raise ReadError(f"{path}:{number}: '{line.strip()[:80]}' is no net of the layout")
            names.append(words[0])
    if not names:
        raise ReadError(f"{path}: no nets")
    return names


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def drawn_windows(folder, grid, hashes):
    """Windows of a sign-off run's DRC draw, from its report and its clips."""
    report_path = os.path.join(folder, "report.json")
    with open(report_path) as handle:
        report = json.load(handle)

    # The report hashes its inputs when the run ends, so a layout rebuilt
    # meanwhile passes there. The DEF that the run read is also compared
    # with the copy in its layout folder.
    for path, digest in hashes.items():
        if digest not in report.get("inputs", {}).values():
            raise ReadError(f"{report_path}: the run read another {path}")
    if file_hash(os.path.join(folder, "layout", "final.def")) != hashes["DEF"]:
        raise ReadError(f"{folder}/layout/final.def: the run read another DEF")
    drc = report.get("checks", {}).get("drc")
    if not drc:
        raise ReadError(f"{report_path}: no drc check")
    counts = [re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note) for note in drc.get("notes", [])]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        raise ReadError(f"{report_path}: no note of how many windows the deck ran on")
    count, total = (int(value) for value in counts[0].groups())
    if total != grid.columns * grid.rows:
        raise ReadError(f"{report_path}: the die has {total} windows, the grid {grid.columns * grid.rows}")

    # A clip keeps whole shapes that touch its window and border, which
    # reach up to 7 um past the window. A clip two windows wide would be
    # taken for one, so it fails instead.
    paths = clip_paths(os.path.join(folder, "drc"))
    found = set()
    for path in paths:
        box = clip_box(path)
        if box.width() >= 2 * grid.width or box.height() >= 2 * grid.height:
            raise ReadError(f"{path}: its shapes span {box.width():.2f} x {box.height():.2f} um, "
                            f"more than one window")
        found.add(grid.window(box.center().x, box.center().y))
    if len(paths) != count or len(found) != count:
        raise ReadError(f"{folder}: the report says {count} windows, {len(paths)} clips give {len(found)}")
    return found, drc.get("status", "?")


def report_edit(arguments, grid, cells, nets, edited, rerouted, added, used, changed):
    """Windows of the edit with their cells, edited and moved nets, and the runs that drew them."""
    drawn, statuses = {}, []
    try:
        if arguments.missed and not arguments.drawn:
            raise ReadError("--missed needs --drawn")
        if arguments.drawn:
            if not arguments.final_gds:
                raise ReadError("--drawn needs --final-gds")
            hashes = {"DEF": file_hash(arguments.final), "GDS": file_hash(arguments.final_gds)}
            entries = [entry.partition("=")[::2] for entry in arguments.drawn]
            if any(not label or not folder for label, folder in entries):
                raise ReadError("--drawn takes LABEL=FOLDER")
            with multiprocessing.Pool(min(arguments.jobs, len(entries))) as pool:
                found = pool.starmap(drawn_windows, [(folder, grid, hashes) for _, folder in entries])
            for (label, _), (windows, status) in zip(entries, found):
                statuses.append(f"{label} (drc {status}, {len(windows)} windows)")
                for window in windows:
                    drawn.setdefault(window, []).append(label)
    except (OSError, ReadError, ValueError, ImportError) as error:
        print(f"eco_windows: cannot run: {error}")
        return 1

    edit = sorted(set(cells) | set(nets), key=lambda window: (window[1], window[0]))
    moved = set(rerouted) - edited
    print(f"grid {grid.columns} x {grid.rows} windows of {grid.width:.3f} x {grid.height:.3f} um")
    print(f"used cells {used}, added cells {added}, changed cells {len(changed)}, rerouted nets {len(rerouted)} "
          f"(edited {len(set(rerouted) & edited)}, moved by the router {len(moved)}), "
          f"edited nets with unchanged wires {len(edited - set(rerouted))}, windows of the edit {len(edit)}")
    if arguments.drawn:
        print("sign-off runs read: " + ", ".join(statuses))
    print(f"{'window':>8s} {'x0':>8s} {'y0':>8s} {'x1':>8s} {'y1':>8s} {'cells':>6s} {'edited':>6s} {'moved':>6s}"
          + ("  drawn by run" if arguments.drawn else ""))
    for window in edit:
        names = nets.get(window, set())
        print(f"{window[0]:3d},{window[1]:<4d} " + " ".join(f"{value:8.2f}" for value in grid.box(window))
              + f" {len(cells.get(window, ())):6d} {len(names & edited):6d} {len(names - edited):6d}"
              + (f"  {' '.join(drawn.get(window, [])) or '-'}" if arguments.drawn else ""))

    missed = [window for window in edit if window not in drawn]
    if arguments.drawn:
        print(f"eco_windows: {len(edit) - len(missed)} of {len(edit)} windows of the edit drawn, "
              f"{len(missed)} not")
    if arguments.reasons:
        with open(arguments.reasons, "w") as handle:
            handle.write(f"{'# window':<9s} {'reason':<7s} name\n")
            for window in edit:
                rows = [("changed" if name in changed else "cell", name) for name in sorted(cells.get(window, ()))]
                rows += [("edited" if name in edited else "moved", name) for name in sorted(nets.get(window, ()))]
                rows.sort(key=lambda row: ("cell", "changed", "edited", "moved").index(row[0]))
                for reason, name in rows:
                    handle.write(f"{window[0]},{window[1]:<6d} {reason:<7s} {name}\n")
    if arguments.missed:
        with open(arguments.missed, "w") as handle:
            handle.write("".join(f"{column},{row}\n" for column, row in missed))
    return 0


def main():
    parser = argparse.ArgumentParser(description="DRC windows of an ECO's added cells and rerouted nets.")
    parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--final", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--lef-dir", required=True, help="folder of the cells' LEF")
    parser.add_argument("--checked", nargs="*", default=[], help="drc folders of sign-off runs, as SEED=FOLDER")
    parser.add_argument("--jobs", type=int, default=4, help="folders read at once")
    parser.add_argument("--cells", help="table of the cells that the edit uses, as instance and master")
    parser.add_argument("--edited", help="list of the nets whose pins the edit changes")
    parser.add_argument("--drawn", nargs="*", default=[], help="sign-off runs' output folders, as LABEL=FOLDER")
    parser.add_argument("--final-gds", help="GDS after the ECO, which the --drawn runs must have read")
    parser.add_argument("--reasons", help="file for each window's cells and nets")
    parser.add_argument("--missed", help="file for the windows of the edit that no --drawn run drew")
    arguments = parser.parse_args()
    if arguments.drawn and arguments.checked:
        parser.error("--drawn and --checked don't go together")
    split = arguments.cells or arguments.edited or arguments.drawn or arguments.reasons or arguments.missed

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

    # Used cells of the layout before, such as spare cells
    used = []
    edited = set()
    try:
        if arguments.cells:
            used = read_cell_table(arguments.cells, start_cells)
        if arguments.edited:
            edited = set(read_net_list(arguments.edited, set(start_nets) | set(final_nets)))
    except (OSError, ReadError) as error:
        print(f"eco_windows: cannot run: {error}")
        return 1
    # Cells whose master or place differ count at both places
    changed = sorted(name for name in final_cells
                     if name in start_cells and final_cells[name] != start_cells[name]) if split else []
    for name in used + changed:
        for cell, x, y in {start_cells[name], final_cells.get(name, start_cells[name])}:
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

    if split:
        return report_edit(arguments, grid, cells, nets, edited, rerouted,
                           sum(1 for name in final_cells if name not in start_cells), len(used), changed)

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
