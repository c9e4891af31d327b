#!/usr/bin/env python3
# ==============================================================================
# layout_picture.py
# Pictures of a placed layout by unit or floorplan
# ==============================================================================

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------------------
# Colour keys
# ------------------------------------------------------------------------------

# Instance name patterns, first match wins. Clock gates are drawn with the
# tree that they belong to.
UNITS = [
    ("intake", r"u_intake\.", "#e6194b"),
    ("cache", r"u_xcache\.", "#f58231"),
    ("issue", r"u_issue\.", "#ffe119"),
    ("lanes", r"g_lane", "#3cb44b"),
    ("reciprocals", r"u_recip\d", "#42d4f4"),
    ("result", r"u_result\.", "#4363d8"),
    ("store", r"u_store\.", "#911eb4"),
    ("registers", r"u_(regs|cfg_reset|core_reset)\.", "#f032e6"),
    ("clock tree", r"(clkbuf_|\w+_clk_entry|cfg_clk_delay)", "#000000"),
    ("hold and repair buffers", r"(hold|rebuffer|load_slew|split|max_cap|wire)\d", "#9a6324"),
]
CLOCK_GATE = re.compile(r"ICG")
OTHER = ("other: top level, port buffers, rebuilt logic", "#bfbfbf")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO = re.compile(r"^fakeram")
ECO_PREFIX = "eco1_"
SPARE_PREFIX = "spare"
USED_SPARE = "#d62728"
UNUSED_SPARE = "#1f5fbf"
EDITED_WIRE = "#2ca02c"
MOVED_WIRE = "#c77cff"

# Pin groups of the floorplan picture, by port name.
PIN_GROUPS = [
    ("traversal entries and exits", r"trv_(ent|ext)_", "#e6194b"),
    ("traversal results", r"trv_res_", "#4363d8"),
    ("fill request and response", r"fil_", "#f58231"),
    ("core_clk", r"core_clk$", "#000000"),
    ("AXI4-Lite, cfg_clk, resets, scan", r"(axi_|cfg_|core_rst|scan_)", "#3cb44b"),
]

# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------

