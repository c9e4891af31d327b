#!/usr/bin/env python3
# ==============================================================================
# check_vt.py
# Share of SLVT standard cells
# ==============================================================================

import argparse
import collections
import os
import re
import sys

from design_reader import ReadError, is_physical_only, read_cell_names, read_lef_cells

LIMIT_PCT = 28.0

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells.")
    parser.add_argument("design", help="flat Verilog netlist or DEF")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"),
                        help="folder of the cell and macro LEF files, for their classes")
    arguments = parser.parse_args()

    try:
        cells = read_lef_cells(arguments.lef_dir)
        instances = read_cell_names(arguments.design)
    except (OSError, ReadError) as error:
        print(f"slvt_cells: cannot run: {error}")
        return 1

    # Count by flavour, leaving out macros and cells without logic
    flavours = collections.Counter()
    left_out = collections.Counter()
    for name, cell_name in instances:
        cell = cells.get(cell_name)
        if cell is None or cell.kind is None:
            print(f"slvt_cells: cannot run: cell {cell_name} of {name} has no class in any LEF")
            return 1
        if cell.kind == "BLOCK" or is_physical_only(cell):
            left_out[cell.kind] += 1
            continue
        match = FLAVOUR.search(cell_name)
        if not match:
            print(f"slvt_cells: cannot run: standard cell {cell_name} of {name} has no flavour suffix")
            return 1
        flavours[match.group(1)] += 1

    total = sum(flavours.values())
    if total == 0:
        print(f"slvt_cells: cannot run: no standard cells in {arguments.design}")
        return 1

    share = 100.0 * flavours["SL"] / total
    print(f"standard cells {total}: " + ", ".join(f"{flavour} {flavours[flavour]}" for flavour in ("R", "L", "SL", "SRAM")))
    print("left out: " + (", ".join(f"{kind} {count}" for kind, count in sorted(left_out.items())) or "none"))
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"slvt_cells: {share:.2f}% (<= {LIMIT_PCT:g}%) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
