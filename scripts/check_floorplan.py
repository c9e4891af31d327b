#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Placed design against the floorplan and flow settings
# ==============================================================================

import argparse
import fnmatch
import glob
import math
import os
import re
import sys

TOLERANCE = 0.3

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as handle:
        lines = iter(handle.read().splitlines())
    for line in lines:
        match = re.match(r"set\s+(\w+)\s+(.*?)\s*$", line)
        if not match or "[" in match.group(2) or "$" in match.group(2):
            continue
        value = match.group(2)
        # A braced list may run over several lines.
        while value.count("{") > value.count("}"):
            value += " " + next(lines).strip()
        settings[match.group(1)] = value.replace("{", " ").replace("}", " ").split()
    return settings


def number(settings, name):
    return float(settings[name][0])

# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------

def read_lef_sizes(folder):
    sizes = {}
    pin_sides = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["RECT"] and macro and macro.startswith("fakeram"):
                    pin_sides.setdefault(macro, set()).add(float(words[1]))
    # A macro's signal pins lie on its west edge when its rectangles start at x = 0.
    west = {macro for macro, starts in pin_sides.items() if 0.0 in starts}
    return sizes, west


def read_lef_pins_and_vias(folder):
    outputs = {}
    vias = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro = pin = via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro, via = words[1], None
                elif words[:1] == ["VIA"] and len(words) >= 2:
                    via, macro = words[1], None
                    vias[via] = set()
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:2] == ["DIRECTION", "OUTPUT"] and macro and pin:
                    outputs.setdefault(macro, set()).add(pin)
                elif words[:1] == ["LAYER"] and via:
                    vias[via].add(words[1])
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == via:
                    via = None
    return outputs, vias


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": 0}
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
                values = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                design["die"] = values
            elif words[0] == "ROW":
                design["rows"] += 1
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                design["components"][words[1]] = {
                    "master": words[2],
                    "place": (int(match.group(2)), int(match.group(3))) if match else None,
                    "orient": match.group(4) if match else None,
                }
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"layers": [], "rects": [], "place": None}
                    design["pins"][words[1]] = pin
                    if "POWER" in words or "GROUND" in words:
                        pin["supply"] = True
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if layer:
                    pin["layers"].append(layer.group(1))
                    pin["rects"].append(tuple(int(layer.group(n)) for n in range(2, 6)))
                placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if placed:
                    pin["place"] = (int(placed.group(2)), int(placed.group(3)))
            elif section == "BLOCKAGES":
                layer = re.search(r"- LAYER (\S+)", line)
                if layer:
                    design["blockages"].append({"layer": layer.group(1)})
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if rect and design["blockages"]:
                    design["blockages"][-1]["rect"] = tuple(int(rect.group(n)) for n in range(1, 5))
    return design

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Checks:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            self.failures += 1


