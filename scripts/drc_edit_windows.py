#!/usr/bin/env python3
# ==============================================================================
# drc_edit_windows.py
# The flow's DRC deck on chosen windows of an ECO's edit, before and after
# ==============================================================================
#
# Sign-off's DRC check runs the deck on a draw of the die's windows, and the
# draw cannot be pointed at a window. This script stands in for the windows
# of the edit that no draw reached: it clips the same box (the window and a
# border) from the layout before and after the ECO, runs the flow's KLayout
# deck on each clip, and compares the markers by rule and place. A marker of
# the ECO's clip that the 1.0 clip lacks fails the check; markers in both
# (stock cells' own markers, and the clip's cut edges) are counted and
# listed. The area where the two clips differ shows that each window holds a
# part of the edit. A run that cannot finish, or a report that cannot be read,
# fails.
#
# --plant puts a 20 x 20 nm M5 square in the middle of each ECO clip, which
# the deck must flag: the check is seen to fail on it.

import argparse
import collections
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_windows  # noqa: E402

BORDER_UM = 1.0
M5 = (50, 0)
PLANT_UM = 0.02


def clip(gds, box, out, plant):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{gds}: {len(tops)} top cells")
    top = tops[0]
    name = top.name
    index = layout.clip(top.cell_index(), db.DBox(*box))
    top.name = name + "_full"
    piece = layout.cell(index)
    piece.name = name
    if plant:
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        layer = layout.layer(*M5)
        piece.shapes(layer).insert(db.DBox(cx, cy, cx + PLANT_UM, cy + PLANT_UM))
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(index)
    layout.write(out, options)


def markers(report):
    import klayout.rdb as rdb

    database = rdb.ReportDatabase("")
    database.load(report)
    found = collections.Counter()
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        values = sorted(value.to_s() for value in item.each_value())
        found[(category, tuple(values))] += 1
    return found


def changed_area(before, after):
    """Area in um2 of the XOR of the two clips over every layer."""
    import klayout.db as db

    layouts = []
    for path in (before, after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    first, second = layouts
    infos = {first.get_info(index).to_s(): index for index in first.layer_indexes()}
    infos.update({second.get_info(index).to_s(): None for index in second.layer_indexes()
                  if second.get_info(index).to_s() not in infos})
    area = 0.0
    for text in infos:
        regions = []
        for layout in layouts:
            index = layout.find_layer(db.LayerInfo.from_string(text))
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index)) if index is not None
                           else db.Region())
        area += (regions[0] ^ regions[1]).area() * first.dbu * first.dbu
    return area


def run_deck(deck, gds, report, log):
    # The deck reads a relative report path from the GDS's folder
    gds, report = os.path.abspath(gds), os.path.abspath(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"deck exit {result.returncode} on {gds} (log {log})")
    if not os.path.exists(report):
        raise RuntimeError(f"deck wrote no report for {gds} (log {log})")
    return markers(report)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF that gives the die")
    parser.add_argument("--before", required=True, help="GDS before the ECO")
    parser.add_argument("--after", required=True, help="GDS after the ECO")
    parser.add_argument("--deck", required=True, help="the flow's KLayout DRC deck")
    parser.add_argument("--out", required=True, help="folder for clips, reports and logs")
    parser.add_argument("--plant", action="store_true", help="plant an M5 square in each ECO clip")
    parser.add_argument("windows", nargs="+", help="windows as COLUMN,ROW")
    arguments = parser.parse_args()

    try:
        _, die, _, _ = eco_windows.read_def(arguments.def_path)
        grid = eco_windows.Grid(die)
        windows = []
        for text in arguments.windows:
            column, row = (int(part) for part in text.split(","))
            if not (0 <= column < grid.columns and 0 <= row < grid.rows):
                raise RuntimeError(f"window {text} is outside the {grid.columns} x {grid.rows} grid")
            windows.append((column, row))
        for path in (arguments.before, arguments.after, arguments.deck):
            if not os.path.exists(path):
                raise RuntimeError(f"no {path}")
    except (OSError, RuntimeError, ValueError, eco_windows.ReadError) as error:
        print(f"drc_edit_windows: cannot run: {error}")
        return 1
    os.makedirs(arguments.out, exist_ok=True)

    failed = 0
    print(f"{'window':>8s} {'x0':>8s} {'y0':>8s} {'x1':>8s} {'y1':>8s} {'changed um2':>12s} "
          f"{'1.0':>6s} {'ECO':>6s} {'new':>5s}")
    for column, row in windows:
        x0, y0, x1, y1 = grid.box((column, row))
        box = (x0 - BORDER_UM, y0 - BORDER_UM, x1 + BORDER_UM, y1 + BORDER_UM)
        stem = os.path.join(arguments.out, f"w{column}_{row}")
        try:
            found = {}
            for side, gds, plant in (("before", arguments.before, False),
                                     ("after", arguments.after, arguments.plant)):
                piece = f"{stem}_{side}.gds"
                clip(gds, box, piece, plant)
                found[side] = run_deck(arguments.deck, piece, f"{stem}_{side}.lyrdb", f"{stem}_{side}.log")
            changed = changed_area(f"{stem}_before.gds", f"{stem}_after.gds")
        except (OSError, RuntimeError) as error:
            print(f"drc_edit_windows: cannot run on window {column},{row}: {error}")
            return 1
        new = found["after"] - found["before"]
        count = sum(new.values())
        failed += count > 0
        print(f"{column:>4d},{row:<3d} {x0:8.2f} {y0:8.2f} {x1:8.2f} {y1:8.2f} {changed:12.4f} "
              f"{sum(found['before'].values()):6d} {sum(found['after'].values()):6d} {count:5d}")
        for rule, number in sorted(collections.Counter(key[0] for key in new.elements()).items()):
            print(f"         new marker: {rule} x {number}")
    verdict = "FAIL" if failed else "PASS"
    print(f"drc_edit_windows: {verdict}: {len(windows) - failed} of {len(windows)} windows "
          f"with no marker that the layout before the ECO lacks")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
