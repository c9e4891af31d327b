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
import multiprocessing
import os
import re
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


def markers(report, judged=None):
    import klayout.rdb as rdb

    database = rdb.ReportDatabase("")
    database.load(report)
    found = collections.Counter()
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        values = sorted(value.to_s() for value in item.each_value())
        if judged and not touches(values, judged):
            continue
        found[(category, tuple(values))] += 1
    return found


def touches(values, box):
    """Whether a marker's points reach into a box; a marker without points does."""
    points = [(float(x), float(y)) for text in values for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)]
    if not points:
        return True
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return min(xs) <= box[2] and max(xs) >= box[0] and min(ys) <= box[3] and max(ys) >= box[1]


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


def run_deck(deck, gds, report, log, judged=None):
    # The deck reads a relative report path from the GDS's folder
    gds, report = os.path.abspath(gds), os.path.abspath(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"deck exit {result.returncode} on {gds} (log {log})")
    if not os.path.exists(report):
        raise RuntimeError(f"deck wrote no report for {gds} (log {log})")
    return markers(report, judged)


def check_window(job):
    """Clips, deck runs and new markers of one window, as (error, lines, new markers)."""
    arguments, grid, (column, row) = job
    x0, y0, x1, y1 = grid.box((column, row))
    box = (x0 - BORDER_UM, y0 - BORDER_UM, x1 + BORDER_UM, y1 + BORDER_UM)
    stem = os.path.join(arguments.out, f"w{column}_{row}")

    # With a halo the clip is cut wider and only markers that reach the
    # window and its border count. A wire that the clip cuts leaves width
    # and area markers at the cut, and where the edit moved wires across
    # it those differ between the two clips.
    halo = arguments.halo
    cut = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
    try:
        found = {}
        for side, gds, plant in (("before", arguments.before, False),
                                 ("after", arguments.after, arguments.plant)):
            piece = f"{stem}_{side}.gds"
            clip(gds, cut, piece, plant)
            found[side] = run_deck(arguments.deck, piece, f"{stem}_{side}.lyrdb", f"{stem}_{side}.log",
                                   box if halo else None)
        changed = changed_area(f"{stem}_before.gds", f"{stem}_after.gds")
    except (OSError, RuntimeError) as error:
        return str(error), [], 0
    new = found["after"] - found["before"]
    allowed = {key: number for key, number in new.items() if key[0] in arguments.allowed_rules}
    new = new - collections.Counter(allowed)
    count = sum(new.values())
    lines = [f"{column:>4d},{row:<3d} {x0:8.2f} {y0:8.2f} {x1:8.2f} {y1:8.2f} {changed:12.4f} "
             f"{sum(found['before'].values()):6d} {sum(found['after'].values()):6d} {count:5d}"]
    for rule, number in sorted(collections.Counter(key[0] for key in new.elements()).items()):
        lines.append(f"         new marker: {rule} x {number}")
    moved = collections.Counter()
    for key, number in allowed.items():
        moved[key[0]] += number
    for rule, number in sorted(moved.items()):
        lines.append(f"         moved marker of a rule sign-off allowed: {rule} x {number}")
    return None, lines, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF that gives the die")
    parser.add_argument("--before", required=True, help="GDS before the ECO")
    parser.add_argument("--after", required=True, help="GDS after the ECO")
    parser.add_argument("--deck", required=True, help="the flow's KLayout DRC deck")
    parser.add_argument("--out", required=True, help="folder for clips, reports and logs")
    parser.add_argument("--plant", action="store_true", help="plant an M5 square in each ECO clip")
    parser.add_argument("--labels", default="1.0,ECO", help="column titles of the two layouts, as BEFORE,AFTER")
    parser.add_argument("--jobs", type=int, default=1, help="windows checked at once")
    parser.add_argument("--threads", type=int, help="threads of each deck run, in place of the deck's own")
    parser.add_argument("--halo", type=float, default=0.0, help="um cut beyond the border, whose markers don't count")
    parser.add_argument("--allowed", help="violations list of a passing sign-off DRC run of the same layout: "
                        "new markers of its rules are listed and do not fail")
    parser.add_argument("windows", nargs="+", help="windows as COLUMN,ROW")
    arguments = parser.parse_args()

    # Rules whose markers the sign-off run allowed on the whole layout: the
    # router's moved wires move their markers too, which the check would
    # otherwise count as new.
    arguments.allowed_rules = set()
    if arguments.allowed:
        with open(arguments.allowed) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 5:
                    sys.exit(f"drc_edit_windows: {arguments.allowed}: unreadable line '{line.strip()}'")
                arguments.allowed_rules.add(words[0])
        if not arguments.allowed_rules:
            sys.exit(f"drc_edit_windows: {arguments.allowed} lists no marker")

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

    # The deck sets its own thread count, so a copy with the count asked
    # for runs in its place.
    if arguments.threads:
        with open(arguments.deck) as handle:
            text = handle.read()
        if len(re.findall(r"^threads\(\d+\)$", text, re.M)) != 1:
            print(f"drc_edit_windows: cannot run: no single threads() line in {arguments.deck}")
            return 1
        arguments.deck = os.path.join(arguments.out, "deck_threads.lydrc")
        with open(arguments.deck, "w") as handle:
            handle.write(re.sub(r"^threads\(\d+\)$", f"threads({arguments.threads})", text, flags=re.M))

    before_label, _, after_label = arguments.labels.partition(",")
    failed = 0
    print(f"{'window':>8s} {'x0':>8s} {'y0':>8s} {'x1':>8s} {'y1':>8s} {'changed um2':>12s} "
          f"{before_label:>6s} {after_label:>6s} {'new':>5s}")
    jobs = [(arguments, grid, window) for window in windows]
    pool = multiprocessing.Pool(min(arguments.jobs, len(jobs))) if arguments.jobs > 1 else None
    try:
        for window, (error, lines, count) in zip(windows, pool.imap(check_window, jobs) if pool
                                                  else map(check_window, jobs)):
            if error:
                print(f"drc_edit_windows: cannot run on window {window[0]},{window[1]}: {error}")
                return 1
            print("\n".join(lines), flush=True)
            failed += count > 0
    finally:
        if pool:
            pool.terminate()
    verdict = "FAIL" if failed else "PASS"
    print(f"drc_edit_windows: {verdict}: {len(windows) - failed} of {len(windows)} windows "
          f"with no marker that the layout before the ECO lacks")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
