#!/usr/bin/env python3
# ==============================================================================
# check_views.py
# Hand-off views read back against the flat block
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys

from design_reader import ReadError, read_verilog, span

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIME_LIMIT_S = 1800
REPORT_LIMIT = 10

# The Liberty view stands in for the flat block at the top level, so no port
# may read more than 1 ps better through it than in the flat run. A view may
# read worse, because it has one arc for each input and clock, which pairs
# the latest data with the earliest capture clock of all the registers behind
# the input. That loss is held to 2% of the shortest clock period, the bound
# that sign-off sets on a recorded slack.
OPTIMISM_TOLERANCE_PS = 1.0
PESSIMISM_SHARE = 0.02

# The stand-alone constraints are read by the same timer as the flow's own,
# on the same netlist and parasitics, so only rounding may differ.
CONSTRAINT_TOLERANCE_PS = 0.5

PORT_DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay "
                        r"-reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$")
CLOCK = re.compile(r"^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]$")
CASE = re.compile(r"^set_case_analysis [01] \[get_ports \{(\S+)\}\]$")
REFERENCE = re.compile(r"^reference (\S+) (\S+) (\S+)$", re.M)
CORNER = re.compile(r"^corner (\S+) setup (\S+) tns (\S+) hold (\S+)$", re.M)
UNANNOTATED = re.compile(r"^Found (\d+) unannotated drivers\.$", re.M)
WRAPPER_PINS = re.compile(r"^pins LEF (\d+) Liberty (\d+) unmatched (\d+) size (\S+) (\S+)$", re.M)
REPORT_ROW = re.compile(r"^(\w+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")


class CheckError(Exception):
    pass


