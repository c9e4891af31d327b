#!/usr/bin/env python3
# ==============================================================================
# power_split.py
# Clock-tree and idle power of two releases, by group
# ==============================================================================

import argparse
import re
import sys

CLOCK_ROWS = (
    ("Ungated tree buffers, less the spare flops'", ("tree_ungated",), ("spare_tree", "spare_leaf_share")),
    ("Clock cells of the spare flops", ("spare_tree", "spare_leaf_share"), ()),
    ("Gated tree buffers", ("tree_gated",), ()),
    ("Clock gates", ("gates",), ()),
    ("Useful-skew buffers", ("skew",), ()),
)

IDLE_ROWS = CLOCK_ROWS + (
    ("Ungated flops, clock pins", ("flops_ungated_clock_pin",), ()),
    ("Ungated flops, rest", ("flops_ungated",), ("flops_ungated_clock_pin",)),
    ("Spare flops", ("flops_spare",), ()),
    ("Gated flops", ("flops_gated",), ()),
    ("Hold cells", ("hold",), ()),
    ("Spare gates and ties", ("spare_logic",), ()),
    ("Other logic", ("logic",), ()),
)

REGISTER_ROWS = (
    ("Gated flops, clock pins", ("flops_gated_clock_pin",), ()),
    ("Ungated flops, clock pins", ("flops_ungated_clock_pin",), ()),
    ("Spare flops, clock pins", ("flops_spare_clock_pin",), ()),
)

CELL_GROUPS = ("design_sequential", "design_combinational", "design_clock")
CLOCK_GROUPS = ("tree_ungated", "tree_gated", "gates", "skew")
GROUPS = ("tree_ungated", "tree_gated", "gates", "skew", "flops_ungated", "flops_gated", "flops_spare",
          "hold", "spare_logic", "logic")


class ReadError(Exception):
    pass


