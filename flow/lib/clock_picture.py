#!/usr/bin/env python3
# ==============================================================================
# clock_picture.py
# Clock trees of layouts side by side, by buffer level
# ==============================================================================

import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "scripts"))

import klayout.db as db

import clock_tree_report as tree_report
from layout_picture import Picture

# ------------------------------------------------------------------------------
# Colour keys
# ------------------------------------------------------------------------------

# Buffer levels, counted in buffers from the port. Deeper levels than the
# list take its last colour and are named in the legend.
LEVEL_COLOURS = ["#e6194b", "#f58231", "#b8a000", "#3cb44b", "#00a0a0", "#4363d8", "#911eb4", "#f032e6",
                 "#9a6324", "#000075", "#808000"]
PORT_COLOUR = "#000000"
GATE_COLOUR = "#000000"
SPARE_GATE_COLOUR = "#d62728"
FAINT = "#c8c8c8"
SINK_KINDS = ("gated flop", "ungated flop", "spare flop", "sram")

# Marker sizes and page layout in um
BUFFER_SIZE = 1.6
GATE_SIZE = 4.0
PANEL_GAP = 24.0
MARGIN = 6.0
TITLE_HEIGHT = 3.8
LEGEND_HEIGHT = 3.4
LEGEND_COLUMNS = 3

# ------------------------------------------------------------------------------
# Layout and tree
# ------------------------------------------------------------------------------

def read_die(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise ValueError(f"{path}: DIEAREA is not a rectangle")
                return numbers
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path}: no DIEAREA")


def buffer_level(nodes, node):
    level = 0
    while node is not None:
        if node["kind"] == "buffer":
            level += 1
        node = nodes[node["parent"]] if node["parent"] else None
    return level


