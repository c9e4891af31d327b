#!/usr/bin/env python3
# ==============================================================================
# lp_power_split.py
# Clock-tree and idle power of release 2.2, by group
# ==============================================================================

import argparse
import sys

from power_split import ReadError, check_sums, compare_check, read_report, row_power

SPARE_LABELS = ("spare_gates", "spare_tree_gated", "spare_tree_ungated", "spare_enable_clock_pin")

CLOCK_ROWS = (
    ("Gated tree buffers", ("tree_gated",), ("spare_tree_gated",)),
    ("Ungated tree buffers, less the spares'", ("tree_ungated",), ("spare_tree_ungated", "spare_leaf_share")),
    ("Clock cells of the spare flops", ("spare_gates", "spare_tree_gated", "spare_tree_ungated", "spare_leaf_share"),
     ()),
    ("Useful-skew buffers", ("skew",), ()),
    ("Clock gates, less the spare gates", ("gates",), ("spare_gates",)),
)

HOLD_ROWS = (
    ("Hold cells (combinational)", ("hold",), ()),
)

REGISTER_ROWS = (
    ("Gated flops", ("flops_gated_clock_pin",), ()),
    ("Ungated flops, less the enable flops", ("flops_ungated_clock_pin",), ("spare_enable_clock_pin",)),
    ("Enable flops of the spare gates", ("spare_enable_clock_pin",), ()),
    ("Spare flops", ("flops_spare_clock_pin",), ()),
)

IDLE_ROWS = CLOCK_ROWS + (
    ("Ungated flops, clock pins, less enable flops", ("flops_ungated_clock_pin",), ("spare_enable_clock_pin",)),
    ("Enable flops of the spare gates, clock pins", ("spare_enable_clock_pin",), ()),
    ("Ungated and enable flops, rest", ("flops_ungated",), ("flops_ungated_clock_pin",)),
    ("Spare flops, clock pins", ("flops_spare_clock_pin",), ()),
    ("Spare flops, rest", ("flops_spare",), ("flops_spare_clock_pin",)),
    ("Gated flops", ("flops_gated",), ()),
    ("Hold cells", ("hold",), ()),
    ("Spare gates and ties", ("spare_logic",), ()),
    ("Other logic", ("logic",), ()),
)

SPARE_ROWS = (
    ("Spare clock gates", ("spare_gates",), ()),
    ("Buffers serving spare clocks alone", ("spare_tree_gated", "spare_tree_ungated"), ()),
    ("Spare pins' share of shared leaves", ("spare_leaf_share",), ()),
    ("Enable flops, clock pins", ("spare_enable_clock_pin",), ()),
    ("Spare flops, clock pins", ("flops_spare_clock_pin",), ()),
)

CELL_LABELS = ("design_sequential", "design_combinational", "design_clock")


def load(path, log):
    figures = read_report(path)
    for window in ("idle", "full"):
        for label in SPARE_LABELS:
            if (window, label) not in figures["power"]:
                raise ReadError(f"{path}: no power of {label} in the {window} window")
    for label in ("spare_gates", "spare_enable"):
        if label not in figures["count"]:
            raise ReadError(f"{path}: no count of {label}")
    check_sums(figures, path)
    compare_check(figures, path, log)
    return figures


def total(figures, window, rows):
    return sum(sum(row_power(figures, window, plus, minus)) for _, plus, minus in rows)


def table(releases, window, rows, title, expected=None):
    names = [figures["release"] for figures in releases]
    lines = [title, "", f"{'group':46s} " + " ".join(f"{name:>8s}" for name in names)
             + (f" {'change':>8s}" if len(releases) == 2 else "")]
    for name, plus, minus in rows + (("Total", tuple(label for _, p, _ in rows for label in p),
                                      tuple(label for _, _, m in rows for label in m)),):
        values = [sum(row_power(figures, window, plus, minus)) for figures in releases]
        line = f"{name:46s} " + " ".join(f"{value:8.3f}" for value in values)
        if len(values) == 2:
            line += f" {values[1] - values[0]:8.3f}"
        lines.append(line)
    if expected:
        for figures in releases:
            want = sum(figures["power"][(window, label)][3] for label in expected)
            found = total(figures, window, rows)
            if abs(found - want) > 1e-3 * max(want, 1e-3):
                raise ReadError(f"release {figures['release']}: {window} window: rows give {found:.4f} mW, "
                                f"the report {want:.4f} mW")
    return lines


def structure(releases):
    lines = ["Spare clock network (cells)", "", f"{'figure':46s} "
             + " ".join(f"{figures['release']:>8s}" for figures in releases)]
    for label in ("flops_spare", "spare_gates", "spare_enable", "spare_tree_gated", "spare_tree_ungated"):
        lines.append(f"{label:46s} " + " ".join(f"{figures['count'].get(label, 0):8d}" for figures in releases))
    lines.append(f"{'clock cells of spare sinks alone / shared leaves':46s} "
                 + " ".join(f"{'%d/%d' % figures['spare_tree']:>8s}" for figures in releases))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Clock-tree and idle power of release 2.2 by group, "
                                                 "with the spare flops' clock power at idle.")
    parser.add_argument("report", help="split report of the release")
    parser.add_argument("--check", required=True, help="the power check's output of the same activity")
    parser.add_argument("--base", nargs=2, metavar=("REPORT", "CHECK"), help="split and power check of a release to "
                                                                               "compare with")
    parser.add_argument("--spare-limit-mw", type=float, help="fail when the spare flops' idle clock power is above")
    arguments = parser.parse_args()
    try:
        figures = load(arguments.report, arguments.check)
        releases = [figures]
        if arguments.base:
            releases.insert(0, load(*arguments.base))
        if len({release["period_ns"] for release in releases}) != 1:
            raise ReadError("the releases run at different periods")
    except (OSError, ReadError) as error:
        print(f"lp_power_split: cannot run: {error}")
        return 2

    try:
        lines = [f"Release{'s' if len(releases) > 1 else ''} " + " and ".join(r["release"] for r in releases)
                 + f" ({figures['period_ns'] * 1000:g} ps), TT, power check's windows, mW",
                 "Cells as the power check gives them: idle "
                 + " and ".join(f"{r['check']['idle']:.4f}" for r in releases)
                 + ", full " + " and ".join(f"{r['check']['full']:.4f}" for r in releases), ""]
        lines += table(releases, "full", CLOCK_ROWS, "Clock group (cells with every output on a clock), full-load "
                                                     "window", ("design_clock",))
        lines.append("")
        lines += table(releases, "full", HOLD_ROWS, "Hold cells, full-load window, outside the clock group")
        lines.append("")
        lines += table(releases, "full", REGISTER_ROWS, "Register clock pins, full-load window")
        lines.append("")
        lines += table(releases, "idle", IDLE_ROWS, "Standard cells, idle window", CELL_LABELS)
        lines.append("")
        lines += table(releases, "idle", SPARE_ROWS, "Spare flops' clock power, idle window")
        lines.append("")
        lines += structure(releases)
    except ReadError as error:
        print(f"lp_power_split: cannot run: {error}")
        return 2

    spare = total(figures, "idle", SPARE_ROWS)
    if arguments.spare_limit_mw is None:
        lines += ["", f"spare clock power: release {figures['release']} {spare:.3f} mW at idle"]
        print("\n".join(lines))
        return 0
    verdict = "PASS" if spare <= arguments.spare_limit_mw else "FAIL"
    lines += ["", f"spare clock power: release {figures['release']} {spare:.3f} mW at idle "
                  f"(limit {arguments.spare_limit_mw:.2f}) {verdict}"]
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