def run(command, log_path, step, environment):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, **environment), timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{step}: no end after {TIME_LIMIT_S} s (log {log_path})")
    with open(log_path) as log:
        text = log.read()
    errors = [line for line in text.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    if result.returncode != 0 or errors:
        detail = errors[0] if errors else f"exit {result.returncode}"
        raise CheckError(f"{step}: {detail} (log {log_path})")
    return text


def command(variable):
    value = os.environ.get(variable)
    if not value:
        raise CheckError(f"setup: {variable} is not set (run through make)")
    return value

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

class Constraints:
    """Clocks, constant ports, port delays and the remaining lines of a written SDC."""

    def __init__(self, path):
        self.clocks = {}
        self.periods = []
        self.constant_ports = set()
        self.delays = []
        self.lines = []
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                line = line.rstrip("\n")
                if not line.strip() or line.startswith("#"):
                    continue
                delay = PORT_DELAY.match(line)
                if delay:
                    direction, value, clock, bound, pin, port = delay.groups()
                    self.delays.append((direction, float(value), clock, bound, pin, port))
                    continue
                clock = CLOCK.match(line)
                if clock:
                    self.clocks[clock.group(3)] = clock.group(1)
                    self.periods.append(float(clock.group(2)))
                case = CASE.match(line)
                if case:
                    self.constant_ports.add(case.group(1))
                if not line.split()[0] in ("current_design", "create_clock", "set_propagated_clock",
                                           "set_clock_uncertainty", "set_case_analysis", "set_load",
                                           "set_driving_cell", "set_timing_derate"):
                    raise CheckError(f"{path}:{number}: unread constraint '{line[:80]}'")
                self.lines.append(line)
        if not self.delays or not self.clocks:
            raise CheckError(f"{path}: no clocks or no port delays")

    def references(self):
        return sorted({delay[4] for delay in self.delays})

    def wrapper(self, arrivals):
        """The same constraints at a wrapper's ports, each reference pin's arrival added to its delays."""
        lines = []
        for line in self.lines:
            command = line.split()[0]
            # The view's delay arcs take the block's derates at the top level, as any
            # cell does. Its setup and hold arcs hold them already, and its cells,
            # the SRAMs among them, are not seen from the top.
            if command in ("current_design", "set_driving_cell") or (
                    command == "set_timing_derate" and "[" in line):
                continue
            lines.append(line)
        for direction, value, clock, bound, pin, port in self.delays:
            if pin not in arrivals:
                raise CheckError(f"constraints: no arrival of the reference pin {pin}")
            latest, earliest = arrivals[pin]
            arrival = latest if bound == "max" else earliest
            delay = value + arrival if direction == "input" else value - arrival
            lines.append(f"set_{direction}_delay {delay:.3f} -clock [get_clocks {{{clock}}}] -{bound} -add_delay "
                         f"[get_ports {{{port}}}]")
        return "\n".join(lines) + "\n"

# ------------------------------------------------------------------------------
# Liberty and LEF in a wrapper
# ------------------------------------------------------------------------------

def port_bits(netlist):
    bits = []
    for name, direction in netlist.ports.items():
        if name in netlist.ranges:
            bits += [(f"{name}[{index}]", direction) for index in span(*netlist.ranges[name])]
        else:
            bits.append((name, direction))
    return bits


def write_wrapper(netlist, path):
    declarations = []
    for name, direction in netlist.ports.items():
        width = "[{}:{}] ".format(*netlist.ranges[name]) if name in netlist.ranges else ""
        declarations.append(f"  {direction} {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in netlist.ports)
    with open(path, "w") as handle:
        handle.write(f"module {netlist.name}_wrapper ({', '.join(netlist.ports)});\n")
        handle.write("\n".join(declarations) + "\n")
        handle.write(f"  {netlist.name} u_{netlist.name} (\n{connections});\nendmodule\n")


def read_port_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if len(words) != 4:
                raise CheckError(f"{path}:{number}: unreadable row '{line.strip()}'")
            name, direction, setup, hold = words
            try:
                slacks[name] = (direction, *(None if value == "INF" else float(value) for value in (setup, hold)))
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable slack in '{line.strip()}'")
    if not slacks:
        raise CheckError(f"{path}: no ports")
    return slacks


def flat_run(arguments, constraints, work):
    corner = arguments.corner
    environment = {"FLAT_CORNERS": corner, f"FLAT_LIBERTY_{corner}": " ".join(arguments.liberty),
                   "FLAT_NETLIST": arguments.netlist, "FLAT_TOP": arguments.top, "FLAT_SDC": arguments.sdc,
                   "FLAT_SPEF": arguments.spef, "FLAT_PORTS": os.path.join(work, "flat_ports.txt"),
                   "FLAT_REFERENCES": " ".join(constraints.references())}
    log = run(command("STA_COMMAND").format(script="scripts/flat_timing.tcl"), os.path.join(work, "flat.log"),
              f"flat timing at {corner}", environment)
    return log


def check_timing(arguments):
    constraints = Constraints(arguments.sdc)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # Flat block, or an earlier flat run of the same corner
    flat_folder = os.path.abspath(arguments.flat) if arguments.flat else work
    if arguments.flat:
        try:
            with open(os.path.join(flat_folder, "flat.log")) as handle:
                log = handle.read()
        except OSError as error:
            raise CheckError(f"flat timing: {error}")
    else:
        log = flat_run(arguments, constraints, work)
    arrivals = {pin: (float(latest), float(earliest)) for pin, latest, earliest in REFERENCE.findall(log)}
    unannotated = UNANNOTATED.search(log)
    if not unannotated:
        raise CheckError(f"flat timing: no parasitic annotation report in {flat_folder}/flat.log")
    flat = read_port_slacks(os.path.join(flat_folder, "flat_ports.txt"))

    # Wrapper with the block's abstract and timing view
    try:
        netlist = read_verilog(arguments.netlist)
    except (OSError, ReadError) as error:
        raise CheckError(f"netlist: {error}")
    write_wrapper(netlist, os.path.join(work, "wrapper.v"))
    with open(os.path.join(work, "wrapper.sdc"), "w") as handle:
        handle.write(constraints.wrapper(arrivals))
    environment = {"WRAPPER_TECH_LEF": arguments.tech_lef, "WRAPPER_LEF": arguments.lef,
                   "WRAPPER_LIBERTY": arguments.view, "WRAPPER_VERILOG": os.path.join(work, "wrapper.v"),
                   "WRAPPER_TOP": f"{netlist.name}_wrapper", "WRAPPER_CELL": netlist.name,
                   "WRAPPER_SDC": os.path.join(work, "wrapper.sdc"),
                   "WRAPPER_PORTS": os.path.join(work, "wrapper_ports.txt")}
    log = run(command("READER_COMMAND").format(script="scripts/wrapper_timing.tcl"),
              os.path.join(work, "wrapper.log"), f"wrapper with {os.path.basename(arguments.view)}", environment)
    pins = WRAPPER_PINS.search(log)
    if not pins:
        raise CheckError(f"wrapper: no pin comparison in {work}/wrapper.log")
    if int(pins.group(3)):
        raise CheckError(f"wrapper: {pins.group(3)} pins differ between the LEF and the Liberty view "
                         f"(log {work}/wrapper.log)")
    wrapper = read_port_slacks(os.path.join(work, "wrapper_ports.txt"))

    # Port by port
    skipped = set(constraints.clocks) | constraints.constant_ports
    if set(flat) != set(wrapper):
        missing = sorted(set(flat) ^ set(wrapper))
        raise CheckError(f"ports: {len(missing)} ports in only one run, first {missing[0]}")
    pessimism = PESSIMISM_SHARE * min(constraints.periods)
    optimism = arguments.tolerance
    faults = []
    untimed = 0
    extremes = {}
    rows = []
    for name in sorted(flat):
        if name in skipped:
            continue
        direction, *flat_slacks = flat[name]
        _, *view_slacks = wrapper[name]
        row = [name, direction]
        for check, flat_slack, view_slack in zip(("setup", "hold"), flat_slacks, view_slacks):
            if flat_slack is None and view_slack is None:
                row += ["INF", "INF", "-"]
                continue
            if flat_slack is None or view_slack is None:
                faults.append(f"{name} {check}: timed in one run only (flat {flat_slack}, view {view_slack})")
                row += [str(flat_slack), str(view_slack), "-"]
                continue
            difference = view_slack - flat_slack
            row += [f"{flat_slack:.2f}", f"{view_slack:.2f}", f"{difference:+.2f}"]
            for sign in (1, -1):
                key = (check, sign)
                if sign * difference > sign * extremes.get(key, (0.0, ""))[0]:
                    extremes[key] = (difference, name)
            if difference > optimism or difference < -pessimism:
                faults.append(f"{name} {check}: flat {flat_slack:.2f} ps, view {view_slack:.2f} ps")
        if all(value is None for value in flat_slacks + view_slacks):
            untimed += 1
        rows.append(row)

    with open(os.path.join(work, "ports.txt"), "w") as handle:
        handle.write(f"{'port':24s} {'dir':6s} {'flat setup':>10s} {'view setup':>10s} {'diff':>7s} "
                     f"{'flat hold':>10s} {'view hold':>10s} {'diff':>7s}\n")
        for row in rows:
            handle.write(f"{row[0]:24s} {row[1]:6s} {row[2]:>10s} {row[3]:>10s} {row[4]:>7s} "
                         f"{row[5]:>10s} {row[6]:>10s} {row[7]:>7s}\n")

    view = os.path.basename(arguments.view)
    label = f"views {view} at {arguments.corner}"
    print(f"{label}: {len(rows)} ports against the flat run, {untimed} untimed in both; "
          f"clocks and constants skipped: {', '.join(sorted(skipped))}")
    for check in ("setup", "hold"):
        better = extremes.get((check, 1), (0.0, "none"))
        worse = extremes.get((check, -1), (0.0, "none"))
        print(f"{label}: {check} through the view {better[0]:+.2f} ps at most ({better[1]}), "
              f"{worse[0]:+.2f} ps at least ({worse[1]})")
    for fault in faults[:REPORT_LIMIT]:
        print(f"{label}: {fault}")
    passed = not faults
    print(f"{label}: {len(faults)} port checks beyond +{optimism:g} / -{pessimism:g} ps "
          + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1

# ------------------------------------------------------------------------------
# Stand-alone constraints
# ------------------------------------------------------------------------------

def read_report(path):
    """Setup, total negative and hold slack of each corner from the flow's final timing report."""
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split()[:2] != ["corner", "setup"]:
        raise CheckError(f"{path}: no corner table at the top")
    for line in lines[1:]:
        match = REPORT_ROW.match(line)
        if not match:
            break
        rows[match.group(1)] = tuple(float(value) for value in match.groups()[1:])
    if not rows:
        raise CheckError(f"{path}: empty corner table")
    return rows


def check_constraints(arguments):
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    with open(arguments.sdc) as handle:
        text = handle.read()
    if re.search(r"^\s*source\b", text, re.M):
        raise CheckError(f"{arguments.sdc}: sources another file")

    # The corners are defined in the report's order, slow first as in the flow.
    expected = read_report(arguments.report)
    corners = list(expected)
    environment = {"FLAT_CORNERS": " ".join(corners), "FLAT_NETLIST": arguments.netlist, "FLAT_TOP": arguments.top,
                   "FLAT_SDC": arguments.sdc, "FLAT_SPEF": arguments.spef}
    for corner, files in (("slow", arguments.slow), ("fast", arguments.fast)):
        environment[f"FLAT_LIBERTY_{corner}"] = " ".join(files)
    if corners != ["slow", "fast"]:
        raise CheckError(f"{arguments.report}: corners {', '.join(corners)}, where slow and fast are due")
    # The layout tool's own timer reads them, as it wrote the reports. The
    # open timer passes no clock edge through a clock gate whose test enable
    # is held at 1, which leaves most registers untimed in shift mode.
    log = run(command("LAYOUT_TIMER_COMMAND").format(script="scripts/flat_timing.tcl"),
              os.path.join(work, "flat.log"), f"{arguments.mode} constraints", environment)

    measured = {corner: tuple(float(value) for value in values) for corner, *values in CORNER.findall(log)}
    unannotated = UNANNOTATED.search(log)
    if not unannotated:
        raise CheckError(f"{arguments.mode} constraints: no parasitic annotation report (log {work}/flat.log)")

    mode = arguments.mode
    print(f"constraints {mode}: {os.path.basename(arguments.sdc)} on {os.path.basename(arguments.netlist)} with "
          f"{os.path.basename(arguments.spef)} ({unannotated.group(1)} drivers without parasitics)")
    print(f"constraints {mode}: {'corner':6s} {'setup':>16s} {'TNS':>16s} {'hold':>16s}   (read back / report, ps)")
    faults = []
    for corner in corners:
        if corner not in measured:
            raise CheckError(f"{mode} constraints: no result for the {corner} corner (log {work}/flat.log)")
        cells = []
        for name, value, reference in zip(("setup", "TNS", "hold"), measured[corner], expected[corner]):
            cells.append(f"{value:7.1f} / {reference:6.1f}")
            if abs(value - reference) > arguments.tolerance:
                faults.append(f"{corner} {name} {value:.2f} ps against {reference:.2f} ps in the report")
        print(f"constraints {mode}: {corner:6s} {cells[0]:>16s} {cells[1]:>16s} {cells[2]:>16s}")
    for fault in faults:
        print(f"constraints {mode}: {fault}")
    passed = not faults
    print(f"constraints {mode}: {len(faults)} slacks beyond {arguments.tolerance:g} ps of the flow's report "
          + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1

# ------------------------------------------------------------------------------
# LEF, GDS and netlist pins
# ------------------------------------------------------------------------------

class LefPin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


def read_lef_macro(path):
    """Size and pins, with their rectangles in um, of the one macro of a LEF abstract."""
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.replace(";", " ; ").split()
            if not words or words[0] == "#":
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro is not None:
                    raise CheckError(f"{path}:{number}: a second macro")
                macro = words[1]
            elif keyword == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = pins.setdefault(words[1], LefPin(words[1]))
            elif pin is not None and keyword == "DIRECTION":
                pin.direction = words[1]
            elif pin is not None and keyword == "USE":
                pin.use = words[1]
            elif pin is not None and keyword == "PORT":
                in_port = True
            elif in_port and keyword == "LAYER":
                layer = words[1]
            elif in_port and keyword == "RECT":
                try:
                    box = tuple(round(float(value), 4) for value in words[1:5])
                except ValueError:
                    raise CheckError(f"{path}:{number}: unreadable rectangle")
                pin.shapes.append((layer, box))
            elif in_port and keyword not in ("END",):
                raise CheckError(f"{path}:{number}: unread pin geometry '{keyword}'")
            elif keyword == "END" and in_port and len(words) == 1:
                in_port = False
            elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin.name:
                pin = None
    if macro is None or size is None or not pins:
        raise CheckError(f"{path}: no macro with a size and pins")
    return macro, size, pins


def read_layer_map(path):
    """GDS layer and datatype of each layer's pin shapes and labels, from the technology file."""
    with open(path) as handle:
        text = handle.read()
    entries = re.findall(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'", text)
    if not entries:
        raise CheckError(f"{path}: no pin or label layers in the layer map")
    layers = {}
    for name, purpose, layer, datatype in entries:
        layers.setdefault(name, {})[purpose] = (int(layer), int(datatype))
    return layers


def check_pins(arguments):
    import klayout.db as db

    macro, size, pins = read_lef_macro(arguments.lef)
    layers = read_layer_map(arguments.layer_map)

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != macro:
        raise CheckError(f"{arguments.gds}: top cells {[top.name for top in tops]}, where {macro} alone is due")
    top = tops[0]
    unit = layout.dbu

    def boxes(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return [], []
        shapes, texts = [], []
        for shape in top.shapes(index).each():
            if shape.is_text():
                texts.append((shape.text_string, shape.text_pos.x * unit, shape.text_pos.y * unit))
            else:
                box = shape.bbox()
                if not (shape.is_box() or (shape.is_polygon() and shape.polygon.is_box())):
                    raise CheckError(f"{arguments.gds}: a pin shape on {layer}/{datatype} that is no rectangle")
                shapes.append(tuple(round(value * unit, 4) for value in (box.left, box.bottom, box.right, box.top)))
        return shapes, texts

    faults = []

    # Die against the boundary of the layout
    outline = top.dbbox()
    if abs(outline.width() - size[0]) > 0.001 or abs(outline.height() - size[1]) > 0.001:
        faults.append(f"LEF size {size[0]} x {size[1]} um, GDS {outline.width():.3f} x {outline.height():.3f} um")

    # Pin shapes and labels layer by layer
    used = sorted({layer for pin in pins.values() for layer, _ in pin.shapes})
    gds_shapes = {}
    gds_labels = {}
    for layer in used:
        if layer not in layers or "PIN" not in layers[layer] or "LABEL" not in layers[layer]:
            raise CheckError(f"{arguments.layer_map}: no pin or label layer for {layer}")
        gds_shapes[layer], _ = boxes(*layers[layer]["PIN"])
        _, gds_labels[layer] = boxes(*layers[layer]["LABEL"])

    shapes_checked = 0
    for pin in pins.values():
        labelled = False
        for layer, box in pin.shapes:
            shapes_checked += 1
            if box in gds_shapes[layer]:
                gds_shapes[layer].remove(box)
            else:
                faults.append(f"{pin.name}: LEF shape {box} on {layer} has no GDS pin shape")
            for text, x, y in gds_labels[layer]:
                if text == pin.name and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                    labelled = True
        if not labelled:
            faults.append(f"{pin.name}: no GDS label of that name on one of its shapes")
    for layer, remaining in gds_shapes.items():
        for box in remaining:
            faults.append(f"GDS pin shape {box} on {layer} is in no LEF pin")
    names = {pin.name for pin in pins.values()}
    for layer, labels in gds_labels.items():
        for text, x, y in labels:
            if text not in names:
                faults.append(f"GDS label {text} on {layer} names no LEF pin")

    # Netlist ports
    try:
        netlist = read_verilog(arguments.netlist)
    except (OSError, ReadError) as error:
        raise CheckError(f"netlist: {error}")
    if netlist.name != macro:
        faults.append(f"netlist module {netlist.name}, LEF macro {macro}")
    ports = dict(port_bits(netlist))
    signals = {name: pin for name, pin in pins.items() if pin.use not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        faults.append(f"netlist port {name} has no LEF pin")
    for name in sorted(set(signals) - set(ports)):
        faults.append(f"LEF pin {name} is no netlist port")
    for name in sorted(set(ports) & set(signals)):
        if (signals[name].direction or "").lower() != ports[name]:
            faults.append(f"{name}: {ports[name]} in the netlist, {signals[name].direction} in the LEF")

    supplies = sorted(name for name, pin in pins.items() if pin.use in ("POWER", "GROUND"))
    supply_layers = sorted({layer for name in supplies for layer, _ in pins[name].shapes})
    print(f"pins: {len(signals)} signal pins and {len(supplies)} supply pins ({', '.join(supplies)} on "
          f"{', '.join(supply_layers)}), {shapes_checked} LEF shapes against {arguments.gds}, "
          f"{len(ports)} netlist ports")
    for fault in faults[:REPORT_LIMIT]:
        print(f"pins: {fault}")
    passed = not faults
    print(f"pins: {len(faults)} differences " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


def move_pin(arguments):
    """A copy of a LEF with one pin's shapes shifted, for the check to find."""
    with open(arguments.lef) as handle:
        lines = handle.read().splitlines(keepends=True)
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", arguments.pin]:
            inside = True
        elif inside and words[:2] == ["END", arguments.pin]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = (f"{indent}RECT  {x0 + arguments.dx:g} {y0 + arguments.dy:g} "
                            f"{x1 + arguments.dx:g} {y1 + arguments.dy:g} ;\n")
            moved += 1
    if not moved:
        raise CheckError(f"{arguments.lef}: no shapes of pin {arguments.pin}")
    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    print(f"move-pin: {arguments.pin} moved by ({arguments.dx:g}, {arguments.dy:g}) um in {arguments.out}")
    return 0

# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Read back the hand-off views of the block.")
    steps = parser.add_subparsers(dest="step", required=True)

    timing = steps.add_parser("timing", help="LEF and Liberty view in a wrapper against the flat block")
    timing.add_argument("--corner", required=True)
    timing.add_argument("--view", required=True, help="Liberty view of the block")
    timing.add_argument("--lef", required=True, help="LEF abstract of the block")
    timing.add_argument("--tech-lef", required=True)
    timing.add_argument("--liberty", nargs="+", required=True, help="cell and SRAM libraries of the corner")
    timing.add_argument("--netlist", required=True)
    timing.add_argument("--top", default="ixu")
    timing.add_argument("--spef", required=True)
    timing.add_argument("--sdc", required=True, help="constraints the view was written with")
    timing.add_argument("--flat", default="", help="folder of an earlier flat run of the same corner")
    timing.add_argument("--tolerance", type=float, default=OPTIMISM_TOLERANCE_PS,
                        help="ps by which a port may read better through the view")
    timing.add_argument("--work", required=True)

    constraints = steps.add_parser("constraints", help="stand-alone SDC on the final netlist against the flow")
    constraints.add_argument("--mode", required=True)
    constraints.add_argument("--sdc", required=True)
    constraints.add_argument("--report", required=True, help="the flow's final timing report of the mode")
    constraints.add_argument("--slow", nargs="+", required=True)
    constraints.add_argument("--fast", nargs="+", required=True)
    constraints.add_argument("--netlist", required=True)
    constraints.add_argument("--top", default="ixu")
    constraints.add_argument("--spef", required=True)
    constraints.add_argument("--tolerance", type=float, default=CONSTRAINT_TOLERANCE_PS)
    constraints.add_argument("--work", required=True)

    pins = steps.add_parser("pins", help="LEF pins against the GDS and the netlist")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--gds", required=True)
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--layer-map", required=True, help="KLayout technology file with the layer map")

    move = steps.add_parser("move-pin", help="copy of a LEF with one pin moved")
    move.add_argument("lef")
    move.add_argument("out")
    move.add_argument("--pin", required=True)
    move.add_argument("--dx", type=float, default=0.0)
    move.add_argument("--dy", type=float, default=0.0)

    arguments = parser.parse_args()
    handlers = {"timing": check_timing, "constraints": check_constraints, "pins": check_pins, "move-pin": move_pin}
    try:
        return handlers[arguments.step](arguments)
    except (CheckError, OSError) as error:
        print(f"check_views {arguments.step}: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