def read_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": [], "pins": [], "blockages": []}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(word) for word in re.findall(r"-?\d+", line)]
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    design["components"].append(
                        (words[1], words[2], int(match.group(1)), int(match.group(2)), match.group(3)))
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pin:
                    design["pins"].append((pin, int(match.group(1)), int(match.group(2))))
            elif section == "BLOCKAGES":
                match = re.search(r"LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    design["blockages"].append((match.group(1),) + tuple(int(match.group(n)) for n in range(2, 6)))
    if "dbu" not in design or "die" not in design or not design["components"]:
        raise ValueError(f"{path}: no units, die area or components")
    return design


def read_used(path, components):
    """Instances of a table of used cells (instance, master, ...) and its total."""
    masters = {name: master for name, master, *_ in components}
    used, total = set(), None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#") or "master" in words[:2]:
                continue
            if words[0] in masters:
                if len(words) < 2 or words[1] != masters[words[0]]:
                    raise ValueError(f"{path}:{number}: {words[0]} is not a {words[1:2]} in the layout")
                used.add(words[0])
            elif len(words) == 2 and words[1].isdigit():
                total = int(words[1]) if words[0] == "total" else total
            else:
                raise ValueError(f"{path}:{number}: unreadable line '{line.strip()[:80]}'")
    if not used or (total is not None and total != len(used)):
        raise ValueError(f"{path}: {len(used)} cells of the layout, its total says {total}")
    return used


def read_edit_nets(path):
    """Edited and moved nets of the windows listing that scripts/eco_windows.py --reasons writes."""
    nets = {"edited": set(), "moved": set()}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or words[1] not in ("cell", "changed", "edited", "moved"):
                raise ValueError(f"{path}:{number}: unreadable line '{line.strip()[:80]}'")
            if words[1] in nets:
                nets[words[1]].add(words[2])
    if not nets["edited"]:
        raise ValueError(f"{path}: no edited nets")
    return nets


def read_routes(path, names):
    """Wire segments of the named nets as (x0, y0, x1, y1) in DEF units, vias left out."""
    routes = {name: [] for name in names}
    pins = {}
    section, net, text = False, None, []

    def finish():
        statement = " ".join(text)
        start = statement.find("+ ROUTED")
        pins[net] = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", statement[:start] if start >= 0 else statement))
        for segment in re.split(r"\+ ROUTED|\bNEW\b", statement[start:] if start >= 0 else ""):
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                last = points[-1] if points else None
                if last is None and "*" in (x, y):
                    raise ValueError(f"{path}: unreadable route point ({x} {y}) of {net}")
                points.append((int(x) if x != "*" else last[0], int(y) if y != "*" else last[1]))
            routes[net].extend(first + second for first, second in zip(points, points[1:]))

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["NETS"]:
                section = True
            elif section and words[:2] == ["END", "NETS"]:
                break
            elif section and words[:1] == ["-"]:
                net = words[1] if len(words) > 1 and words[1] in routes else None
                text = [line] if net else []
            elif net:
                text.append(line)
            if net and line.rstrip().endswith(";"):
                finish()
                net = None
    # A gate that the edit left unloaded keeps a net of one pin and no wire
    missing = sorted(name for name in routes if name not in pins)
    unrouted = sorted(name for name, segments in routes.items() if not segments and pins.get(name, 0) > 1)
    if missing or unrouted:
        raise ValueError(f"{path}: {len(missing)} nets missing, {len(unrouted)} with pins and no wire, "
                         f"{(missing + unrouted)[0]} first")
    return routes


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

class Picture:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, name, colour, fill=True, width=1):
        for number, style in enumerate(self.styles, 1):
            if style[0] == name:
                return self.layout.layer(number, 0)
        self.styles.append((name, colour, fill, width))
        return self.layout.layer(len(self.styles), 0)

    def box(self, name, box, colour, fill=True, width=1):
        self.top.shapes(self.layer(name, colour, fill, width)).insert(box)

    def wire(self, name, segment, width, colour):
        x0, y0, x1, y1 = segment
        path = db.Path([db.Point(x0, y0), db.Point(x1, y1)], width, width // 2, width // 2)
        self.top.shapes(self.layer(name, colour)).insert(path)

    def label(self, text, x, y, height):
        region = self.font.text(text, self.layout.dbu, height / self.font.dheight())
        self.top.shapes(self.layer("labels", "#000000")).insert(region.moved(x, y))

    def save(self, path, frame, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        entry = view.begin_layers()
        while not entry.at_end():
            properties = entry.current()
            name, colour, fill, line_width = self.styles[properties.source_layer - 1]
            value = int(colour[1:], 16)
            properties.frame_color = value
            properties.fill_color = value
            properties.dither_pattern = 0 if fill else 1
            properties.width = line_width
            entry.next()
        view.zoom_box(frame.to_dtype(self.layout.dbu))
        view.save_image(path, width, int(round(width * frame.height() / frame.width())))

# ------------------------------------------------------------------------------
# Styles
# ------------------------------------------------------------------------------

def unit_of(name, master):
    if CLOCK_GATE.match(master):
        return UNITS[8]
    for unit in UNITS:
        if re.match(unit[1], name):
            return unit
    return (OTHER[0], None, OTHER[1])


def legend(picture, entries, x, y, size):
    for name, colour, fill in entries:
        picture.box(name, db.Box(x, y - size, x + size, y), colour, fill, 2)
        picture.label(name, x + int(1.6 * size), y - size, size * picture.layout.dbu)
        y -= int(1.8 * size)


def read_windows(path):
    """Windows of an ECO's edit and whether a DRC run drew them, from eco_windows.py's table."""
    if not path:
        raise ValueError("--style eco needs --windows")
    windows, grid = {}, None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"grid (\d+) x (\d+) windows", line)
            if match:
                grid = (int(match.group(1)), int(match.group(2)))
            match = re.match(r"\s*(\d+),(\d+)\s+(?:[\d.]+\s+){4}(\d+)\s+(\d+)\s+(.*)$", line)
            if match:
                windows[(int(match.group(1)), int(match.group(2)))] = match.group(5).strip() != "-"
    if not grid or not windows:
        raise ValueError(f"{path}: no grid or no windows")
    return grid, windows


def draw(design, sizes, style, windows=None, spares=False, edit=None):
    dbu = design["dbu"]
    picture = Picture(dbu)
    x0, y0, x1, y1 = design["die"]
    die = db.Box(x0, y0, x1, y1)
    um = int(dbu)

    macros = []
    seen = {}
    if style == "edit":
        # Later layers are drawn over earlier ones: used spares go on top
        for name, colour, fill in (("cells", "#d0d0d0", True), ("unused spare cells", UNUSED_SPARE, False),
                                   ("moved nets", MOVED_WIRE, True), ("edited nets", EDITED_WIRE, True),
                                   ("used spare cells", USED_SPARE, True)):
            picture.layer(name, colour, fill, 2)
    for name, master, x, y, orient in design["components"]:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + int(round(width * dbu)), y + int(round(height * dbu)))
        if MACRO.match(master):
            macros.append((name, box))
            continue
        if style == "edit" and name.startswith(SPARE_PREFIX):
            centre = box.center()
            half = 3 * um // 2 if name in edit["used"] else um
            mark = db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
            if name in edit["used"]:
                picture.box("used spare cells", mark, USED_SPARE, True, 2)
            else:
                picture.box("unused spare cells", mark, UNUSED_SPARE, False, 2)
            seen["spares"] = seen.get("spares", 0) + 1
        elif spares and name.startswith(SPARE_PREFIX):
            # Spare cells are small: mark each with a 2 um open square around
            # it, open, where the clock tree's cells are filled
            centre = box.center()
            picture.box("spare cells", db.Box(centre.x - um, centre.y - um, centre.x + um, centre.y + um),
                        "#000000", False, 3)
            seen["spares"] = seen.get("spares", 0) + 1
        elif style == "units":
            unit = unit_of(name, master)
            picture.box(unit[0], box, unit[2])
            seen[unit[0]] = unit[2]
        elif style == "eco" and name.startswith(ECO_PREFIX):
            # Added cells are small: mark each with a 2 um square around it
            centre = box.center()
            picture.box("added cells", db.Box(centre.x - um, centre.y - um, centre.x + um, centre.y + um), "#d62728")
            seen["added"] = seen.get("added", 0) + 1
        else:
            picture.box("cells", box, "#d0d0d0")

    entries = []
    if style == "units":
        entries = [(unit[0], unit[2], True) for unit in UNITS + [(OTHER[0], None, OTHER[1])] if unit[0] in seen]
    for name, box in macros:
        if style in ("units", "edit"):
            picture.box("macros", box, "#606060", False, 2)
        else:
            picture.box("macros", box, "#9ab8d8")
            picture.box("macro outlines", box, "#1f4e79", False, 2)
        short = name.split(".")[-2].replace("u_", "")
        picture.label(short, box.left + um, box.top - 4 * um, 2.5)
    entries.append(("SRAM macros", "#606060" if style in ("units", "edit") else "#9ab8d8",
                    style not in ("units", "edit")))
    if spares:
        entries.append((f"spare cells ({seen.get('spares', 0)})", "#000000", False))

    if style == "eco":
        (columns, rows), edit = windows
        width, height = (x1 - x0) / columns, (y1 - y0) / rows
        drawn = sum(edit.values())
        for (column, row), checked in edit.items():
            box = db.Box(int(x0 + column * width), int(y0 + row * height),
                         int(x0 + (column + 1) * width), int(y0 + (row + 1) * height))
            if checked:
                picture.box("drawn windows", box, "#2ca02c", False, 3)
            else:
                picture.box("windows never drawn", box, "#ff7f0e", False, 5)
        entries.append((f"added cells ({seen.get('added', 0)})", "#d62728", True))
        entries.append((f"edit windows drawn by sign-off DRC ({drawn})", "#2ca02c", False))
        entries.append((f"edit windows never drawn ({len(edit) - drawn})", "#ff7f0e", False))

    if style == "edit":
        # Moved wires first, so that the edited ones lie over them
        for kind, colour, width in (("moved", MOVED_WIRE, 0.3), ("edited", EDITED_WIRE, 0.5)):
            for net in sorted(edit["nets"][kind]):
                for segment in edit["routes"][net]:
                    picture.wire(f"{kind} nets", segment, int(width * dbu), colour)
        used = len(edit["used"])
        entries.append((f"used spare cells ({used})", USED_SPARE, True))
        entries.append((f"unused spare cells ({seen.get('spares', 0) - used})", UNUSED_SPARE, False))
        entries.append((f"edited nets, wires after the edit ({len(edit['nets']['edited'])})", EDITED_WIRE, True))
        entries.append((f"nets moved by the router, wires after ({len(edit['nets']['moved'])})", MOVED_WIRE, True))
        bare = sum(1 for segments in edit["routes"].values() if not segments)
        if bare:
            entries.append((f"{bare} nets left with one pin and no wire", "#ffffff", False))

    picture.box("die", die, "#000000", False, 2)
    entries.insert(0, (f"die {(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f} um", "#000000", False))

    if style == "floorplan":
        for layer, bx0, by0, bx1, by1 in design["blockages"]:
            if layer == "M7":
                picture.box("M7 band", db.Box(bx0, by0, bx1, by1), "#d62728", False, 4)
        entries.append(("M7 band, free of the block's M7 signal wires", "#d62728", False))
        # Pins are marked just outside their edge.
        depth = 3 * um
        half = um // 2
        for group, pattern, colour in PIN_GROUPS:
            count = 0
            for pin, x, y in design["pins"]:
                if not re.match(pattern, pin):
                    continue
                gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
                edge = min(gaps, key=gaps.get)
                if edge == "west":
                    mark = db.Box(x0 - depth, y - half, x0 - half, y + half)
                elif edge == "east":
                    mark = db.Box(x1 + half, y - half, x1 + depth, y + half)
                elif edge == "south":
                    mark = db.Box(x - half, y0 - depth, x + half, y0 - half)
                else:
                    mark = db.Box(x - half, y1 + half, x + half, y1 + depth)
                picture.box(group, mark, colour)
                count += 1
            if count:
                entries.append((f"pins: {group} ({count})", colour, True))

    size = 4 * um
    legend(picture, [(name, colour, fill) for name, colour, fill in entries], x1 + 8 * um, y1 - 2 * um, size)
    frame = db.Box(x0 - 6 * um, y0 - 6 * um, x1 + 160 * um, y1 + 6 * um)
    return picture, frame


