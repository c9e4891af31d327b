#!/usr/bin/env python3
# ==============================================================================
# gds_layer_diff.py
# Layers whose shapes differ between two GDS files
# ==============================================================================

import argparse
import collections
import sys

import klayout.db as db


def read(path):
    """The top cell's own shapes by layer, its via instances by via cell, and
    its other instances (cells of the kit and macros)."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes[(info.layer, info.datatype)] = db.Region(top.shapes(index))
    vias = collections.defaultdict(set)
    cells = set()
    via_layers = {}
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("VIA_"):
            vias[name].add(inst.trans.to_s())
            if name not in via_layers:
                via_layers[name] = sorted((layout.get_info(i).layer, layout.get_info(i).datatype)
                                          for i in layout.layer_indexes() if not inst.cell.bbox_per_layer(i).empty())
        else:
            cells.add((name, inst.trans.to_s()))
    return shapes, vias, via_layers, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before, before_vias, layers_of, before_cells = read(args.before)
    after, after_vias, after_layers_of, after_cells = read(args.after)
    layers_of.update(after_layers_of)

    differing = collections.Counter()
    print(f"{'layer':<10} {'shapes before':>14} {'after':>10} {'xor area (um2)':>16}")
    for key in sorted(set(before) | set(after)):
        old = before.get(key, db.Region())
        new = after.get(key, db.Region())
        area = (old ^ new).area() * 1e-6
        if area > 0:
            differing[key] += 1
        print(f"{key[0]:>4}/{key[1]:<5} {old.count():>14} {new.count():>10} {area:16.4f}")

    print(f"\n{'via cell':<40} {'before':>9} {'after':>9} {'removed':>8} {'added':>8}  layers")
    for name in sorted(set(before_vias) | set(after_vias)):
        old, new = before_vias.get(name, set()), after_vias.get(name, set())
        removed, added = len(old - new), len(new - old)
        if removed or added:
            for key in layers_of[name]:
                differing[key] += 1
        print(f"{name:<40} {len(old):>9} {len(new):>9} {removed:>8} {added:>8}  "
              + " ".join(f"{l}/{d}" for l, d in layers_of[name]))

    moved = len(before_cells ^ after_cells)
    print(f"\ncells of the kit and macros: {len(before_cells)} and {len(after_cells)}, "
          f"{moved} placements differ")
    print("layers that differ: " + (" ".join(f"{l}/{d}" for l, d in sorted(differing)) or "none"))
    print("layers the same: " + " ".join(f"{l}/{d}" for l, d in sorted((set(before) | set(after)) - set(differing))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