def read_report(path):
    figures = {"power": {}, "count": {}, "depth": {}, "input": {}, "load": {}, "master": {}, "origin": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "release":
                    figures["release"] = fields[1]
                elif kind == "period_ns":
                    figures["period_ns"] = float(fields[1])
                elif kind == "count":
                    figures["count"][fields[1]] = int(fields[2])
                elif kind == "master":
                    figures["master"][(fields[1], fields[2])] = int(fields[3])
                elif kind == "depth":
                    figures["depth"][fields[1]] = fields[2:5]
                elif kind == "input_fF":
                    figures["input"][fields[1]] = float(fields[2])
                elif kind == "load_fF":
                    figures["load"][fields[1]] = float(fields[2])
                elif kind == "spare_tree":
                    figures["spare_tree"] = (int(fields[1]), int(fields[2]))
                elif kind == "power":
                    figures["power"][(fields[1], fields[2])] = [float(value) for value in fields[3:7]]
                elif kind == "origin":
                    figures["origin"][(fields[1], fields[3])] = int(fields[4])
                else:
                    raise ValueError(kind)
            except (IndexError, ValueError):
                raise ReadError(f"{path}:{number}: unreadable line: {line.strip()}")
    for key in ("release", "period_ns", "spare_tree"):
        if key not in figures:
            raise ReadError(f"{path}: no {key} line")
    for window in ("idle", "full"):
        for label in GROUPS + CELL_GROUPS + ("design_clock", "spare_leaf_share", "spare_tree",
                                               "flops_ungated_clock_pin", "flops_gated_clock_pin", "flops_spare_clock_pin"):
            if (window, label) not in figures["power"]:
                raise ReadError(f"{path}: no power of {label} in the {window} window")
    return figures


def check_sums(figures, path):
    """The groups must add up to the power report's own cell and clock totals."""
    for window in ("idle", "partial", "full"):
        if (window, "design_clock") not in figures["power"]:
            continue
        for column, kind in enumerate(("internal", "switching", "leakage", "total")):
            cells = sum(figures["power"][(window, label)][column] for label in CELL_GROUPS)
            groups = sum(figures["power"][(window, group)][column] for group in GROUPS)
            clock = figures["power"][(window, "design_clock")][column]
            clock_groups = sum(figures["power"][(window, group)][column] for group in CLOCK_GROUPS)
            for name, expected, found in (("cells", cells, groups), ("clock", clock, clock_groups)):
                if abs(found - expected) > 1e-3 * max(expected, 1e-3):
                    raise ReadError(f"{path}: {window} window: groups give {found:.4f} mW of {kind} {name} power, "
                                    f"the report {expected:.4f} mW")


def compare_check(figures, path, log_path):
    """The split's cell power of each window must be the power check's own figure."""
    with open(log_path) as handle:
        text = handle.read()
    for window in ("idle", "full"):
        match = re.search(rf"^{window}\s+\S+\s+\S+\s+\S+\s+\S+\s+\S+\s+(\S+)$", text, re.M)
        if not match:
            raise ReadError(f"{log_path}: no {window} row of the power check")
        expected = float(match.group(1))
        found = sum(figures["power"][(window, label)][3] for label in CELL_GROUPS)
        if abs(found - expected) > 1e-3 * expected:
            raise ReadError(f"{path}: {window} window: {found:.4f} mW of cells, the power check {expected:.4f} mW")
        figures.setdefault("check", {})[window] = expected


def row_power(figures, window, plus, minus):
    """Dynamic and leakage power of a row, in mW."""
    dynamic = leakage = 0.0
    for sign, labels in ((1.0, plus), (-1.0, minus)):
        for label in labels:
            internal, switching, leak, _ = figures["power"][(window, label)]
            dynamic += sign * (internal + switching)
            leakage += sign * leak
    return dynamic, leakage


def table(old, new, window, rows, title):
    scale = old["period_ns"] / new["period_ns"]
    lines = [title, "",
             f"{'group':44s} {'1.1':>8s} {'1.1 at':>8s} {'2.0':>8s} {'change':>8s} {'share':>7s}",
             f"{'':44s} {'meas.':>8s} {'833 ps':>8s} {'meas.':>8s} {'':>8s} {'':>7s}"]
    measured = []
    for name, plus, minus in rows:
        old_dynamic, old_leakage = row_power(old, window, plus, minus)
        new_dynamic, new_leakage = row_power(new, window, plus, minus)
        measured.append((name, old_dynamic + old_leakage, old_dynamic * scale + old_leakage, new_dynamic + new_leakage))
    old_total = sum(row[1] for row in measured)
    new_total = sum(row[3] for row in measured)
    rise = new_total - old_total
    period = sum(row[2] - row[1] for row in measured)
    lines.append(f"{'Period, 900 to 833 ps (derived)':44s} {'':>8s} {'':>8s} {'':>8s} {period:8.3f} "
                 f"{100 * period / rise:6.1f}%")
    for name, old_power, scaled, new_power in measured:
        change = new_power - scaled
        lines.append(f"{name:44s} {old_power:8.3f} {scaled:8.3f} {new_power:8.3f} {change:8.3f} {100 * change / rise:6.1f}%")
    lines.append(f"{'Total':44s} {old_total:8.3f} {old_total + period:8.3f} {new_total:8.3f} {rise:8.3f} {100.0:6.1f}%")
    return lines


def structure(old, new):
    lines = ["Clock network (count, clock input capacitance in fF, load in fF, depth in clock cells)", ""]
    lines.append(f"{'figure':44s} {'1.1':>10s} {'2.0':>10s}")
    for group in GROUPS:
        lines.append(f"{'cells, ' + group:44s} {old['count'].get(group, 0):10d} {new['count'].get(group, 0):10d}")
    for group in ("tree_ungated", "tree_gated", "gates", "skew", "spare_tree"):
        lines.append(f"{'input fF, ' + group:44s} {old['input'].get(group, 0.0):10.1f} {new['input'].get(group, 0.0):10.1f}")
    for kind in ("pins", "wire", "register_pins", "spare_pins"):
        lines.append(f"{'clock net load fF, ' + kind:44s} {old['load'].get(kind, 0.0):10.1f} {new['load'].get(kind, 0.0):10.1f}")
    for group in ("flops_ungated", "flops_gated", "flops_spare"):
        lines.append(f"{'depth min/max/mean, ' + group:44s} {'/'.join(old['depth'].get(group, ['-'] * 3)):>10s} "
                     f"{'/'.join(new['depth'].get(group, ['-'] * 3)):>10s}")
    lines.append(f"{'cells of spare flops alone / shared leaves':44s} {'%d/%d' % old['spare_tree']:>10s} "
                 f"{'%d/%d' % new['spare_tree']:>10s}")
    masters = sorted(set(old["master"]) | set(new["master"]))
    for key in masters:
        lines.append(f"{'cells, ' + ' '.join(key):44s} {old['master'].get(key, 0):10d} {new['master'].get(key, 0):10d}")
    for figures in (old, new):
        for (window, origin), count in sorted(figures["origin"].items()):
            lines.append(f"register clock pins {figures['release']} {window}: {count} of activity origin {origin}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Clock-tree and idle power of release 1.1 against 2.0, by group.")
    parser.add_argument("old", help="split report of release 1.1")
    parser.add_argument("new", help="split report of release 2.0")
    parser.add_argument("--checks", nargs=2, required=True, metavar=("OLD_LOG", "NEW_LOG"),
                        help="the power check's output of each release, from the same activity")
    arguments = parser.parse_args()
    try:
        old = read_report(arguments.old)
        new = read_report(arguments.new)
        check_sums(old, arguments.old)
        check_sums(new, arguments.new)
        compare_check(old, arguments.old, arguments.checks[0])
        compare_check(new, arguments.new, arguments.checks[1])
    except (OSError, ReadError) as error:
        print(f"power_split: cannot run: {error}")
        return 1

    lines = [f"Releases {old['release']} ({old['period_ns'] * 1000:g} ps) and {new['release']} "
             f"({new['period_ns'] * 1000:g} ps), TT, power check's windows, mW",
             f"Cells as the power check gives them: idle {old['check']['idle']:.4f} and {new['check']['idle']:.4f}, "
             f"full {old['check']['full']:.4f} and {new['check']['full']:.4f}", ""]
    lines += table(old, new, "full", CLOCK_ROWS, "Clock group (cells with every output on a clock), full-load window")
    lines.append("")
    lines += table(old, new, "full", (("Hold cells (combinational)", ("hold",), ()),),
                   "Hold cells, full-load window, outside the clock group")
    lines.append("")
    lines += table(old, new, "full", REGISTER_ROWS, "Register clock pins, full-load window, outside the clock group")
    lines.append("")
    lines += table(old, new, "idle", IDLE_ROWS, "Standard cells, idle window")
    lines.append("")
    lines += structure(old, new)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
