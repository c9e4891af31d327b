#!/usr/bin/env python3
# ==============================================================================
# check_power.py
# Standard-cell power ratios of the workload windows
# ==============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

from design_reader import ReadError, is_physical_only, read_lef_cells, read_verilog
from gate_files import ROOT, write_file_list

LIMITS_PCT = {"idle": 15.0, "partial": 35.0}
WINDOWS = ("idle", "partial", "full")
MINIMUM_ANNOTATED_PCT = 95.0
TIME_LIMIT_S = 1800

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
BUS_BIT = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
BENCH_FILES = ("rtl/ixu_pkg.sv", "tb/ixu_tb.sv", "scripts/ixu_power_top.sv")
BENCH_SCOPE = "ixu_power_top.bench.dut"


class StepError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle and partial windows against full load.")
    parser.add_argument("netlist", help="placed or final Verilog netlist")
    parser.add_argument("--spef", default="", help="parasitics of the same netlist")
    parser.add_argument("--sdc", default="constraints/ixu_func.sdc")
    parser.add_argument("--work", default="build/checks/power", help="folder for the runs")
    arguments = parser.parse_args()

    try:
        figures = measure(arguments)
    except StepError as error:
        print(f"power_ratios: cannot run: {error}")
        return 1

    # Table and verdict
    print(f"{'window':8s} {'start_ns':>10s} {'end_ns':>10s} {'internal_mW':>12s} {'switching_mW':>13s} "
          f"{'leakage_mW':>11s} {'total_mW':>9s}")
    for window in WINDOWS:
        start, end = figures["times"][window]
        internal, switching, leakage, total = (1000.0 * value for value in figures["power"][window])
        print(f"{window:8s} {start:10.3f} {end:10.3f} {internal:12.4f} {switching:13.4f} {leakage:11.4f} {total:9.4f}")

    full = figures["power"]["full"][3]
    ratios = {window: 100.0 * figures["power"][window][3] / full for window in LIMITS_PCT}
    passed = all(ratios[window] <= LIMITS_PCT[window] for window in LIMITS_PCT)
    print("power_ratios: " + ", ".join(f"{window}/full {ratios[window]:.1f}% (<= {LIMITS_PCT[window]:g}%)"
                                       for window in LIMITS_PCT) + (" PASS" if passed else " FAIL"))
    return 0 if passed else 1