def main():
    parser = argparse.ArgumentParser(description="Picture of a layout coloured by unit, or of its floorplan.")
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--style", choices=("units", "floorplan", "eco", "edit"), default="units")
    parser.add_argument("--final", help="for --style edit: DEF after the edit, whose wires are drawn")
    parser.add_argument("--used", help="for --style edit: table of the spare cells that the edit uses")
    parser.add_argument("--nets", help="for --style edit: windows listing of scripts/eco_windows.py --reasons")
    parser.add_argument("--windows", help="for --style eco: the table that scripts/eco_windows.py printed")
    parser.add_argument("--spares", action="store_true", help="mark the spare cells (instances named spare*)")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.def_file)
        windows = read_windows(arguments.windows) if arguments.style == "eco" else None
        edit = None
        if arguments.style == "edit":
            if not (arguments.final and arguments.used and arguments.nets):
                raise ValueError("--style edit needs --final, --used and --nets")
            nets = read_edit_nets(arguments.nets)
            edit = {"used": read_used(arguments.used, design["components"]), "nets": nets,
                    "routes": read_routes(arguments.final, nets["edited"] | nets["moved"])}
        picture, frame = draw(design, read_sizes(arguments.lef_dir), arguments.style, windows, arguments.spares,
                              edit)
    except (OSError, ValueError) as error:
        print(f"layout_picture: cannot run: {error}")
        return 1
    picture.save(arguments.output, frame, arguments.width)
    print(f"layout_picture: {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