def read_tree(path, cells, clock):
    design = tree_report.read_def(path, cells)
    tree = tree_report.Tree(design, cells)
    nodes = tree.trace(clock)
    scale = design["units"]

    def place(name):
        x, y = tree.centre(name)
        return int(round(x * scale)), int(round(y * scale))

    port = design["pins"][clock][1]
    if port is None:
        raise ValueError(f"{path}: port {clock} is not placed")
    cells_by_kind = collections.defaultdict(list)
    levels = {}
    for name, node in nodes.items():
        if node["kind"] == "buffer":
            levels[name] = buffer_level(nodes, node)
            cells_by_kind["buffer"].append((name, place(name), levels[name]))
        elif node["kind"] in ("clock gate", "spare gate"):
            cells_by_kind[node["kind"]].append((name, place(name), buffer_level(nodes, node)))
        elif node["kind"] not in SINK_KINDS:
            raise ValueError(f"{path}: {name} is a clock cell of kind {node['kind']}")

    # One net a driver: its level is the driver's, the port being 0. A net
    # whose loads are all sinks belongs to the leaf level.
    nets = collections.defaultdict(lambda: {"from": None, "level": 0, "to": [], "leaf": True})
    for name, node in nodes.items():
        net = nets[node["net"]]
        parent = node["parent"]
        if parent is None:
            net["from"] = port
        else:
            net["from"] = place(parent)
            net["level"] = buffer_level(nodes, nodes[parent])
        net["to"].append(place(name))
        if node["kind"] not in SINK_KINDS:
            net["leaf"] = False

    macros = []
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("fakeram"):
            width, height = cells[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append(db.Box(x, y, x + int(round(width * scale)), y + int(round(height * scale))))
    return {"dbu": scale, "die": read_die(path), "port": port, "cells": cells_by_kind, "nets": list(nets.values()),
            "macros": macros}

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

def level_colour(level):
    return PORT_COLOUR if level == 0 else LEVEL_COLOURS[min(level, len(LEVEL_COLOURS)) - 1]


def square(x, y, half):
    return db.Box(x - half, y - half, x + half, y + half)


def diamond(x, y, half):
    return db.Polygon([db.Point(x - half, y), db.Point(x, y + half), db.Point(x + half, y), db.Point(x, y - half)])


def triangle(x, y, half):
    return db.Polygon([db.Point(x - half, y - half), db.Point(x + half, y - half), db.Point(x, y + half)])


def shape(picture, layer_name, colour, fill, width, item):
    picture.top.shapes(picture.layer(layer_name, colour, fill, width)).insert(item)


def declare_layers(picture, deepest):
    # Later layers are drawn over earlier ones: leaf wires at the bottom,
    # gates on top
    picture.layer("die", "#000000", False, 1)
    picture.layer("macros", FAINT, False, 1)
    picture.layer("leaf nets", "#e0e0e0", True, 1)
    for level in range(deepest, -1, -1):
        picture.layer(f"nets {level}", level_colour(level), True, 1)
    for level in range(1, deepest + 1):
        picture.layer(f"buffers {level}", level_colour(level), True, 1)
    picture.layer("clock gates", GATE_COLOUR, False, 2)
    picture.layer("spare gates", SPARE_GATE_COLOUR, True, 1)
    picture.layer("port", PORT_COLOUR, True, 1)


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def draw_panel(picture, layout, title, dx, leaf_nets):
    um = int(layout["dbu"])
    x0, y0, x1, y1 = layout["die"]
    shape(picture, "die", "#000000", False, 1, db.Box(x0 + dx, y0, x1 + dx, y1))
    for box in layout["macros"]:
        shape(picture, "macros", FAINT, False, 1, box.moved(dx, 0))

    for net in layout["nets"]:
        if net["leaf"] and not leaf_nets:
            continue
        name = "leaf nets" if net["leaf"] else f"nets {net['level']}"
        colour = "#e0e0e0" if net["leaf"] else level_colour(net["level"])
        fx, fy = net["from"]
        for tx, ty in net["to"]:
            shape(picture, name, colour, True, 1, db.Edge(fx + dx, fy, tx + dx, ty))

    levels = collections.Counter()
    for name, (x, y), level in layout["cells"]["buffer"]:
        shape(picture, f"buffers {level}", level_colour(level), True, 1,
              square(x + dx, y, int(BUFFER_SIZE * um / 2)))
        levels[level] += 1
    for name, (x, y), level in layout["cells"]["clock gate"]:
        shape(picture, "clock gates", GATE_COLOUR, False, 2, diamond(x + dx, y, int(GATE_SIZE * um / 2)))
    for name, (x, y), level in layout["cells"]["spare gate"]:
        shape(picture, "spare gates", SPARE_GATE_COLOUR, True, 1, triangle(x + dx, y, int(GATE_SIZE * um / 2)))
    px, py = layout["port"]
    shape(picture, "port", PORT_COLOUR, True, 1, db.Polygon([db.Point(px + dx - 2 * um, py + 3 * um),
                                                            db.Point(px + dx + 2 * um, py + 3 * um),
                                                            db.Point(px + dx, py)]))

    # Title above the die
    buffers = len(layout["cells"]["buffer"])
    gates = len(layout["cells"]["clock gate"])
    spares = len(layout["cells"]["spare gate"])
    picture.label(f"{title}: {plural(buffers, 'buffer')}, {plural(gates, 'clock gate')}, "
                  f"{plural(spares, 'spare gate')}", x0 + dx, y1 + 5 * um, TITLE_HEIGHT)

    # Legend under the die, in columns
    entries = [(f"level {level}: {plural(levels[level], 'buffer')}", "square", f"buffers {level}",
                level_colour(level), True) for level in sorted(levels)]
    entries.append((f"clock gates ({gates})", "diamond", "clock gates", GATE_COLOUR, False))
    entries.append((f"spare gates ({spares})", "triangle", "spare gates", SPARE_GATE_COLOUR, True))
    entries.append(("port and its net", "port", "port", PORT_COLOUR, True))
    if leaf_nets:
        entries.append(("nets to flops and SRAMs", "square", "leaf nets", "#e0e0e0", True))
    rows = -(-len(entries) // LEGEND_COLUMNS)
    step = int(1.7 * LEGEND_HEIGHT * um)
    size = int(LEGEND_HEIGHT * um)
    half = size // 2
    column_width = (x1 - x0) // LEGEND_COLUMNS
    for number, (text, marker, layer, colour, fill) in enumerate(entries):
        x = x0 + dx + (number // rows) * column_width
        y = y0 - 6 * um - (number % rows) * step
        if marker == "square":
            item = square(x + half, y - half, half)
        elif marker == "diamond":
            item = diamond(x + half, y - half, half)
        elif marker == "triangle":
            item = triangle(x + half, y - half, half)
        else:
            item = db.Polygon([db.Point(x, y), db.Point(x + size, y), db.Point(x + half, y - size)])
        shape(picture, layer, colour, fill, 2 if marker == "diamond" else 1, item)
        picture.label(text, x + int(1.6 * size), y - size, LEGEND_HEIGHT)
    return y0 - 6 * um - rows * step


def main():
    parser = argparse.ArgumentParser(description="Clock trees of layouts side by side, buffers coloured by level.")
    parser.add_argument("--layout", nargs=2, action="append", metavar=("TITLE", "DEF"), required=True,
                        help="a panel: its title and its DEF, left to right")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--leaf-nets", action="store_true", help="draw the nets from leaf buffers to their sinks")
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        cells = {}
        for name in tree_report.CELL_LEFS + tree_report.MACRO_LEFS:
            tree_report.read_lef(os.path.join(arguments.lef_dir, name), cells)
        layouts = [(title, read_tree(path, cells, arguments.clock)) for title, path in arguments.layout]
    except (tree_report.TraceError, OSError, ValueError, KeyError) as error:
        print(f"clock_picture: cannot run: {error}")
        return 1
    if len({layout["dbu"] for title, layout in layouts}) != 1:
        print("clock_picture: cannot run: the layouts differ in DEF units")
        return 1

    dbu = layouts[0][1]["dbu"]
    um = int(dbu)
    picture = Picture(dbu)
    deepest = max(level for title, layout in layouts for name, place, level in layout["cells"]["buffer"])
    declare_layers(picture, deepest)
    dx, bottom, right, top = 0, 0, 0, 0
    for title, layout in layouts:
        x0, y0, x1, y1 = layout["die"]
        bottom = min(bottom, draw_panel(picture, layout, title, dx - x0, arguments.leaf_nets))
        right = dx + x1 - x0
        top = max(top, y1)
        dx = right + int(PANEL_GAP * um)
    left = min(layout["die"][0] for title, layout in layouts)
    note = (f"{arguments.clock} from its port, levels counted in buffers. Lines join each driver to its loads "
            f"in the colour of its level")
    if arguments.leaf_nets:
        note += ", grey ones reach flops and SRAMs"
    note += "."
    bottom -= int(2 * LEGEND_HEIGHT * um)
    picture.label(note, left, bottom, LEGEND_HEIGHT)
    frame = db.Box(left - int(MARGIN * um), bottom - int(MARGIN * um), right + int(MARGIN * um),
                   top + int((MARGIN + 2 * TITLE_HEIGHT) * um))
    picture.save(arguments.output, frame, arguments.width)
    for title, layout in layouts:
        counts = collections.Counter(level for name, place, level in layout["cells"]["buffer"])
        print(f"clock_picture: {title}: {sum(counts.values())} buffers "
              f"({', '.join(f'{level}:{counts[level]}' for level in sorted(counts))}), "
              f"{len(layout['cells']['clock gate'])} clock gates, {len(layout['cells']['spare gate'])} spare gates")
    print(f"clock_picture: {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