def box_of(component, sizes, dbu):
    x, y = (value / dbu for value in component["place"])
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def check_regions(checks, settings, components, cells, macros, core, halo, limit):
    def matching(pattern):
        return [box for name, box in macros.items() if fnmatch.fnmatchcase(name, pattern)]

    store = matching(settings["store_macros"][0])
    cache = matching(settings["tag_macros"][0]) + matching(settings["matrix_macros"][0])
    if not store or not cache:
        checks.expect(False, "store and cache macros found for the regions")
        return
    west_right = max(box[2] for box in store) + halo
    cache_top = max(box[3] for box in cache) + halo + number(settings, "cache_band")
    regions = [
        ("west", (core[0], core[1], west_right, core[3]), settings["west_region"]),
        ("cache", (west_right, core[1], core[2], cache_top), settings["cache_region"]),
        ("lanes", (west_right, cache_top, core[2], core[3]), settings["lane_region"]),
    ]
    share_limit = number(settings, "region_share")

    def inside(box, region):
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        return region[0] <= x < region[2] and region[1] <= y < region[3]

    members = {name: [0.0, 0.0] for name, _, _ in regions}
    for name, box in cells.items():
        plain = name.replace("\\", "")
        for region, outline, patterns in regions:
            if any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns):
                area = (box[2] - box[0]) * (box[3] - box[1])
                members[region][0] += area
                members[region][1] += area if inside(box, outline) else 0.0
                break

    for region, outline, _ in regions:
        room = (outline[2] - outline[0]) * (outline[3] - outline[1])
        room -= sum(overlap(outline, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
                    for box in macros.values())
        used = sum((box[2] - box[0]) * (box[3] - box[1]) for box in cells.values() if inside(box, outline))
        total, placed = members[region]
        share = placed / total if total else 0.0
        checks.expect(total > 0 and share >= share_limit,
                      f"region {region}: {placed:.0f} of its units' {total:.0f} um2 of cells inside it "
                      f"({100 * share:.1f}%, at least {100 * share_limit:.0f}%)")
        checks.expect(used / room <= limit,
                      f"region {region}: {used:.0f} um2 of cells in {room:.0f} um2 "
                      f"({100 * used / room:.1f}%, at most {100 * limit:.0f}%)")


def read_nets(path):
    """Components, ports, M7 blockages and every regular net of a DEF."""
    design = {"components": {}, "ports": {}, "blockages": [], "nets": {}}
    section = None
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                design["components"][words[1]] = words[2]
            elif section == "PINS" and words[0] == "-":
                match = re.search(r"\+ DIRECTION (\w+)", line)
                design["ports"][words[1]] = match.group(1) if match else None
            elif section == "BLOCKAGES":
                match = re.search(r"LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    design["blockages"].append((match.group(1),) + tuple(int(match.group(n)) for n in range(2, 6)))
            elif section == "NETS":
                text.append(line)
                if line.rstrip().endswith(";"):
                    name, net = parse_net(" ".join(text))
                    design["nets"][name] = net
                    text = []
    return design


def parse_net(text):
    head, _, routing = text.partition("+ ROUTED")
    words = head.split()
    name = words[1]
    pins = re.findall(r"\( (\S+) (\S+) \)", head)
    statements = []
    for statement in re.split(r"\bNEW\b", routing):
        words = statement.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        vias = []
        last = (None, None)
        i = 1
        while i < len(words):
            if words[i] == "(":
                x = last[0] if words[i + 1] == "*" else int(words[i + 1])
                y = last[1] if words[i + 2] == "*" else int(words[i + 2])
                last = (x, y)
                points.append(last)
                i = words.index(")", i) + 1
            elif words[i] in ("RECT", "TAPER", "+", "SHAPE", "MASK", "VIRTUAL", "TAPERRULE", "STYLE"):
                i = words.index(")", i) + 1 if words[i] == "RECT" else i + 1
            else:
                if not re.match(r"^-?\d+$", words[i]) and words[i] not in ("USE", "SIGNAL", "CLOCK", "NONDEFAULTRULE"):
                    vias.append((words[i], last))
                i += 1
        statements.append((layer, points, vias))
    return name, {"pins": pins, "routing": statements}


def net_maps(design):
    pin_net = {}
    for name, net in design["nets"].items():
        for owner, pin in net["pins"]:
            pin_net[(owner, pin)] = name
    return pin_net


def driver_of(design, outputs, net_name):
    for owner, pin in design["nets"][net_name]["pins"]:
        if owner == "PIN":
            if design["ports"].get(pin) == "INPUT":
                return ("port", pin, None)
        elif pin in outputs.get(design["components"].get(owner, ""), ()):
            return ("cell", owner, pin)
    return None


def walk_back(design, outputs, pin_net, net_name, through_gates=False):
    """Follows a net back through buffers and inverters (and clock gates if
    asked) to a port or another cell; returns that end and the inversions."""
    inversions = 0
    for _ in range(200):
        driver = driver_of(design, outputs, net_name)
        if driver is None:
            return None, inversions
        kind, owner, pin = driver
        if kind == "port":
            return driver, inversions
        master = design["components"][owner]
        if master.startswith(("BUF", "HB")):
            net_name = pin_net.get((owner, "A"))
        elif master.startswith(("INV", "CKINV")):
            net_name = pin_net.get((owner, "A"))
            inversions += 1
        elif through_gates and master.startswith("ICG"):
            net_name = pin_net.get((owner, "CLK"))
        else:
            return driver, inversions
        if net_name is None:
            return None, inversions
    return None, inversions


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or not words[0].isdigit():
                continue
            chains.setdefault(int(words[0]), []).append((int(words[1]), words[2], int(words[3])))
    return chains


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def check_chains(checks, design, outputs, chains_file, core_chains):
    pin_net = net_maps(design)
    chains = read_chains(chains_file)
    checks.expect(sorted(chains) == list(range(core_chains + 1)),
                  f"{core_chains + 1} scan chains in {os.path.basename(chains_file)} ({len(chains)} found)")

    flops = {name for name, master in design["components"].items() if master.startswith("SDF")}
    seen = {}
    for k, rows in sorted(chains.items()):
        rows.sort()
        members = rows[:-1]
        end = rows[-1]
        problems = []
        if end[1] != f"scan_out[{k}]":
            problems.append(f"last row is {end[1]}, not scan_out[{k}]")
        expected_clock = "cfg_clk" if k == core_chains else "core_clk"
        parity = 0
        previous = ("port", f"scan_in[{k}]", None)
        for _, name, _ in members:
            seen[def_name(name)] = seen.get(def_name(name), 0) + 1
        for order, name, inversion in members:
            instance = def_name(name)
            if instance not in flops:
                problems.append(f"{name} is no scan flop of the layout")
                break
            source, inverted = walk_back(design, outputs, pin_net, pin_net.get((instance, "SI"), ""))
            if source is None or source[:2] != previous[:2]:
                problems.append(f"{name} SI is fed by {source}, not by {previous[1]}")
                break
            parity = (parity + inverted + (0 if previous[0] == "port" else 1)) % 2
            if parity != inversion:
                problems.append(f"{name} holds inversion {parity}, listed as {inversion}")
                break
            clock, _ = walk_back(design, outputs, pin_net, pin_net.get((instance, "CLK"), ""), through_gates=True)
            if clock is None or clock[:2] != ("port", expected_clock):
                problems.append(f"{name} is clocked from {clock}, not {expected_clock}")
                break
            previous = ("cell", instance, "QN")
        if not problems:
            source, inverted = walk_back(design, outputs, pin_net, pin_net.get(("PIN", f"scan_out[{k}]"), ""))
            parity = (parity + 1 + inverted) % 2
            if source is None or source[:2] != previous[:2]:
                problems.append(f"scan_out[{k}] is fed by {source}, not by the last flop")
            elif parity != end[2]:
                problems.append(f"scan_out[{k}] has parity {parity}, listed as {end[2]}")
        checks.expect(not problems, f"chain {k}: {len(members)} {expected_clock} flops from scan_in[{k}] "
                                    f"to scan_out[{k}]{': ' + problems[0] if problems else ''}")

    unstitched = sorted(flops - set(seen))
    repeated = sorted(name for name, count in seen.items() if count > 1)
    checks.expect(not unstitched and not repeated,
                  f"every scan flop in exactly one chain ({len(unstitched)} left out, {len(repeated)} repeated)")

    wrong = 0
    selects = 0
    for name, master in design["components"].items():
        if master.startswith(("SDF", "ICG")):
            selects += 1
            source, inverted = walk_back(design, outputs, pin_net, pin_net.get((name, "SE"), ""))
            if source is None or source[:2] != ("port", "scan_en") or inverted % 2:
                wrong += 1
    checks.expect(wrong == 0, f"scan_en reaches all {selects} SE pins through buffers, "
                              f"inverters in pairs ({wrong} not)")


def check_routing(checks, design, vias, band_width_um, top_layer):
    dbu = design["dbu"]
    levels = {f"M{level}": level for level in range(1, 10)}
    lowest, highest = 2, levels[top_layer]
    bands = [(x0, x1) for layer, x0, y0, x1, y1 in design["blockages"]
             if layer == "M7" and (x1 - x0) / dbu >= band_width_um - 1]
    checks.expect(bool(bands), f"M7 band blockage of at least {band_width_um:.0f} um in the routed DEF")

    off_layers = set()
    in_band = set()
    unrouted = []
    for name, net in design["nets"].items():
        if len(net["pins"]) > 1 and not net["routing"]:
            unrouted.append(name)
        for layer, points, via_list in net["routing"]:
            level = levels.get(layer)
            if len(points) > 1 and (level is None or not lowest <= level <= highest):
                off_layers.add(name)
            if layer == "M7" and len(points) > 1:
                for x, _ in points:
                    if any(x0 < x < x1 for x0, x1 in bands):
                        in_band.add(name)
            for via, (x, _) in via_list:
                layers = vias.get(via, set())
                if any(levels.get(other, 0) > highest for other in layers):
                    off_layers.add(name)
                if "M7" in layers and any(x0 < x < x1 for x0, x1 in bands):
                    in_band.add(name)
    checks.expect(not unrouted, f"every net of two pins or more routed ({len(unrouted)} not"
                                f"{': ' + ', '.join(unrouted[:3]) if unrouted else ''})")
    checks.expect(not off_layers, f"signal and clock wires on M2 to {top_layer} only ({len(off_layers)} nets outside"
                                  f"{': ' + ', '.join(sorted(off_layers)[:3]) if off_layers else ''})")
    checks.expect(not in_band, f"no wire or via on M7 inside the band ({len(in_band)} nets"
                               f"{': ' + ', '.join(sorted(in_band)[:3]) if in_band else ''})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--chains", help="scan chain table, checked against --routed")
    parser.add_argument("--routed", help="routed DEF, for the chains and the routing layers")
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    if bool(arguments.chains) != bool(arguments.routed):
        parser.error("--chains and --routed go together")

    settings = read_settings(arguments.setup)
    sizes, west_pins = read_lef_sizes(arguments.lef_dir)
    design = read_def(arguments.def_file)
    checks = Checks()

    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    margin = number(settings, "core_margin")
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    halo = number(settings, "macro_halo")
    channel = number(settings, "channel_minimum")

    components = design["components"]
    unplaced = [name for name, component in components.items() if component["place"] is None]
    unknown = sorted({component["master"] for component in components.values()} - set(sizes))
    checks.expect(not unplaced, f"every instance placed ({len(unplaced)} not)")
    checks.expect(not unknown, f"every master has a LEF size ({', '.join(unknown[:5]) or 'all found'})")
    if unplaced or unknown:
        return 1

    macros = {name: box_of(component, sizes, dbu) for name, component in components.items()
              if component["master"].startswith("fakeram")}
    cells = {name: box_of(component, sizes, dbu) for name, component in components.items()
             if name not in macros}

    # Outline and utilization
    aspect = number(settings, "aspect_ratio")
    checks.expect(abs(die_width / die_height - aspect) < 0.01,
                  f"die {die_width:.2f} x {die_height:.2f} um is {aspect}:1 within 1%")
    frozen = (number(settings, "die_width"), number(settings, "die_height"))
    checks.expect(abs(die_width - frozen[0]) < 0.001 and abs(die_height - frozen[1]) < 0.001,
                  f"die {die_width:.3f} x {die_height:.3f} um is the frozen outline "
                  f"{frozen[0]:.2f} x {frozen[1]:.2f} um")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in macros.values())
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in cells.values())
    utilization = (cell_area + macro_area) / core_area
    start = number(settings, "utilization")
    checks.expect(start <= utilization <= number(settings, "place_density") + 0.05,
                  f"placed utilization {100 * utilization:.1f}% between the starting "
                  f"{100 * start:.0f}% and {100 * (number(settings, 'place_density') + 0.05):.0f}%")
    checks.expect(len(macros) == 12, f"12 macros ({len(macros)} found)")

    # Cell density in 20 um squares, over the room that macros leave
    square = 20.0
    used = {}
    for box in cells.values():
        key = (int((box[0] + box[2]) / 2 // square), int((box[1] + box[3]) / 2 // square))
        used[key] = used.get(key, 0.0) + (box[2] - box[0]) * (box[3] - box[1])
    densest = 0.0
    for (i, j), area in used.items():
        window = (i * square, j * square, (i + 1) * square, (j + 1) * square)
        free = square * square - sum(overlap(window, box) for box in macros.values())
        if free > square * square / 4:
            densest = max(densest, area / free)
    limit = number(settings, "place_density") + 0.05
    checks.expect(densest <= limit, f"densest {square:.0f} um square at {100 * densest:.1f}%, "
                                    f"at most {100 * limit:.0f}%")

    # Regions: each holds its units and stays under the placement density
    check_regions(checks, settings, components, cells, macros, core, halo, limit)

    # Macros: inside the core, apart, flush and facing a channel
    for name, box in sorted(macros.items()):
        inside = (box[0] >= core[0] - TOLERANCE and box[1] >= core[1] - TOLERANCE
                  and box[2] <= core[2] + TOLERANCE and box[3] <= core[3] + TOLERANCE)
        checks.expect(inside, f"{name} inside the core")

        others = [other for other_name, other in macros.items() if other_name != name]
        clash = [other for other in others if overlap(
            (box[0] - halo + TOLERANCE, box[1] - halo + TOLERANCE,
             box[2] + halo - TOLERANCE, box[3] + halo - TOLERANCE), other) > 0]
        checks.expect(not clash, f"{name} clear of other macros by its halo")

        edges = [abs(box[0] - core[0]), abs(box[1] - core[1]), abs(core[2] - box[2]), abs(core[3] - box[3])]
        for other in others:
            edges += [abs(other[0] - halo - box[2]), abs(box[0] - other[2] - halo),
                      abs(other[1] - halo - box[3]), abs(box[1] - other[3] - halo)]
        checks.expect(min(edges) < TOLERANCE, f"{name} flush with the core edge or a neighbour's halo")

        master = components[name]["master"]
        orient = components[name]["orient"]
        faces_west = (master in west_pins) == (orient == "N")
        checks.expect(orient in ("N", "FN"), f"{name} upright or mirrored about y ({orient})")
        if faces_west:
            facing = (box[0] - channel - 2 * halo, box[1], box[0], box[3])
            room = box[0] - core[0]
        else:
            facing = (box[2], box[1], box[2] + channel + 2 * halo, box[3])
            room = core[2] - box[2]
        blocked = [other for other in others if overlap(facing, other) > 0]
        side = "west" if faces_west else "east"
        checks.expect(not blocked and room >= channel + halo,
                      f"{name} pins face {side} into at least {channel:.0f} um of channel")

    # Keep-outs: no cell in a macro's halo, the M7 band in place
    intruders = 0
    for box in cells.values():
        for macro in macros.values():
            if overlap(box, (macro[0] - halo + TOLERANCE, macro[1] - halo + TOLERANCE,
                             macro[2] + halo - TOLERANCE, macro[3] + halo - TOLERANCE)) > 0:
                intruders += 1
    checks.expect(intruders == 0, f"no cell inside a macro halo ({intruders} found)")

    bands = [blockage["rect"] for blockage in design["blockages"]
             if blockage["layer"] == "M7" and "rect" in blockage]
    width = max(((rect[2] - rect[0]) / dbu for rect in bands
                 if (rect[3] - rect[1]) / dbu >= die_height - TOLERANCE), default=0.0)
    # The band's tracks, less those under the M7 straps, are a third of the die's.
    pitch = 0.064
    strap_width, _, strap_pitch, _ = (float(value) for value in settings["strap_m7"])
    strap_tracks = 2 * math.ceil((strap_width + pitch) / pitch) * width / strap_pitch
    free_tracks = width / pitch - strap_tracks
    checks.expect(free_tracks >= die_width / pitch / 3 - 1,
                  f"full-height M7 band of {width:.1f} um with {free_tracks:.0f} free tracks, "
                  f"a third of the die's {die_width / pitch:.0f}")

    # Pins by edge and layer
    def edge_of(pin):
        x, y = (value / dbu for value in pin["place"])
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(gaps, key=gaps.get)

    expected = [
        (settings["entry_pins"] + settings["result_pins"], "west", settings["west_layers"]),
        (settings["fill_pins"], "south", settings["edge_layers"]),
        (settings["north_pins"] + ["core_clk"], "north", settings["edge_layers"]),
    ]
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin.get("supply")}
    for name, pin in sorted(signal_pins.items()):
        groups = [group for group in expected if any(fnmatch.fnmatchcase(name, pattern) for pattern in group[0])]
        if not groups or pin["place"] is None:
            checks.expect(False, f"pin {name} belongs to an edge group and is placed")
            continue
        patterns, edge, layers = groups[0]
        placed_edge = edge_of(pin)
        if placed_edge != edge or not set(pin["layers"]) <= set(layers):
            checks.expect(False, f"pin {name} on the {edge} edge on {'/'.join(layers)} "
                                 f"(found {placed_edge} on {'/'.join(pin['layers'])})")
    checks.expect(True, f"{len(signal_pins)} signal pins checked by edge and layer")
    checks.expect(not any(edge_of(pin) == "east" for pin in signal_pins.values()), "no pin on the east edge")

    clock = signal_pins.get("core_clk")
    if clock and clock["place"]:
        clock_x = clock["place"][0] / dbu
        over_macro = any(box[0] - halo <= clock_x <= box[2] + halo and box[3] + halo > die[3] - 20
                         for box in macros.values())
        checks.expect(abs(clock_x - die_width / 2) < die_width / 10 and not over_macro,
                      f"core_clk at x = {clock_x:.1f} um near the middle, over cells")
    fill_right = max((pin["place"][0] / dbu for name, pin in signal_pins.items()
                      if name.startswith("fil_") and pin["place"]), default=0.0)
    cache_left = min((box[0] for name, box in macros.items() if fnmatch.fnmatchcase(name, "*u_tag*")),
                     default=0.0)
    checks.expect(fill_right <= cache_left, f"fill pins west of the cache row (up to {fill_right:.1f} um)")

    # Routing layers
    top = settings["signal_layers"][0].split("-")[-1]
    checks.expect(top == "M7", f"signals routed up to {top}, the top signal layer M7")
    supply_layers = {layer for pin in design["pins"].values() if pin.get("supply") for layer in pin["layers"]}
    checks.expect(supply_layers == {"M7"}, f"supply pins on M7 only ({', '.join(sorted(supply_layers)) or 'none'})")

    # Scan chains and routing of the finished layout
    if arguments.routed:
        outputs, vias = read_lef_pins_and_vias(arguments.lef_dir)
        routed = read_nets(arguments.routed)
        check_chains(checks, routed, outputs, arguments.chains, int(number(settings, "core_chains")))
        check_routing(checks, routed, vias, width, top)

    print(f"{'FLOORPLAN CHECK FAILED' if checks.failures else 'FLOORPLAN CHECK PASSED'}: "
          f"{checks.failures} failure(s)")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