def measure(arguments):
    commands = {}
    for variable in ("SIM_COMMAND", "ACTIVITY_COMMAND", "STA_COMMAND", "FLOW_HOME"):
        if not os.environ.get(variable):
            raise StepError(f"setup: {variable} is not set (run through make)")
        commands[variable] = os.environ[variable]
    platform = os.path.join(commands["FLOW_HOME"], "platforms", "asap7")

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for path in glob.glob(os.path.join(work, "*")):
        if os.path.isfile(path):
            os.remove(path)

    # Netlist and its cells
    try:
        cells = read_lef_cells(os.path.join(platform, "lef"))
        netlist = read_verilog(arguments.netlist)
    except (OSError, ReadError) as error:
        raise StepError(f"netlist: {error}")
    if arguments.spef and not os.path.isfile(arguments.spef):
        raise StepError(f"parasitics: no file {arguments.spef}")

    flavours = set()
    for instance in netlist.instances:
        if instance.cell not in cells:
            raise StepError(f"netlist: cell {instance.cell} of {instance.name} is in no LEF")
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", instance.cell)
        if match:
            flavours.add(FLAVOURS[match.group(1)])
        elif cells[instance.cell].kind != "BLOCK":
            raise StepError(f"netlist: no TT library for cell {instance.cell}")

    try:
        file_list = write_file_list(arguments.netlist, work, commands["FLOW_HOME"], BENCH_FILES)
    except OSError as error:
        raise StepError(f"simulation: {error}")

    # Whole workload run, for its windows
    log = run(commands["SIM_COMMAND"].format(files=file_list, top="ixu_power_top", plusargs="+test=workload"),
              os.path.join(work, "workload.log"), "simulation of the workload")
    if not re.search(r"^BENCH PASS$", log, re.M) or "BENCH FAIL" in log:
        raise StepError(f"simulation of the workload: no BENCH PASS (log {work}/workload.log)")
    marks = dict(re.findall(r"^FIGURE (\w+_ns) ([\d.]+)$", log, re.M))
    times = {}
    for window in WINDOWS:
        try:
            times[window] = (float(marks[f"{window}_start_ns"]), float(marks[f"{window}_end_ns"]))
        except KeyError:
            raise StepError(f"simulation of the workload: no FIGURE {window}_start_ns or {window}_end_ns")
        if times[window][1] <= times[window][0]:
            raise StepError(f"simulation of the workload: empty {window} window")

    # Activity of each window, from its start to a stop at its end
    activities = []
    annotated_pins = {}
    for window in WINDOWS:
        start, end = times[window]
        net_file = os.path.join(work, f"{window}_nets.saif")
        run(commands["ACTIVITY_COMMAND"].format(files=file_list, top="ixu_power_top",
                                                plusargs=f"+test=workload +stop_ns={end:.3f}",
                                                activity=net_file, scope=BENCH_SCOPE,
                                                start_ps=int(round(start * 1000))),
            os.path.join(work, f"{window}.log"), f"simulation of the {window} window")
        pin_file = os.path.join(work, f"{window}.saif")
        pins, annotated = write_pin_activity(net_file, pin_file, netlist, cells, end - start)
        share = 100.0 * annotated / pins
        print(f"{window}: activity of {annotated} of {pins} cell pins ({share:.1f}%) from {net_file}")
        if share < MINIMUM_ANNOTATED_PCT:
            raise StepError(f"activity of the {window} window: only {share:.1f}% of the pins")
        activities += [window, pin_file]
        annotated_pins[window] = annotated

    # Power of each window
    libraries = []
    for flavour in sorted(flavours):
        for group in LIBRARY_GROUPS:
            found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*")))
            if not found:
                raise StepError(f"power: no TT library for {group} {flavour}")
            libraries.append(found[0])
    libraries += [os.path.join(platform, "lib", "NLDM", f"{macro}.lib") for macro in ("fakeram_256x64", "fakeram7_256x32")]

    environment = dict(os.environ, POWER_LIBERTY=" ".join(libraries), POWER_NETLIST=os.path.abspath(arguments.netlist),
                       POWER_TOP=netlist.name, POWER_SDC=os.path.abspath(arguments.sdc),
                       POWER_SPEF=os.path.abspath(arguments.spef) if arguments.spef else "",
                       POWER_ACTIVITY=" ".join(activities))
    log = run(commands["STA_COMMAND"].format(script=os.path.join(ROOT, "scripts", "power_window.tcl")),
              os.path.join(work, "power.log"), "power analysis", environment)
    errors = [line for line in log.splitlines() if line.startswith("Error")]
    if errors:
        raise StepError(f"power analysis: {errors[0]} (log {work}/power.log)")

    power = {}
    for window in WINDOWS:
        block = re.search(rf"^window {window}\n(.*?)^end window {window}$", log, re.M | re.S)
        if not block:
            raise StepError(f"power analysis: no report for the {window} window (log {work}/power.log)")
        power[window] = standard_cell_power(block.group(1), window, annotated_pins[window])
    if power["full"][3] <= 0.0:
        raise StepError("power analysis: no power at full load")
    return {"times": times, "power": power}


def run(command, log_path, step, environment=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    env=environment, timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            raise StepError(f"{step}: no end after {TIME_LIMIT_S} s (log {log_path})")
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0:
        raise StepError(f"{step}: exit {result.returncode} (log {log_path})")
    return text


def standard_cell_power(report, window, expected_pins):
    """Internal, switching, leakage and total power of every group but macros and pads."""
    annotated = re.search(r"^Annotated (\d+) pin activities", report, re.M)
    if not annotated:
        raise StepError(f"power analysis: no activity read for the {window} window")
    if int(annotated.group(1)) != expected_pins:
        raise StepError(f"power analysis: {annotated.group(1)} pins took the {window} window's activity, "
                        f"of {expected_pins} given")

    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", report, re.M)
        if not match:
            raise StepError(f"power analysis: no {group} row for the {window} window")
        try:
            groups[group] = [float(value) for value in match.groups()]
        except ValueError:
            raise StepError(f"power analysis: unreadable {group} row for the {window} window")
    return [sum(groups[group][column] for group in ("Sequential", "Combinational", "Clock")) for column in range(4)]

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

def read_net_activity(path, scope):
    """Toggle counts and durations of every net directly in the scope."""
    with open(path) as handle:
        tokens = re.findall(r"\(|\)|(?:\\.|[^\s()\\])+", handle.read())

    # Nested lists, one for each parenthesis
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise StepError(f"activity: unbalanced parentheses in {path}")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][:1] != ["SAIFILE"]:
        raise StepError(f"activity: {path} is not one SAIF file")
    header = {item[0]: item[1:] for item in stack[0][0][1:] if isinstance(item, list) and item}

    try:
        timescale = header["TIMESCALE"]
        duration = int(header["DURATION"][0])
        unit = int(timescale[0]) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[timescale[1]]
    except (KeyError, IndexError, ValueError):
        raise StepError(f"activity: no readable DURATION or TIMESCALE in {path}")

    node = stack[0][0]
    for name in scope.split("."):
        children = [item for item in node if isinstance(item, list) and item[:1] == ["INSTANCE"]]
        match = [item for item in children if unescape(item[1]) == name]
        if len(match) != 1:
            raise StepError(f"activity: no instance {name} of {scope} in {path}")
        node = match[0]

    nets = {}
    for block in node:
        if not (isinstance(block, list) and block[:1] == ["NET"]):
            continue
        for entry in block[1:]:
            values = {item[0]: item[1] for item in entry[1:] if isinstance(item, list) and len(item) == 2}
            if not isinstance(entry[0], str) or not {"T0", "T1", "TC"} <= set(values):
                raise StepError(f"activity: unreadable net entry {entry[:1]} in {path}")
            nets[unescape(entry[0])] = values
    if not nets:
        raise StepError(f"activity: no nets under {scope} in {path}")
    return nets, " ".join(timescale), duration, duration * unit


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# The power analysis reads escaped brackets but plain dots in SAIF names.
def escape(name):
    return re.sub(r"([\[\]\\])", r"\\\1", name)


def netlist_key(name, netlist):
    """The reader's name of a net bit, from the simulator's name."""
    if SIMPLE_NAME.match(name):
        return name
    match = BUS_BIT.match(name)
    if match and match.group(1) in netlist.ranges:
        return name
    return "\\" + name


def write_pin_activity(net_path, pin_path, netlist, cells, window_ns):
    """Activity of every cell pin from the net that it sits on."""
    activity, timescale, duration, duration_ns = read_net_activity(net_path, BENCH_SCOPE)
    if abs(duration_ns - window_ns) > 0.01:
        raise StepError(f"activity: {net_path} lasts {duration_ns:.3f} ns against a window of {window_ns:.3f} ns")

    by_key = {}
    for name, values in activity.items():
        key = netlist_key(name, netlist)
        if key in by_key:
            raise StepError(f"activity: two nets read as {key} in {net_path}")
        by_key[key] = values

    pins = 0
    annotated = 0
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             f"(TIMESCALE {timescale})", f"(DURATION {duration})", f"(INSTANCE {escape(netlist.name)}"]
    for instance in netlist.instances:
        if is_physical_only(cells[instance.cell]):
            continue
        entries = []
        for pin, bits in instance.pins.items():
            for position, bit in enumerate(bits):
                pins += 1
                if bit.startswith("const:"):
                    high = bit.endswith("1")
                    values = {"T0": "0" if high else str(duration), "T1": str(duration) if high else "0", "TC": "0"}
                elif bit in by_key:
                    values = by_key[bit]
                else:
                    continue
                annotated += 1
                name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                entries.append(f"({escape(name)} (T0 {values['T0']}) (T1 {values['T1']}) (TX {values.get('TX', '0')}) "
                               f"(TC {values['TC']}))")
        if entries:
            lines += [f"(INSTANCE {escape(plain(instance.name))}", "(NET"] + entries + ["))"]
    lines += [")", ")"]

    with open(pin_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if pins == 0:
        raise StepError("activity: no cell pins in the netlist")
    return pins, annotated


if __name__ == "__main__":
    sys.exit(main())
