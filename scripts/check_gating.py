#!/usr/bin/env python3
# ==============================================================================
# check_gating.py
# Share of flip-flops behind clock gates
# ==============================================================================

import argparse
import collections
import os
import re
import sys

from design_reader import ReadError, read_lef_cells, read_verilog, span

LIMIT_PCT = 92.0

FLOP = re.compile(r"^(DFF|SDF|ASYNC)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+$")

SPARE_FLOP = re.compile(r"^spare\d+_flop\d+$")
ENABLE_FLOP = re.compile(r"^spare_gate(\d+|_cfg)_enable$")
SPARE_GATE = re.compile(r"^spare_gate(\d+|_cfg)$")


def main():
    parser = argparse.ArgumentParser(description="Share of flip-flops clocked through a clock gate.")
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"),
                        help="folder of the cell LEF files, for pin directions")
    parser.add_argument("--spares-apart", action="store_true",
                        help="report the functional flops apart from spare flops and spare gates' enable flops")
    parser.add_argument("--floor", type=float, metavar="PCT",
                        help="least share of functional flops behind functional clock gates (implies --spares-apart)")
    arguments = parser.parse_args()

    try:
        cells = read_lef_cells(arguments.lef_dir)
        netlist = read_verilog(arguments.netlist)
    except (OSError, ReadError) as error:
        print(f"gated_flops: cannot run: {error}")
        return 1

    # Drivers of every net bit
    drivers = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            for bit in port_bits(netlist, port):
                drivers[bit] = ("port", port)
    for left, right in netlist.assigns:
        drivers[left] = ("assign", right)
    for instance in netlist.instances:
        cell = cells.get(instance.cell)
        if cell is None:
            print(f"gated_flops: cannot run: cell {instance.cell} of {instance.name} is in no LEF")
            return 1
        for pin, bits in instance.pins.items():
            if pin not in cell.pins:
                print(f"gated_flops: cannot run: {instance.name} connects pin {pin}, which {cell.name} lacks")
                return 1
            if cell.pins[pin] != "OUTPUT":
                continue
            for bit in bits:
                if bit in drivers:
                    print(f"gated_flops: cannot run: net {bit} has two drivers")
                    return 1
                drivers[bit] = ("cell", instance)

    # Clock path of every flop
    flops = [instance for instance in netlist.instances if FLOP.match(instance.cell)]
    if not flops:
        print(f"gated_flops: cannot run: no flip-flops in {arguments.netlist}")
        return 1

    ungated = collections.Counter()
    examples = {}
    gate_of = {}
    for flop in flops:
        clock = flop.pins.get("CLK", [])
        source, gate = clock_source(clock[0], drivers, cells) if len(clock) == 1 else ("no clock connection", None)
        gate_of[flop.name] = gate
        if source != "clock gate":
            ungated[source] += 1
            examples.setdefault(source, flop.name)

    gated = len(flops) - sum(ungated.values())
    share = 100.0 * gated / len(flops)
    print(f"flops {len(flops)}, behind clock gates {gated}")
    for source, count in ungated.most_common():
        print(f"  not gated: {count:6d} clocked from {source} (for example {examples[source]})")
    verdict = "PASS" if share >= LIMIT_PCT else "FAIL"
    print(f"gated_flops: {share:.2f}% (>= {LIMIT_PCT:g}%) {verdict}")
    if arguments.spares_apart or arguments.floor is not None:
        if not functional_share(flops, gate_of, arguments.floor):
            verdict = "FAIL"
    return 0 if verdict == "PASS" else 1


def functional_share(flops, gate_of, floor):
    """Functional flops behind functional clock gates, spare and enable flops apart."""
    groups = {"spare flops": [], "enable flops": [], "functional flops": []}
    for flop in flops:
        if SPARE_FLOP.match(flop.name):
            groups["spare flops"].append(flop.name)
        elif ENABLE_FLOP.match(flop.name):
            groups["enable flops"].append(flop.name)
        else:
            groups["functional flops"].append(flop.name)

    for group, names in groups.items():
        spare = sum(1 for name in names if gate_of[name] and SPARE_GATE.match(gate_of[name]))
        other = sum(1 for name in names if gate_of[name] and not SPARE_GATE.match(gate_of[name]))
        print(f"  {group + ':':<18} {len(names):6d}, behind spare gates {spare}, behind other clock gates {other}")

    functional = groups["functional flops"]
    if not functional:
        print("gated_functional_flops: no functional flops FAIL")
        return False
    gated = sum(1 for name in functional if gate_of[name] and not SPARE_GATE.match(gate_of[name]))
    share = 100.0 * gated / len(functional)
    if floor is None:
        print(f"gated_functional_flops: {share:.3f}% ({gated} of {len(functional)})")
        return True
    verdict = "PASS" if share >= floor else "FAIL"
    print(f"gated_functional_flops: {share:.3f}% ({gated} of {len(functional)}, >= {floor:g}%) {verdict}")
    return verdict == "PASS"


def port_bits(netlist, port):
    if port in netlist.ranges:
        return [f"{port}[{i}]" for i in span(*netlist.ranges[port])]
    return [port]


def clock_source(bit, drivers, cells):
    """What drives a clock pin, looking through buffers and inverters, and the clock gate if one does."""
    seen = set()
    while bit not in seen:
        seen.add(bit)
        driver = drivers.get(bit)
        if driver is None:
            return ("constant" if bit.startswith("const:") else "an undriven net"), None
        kind, item = driver
        if kind == "port":
            return f"port {item}", None
        if kind == "assign":
            bit = item
            continue
        if CLOCK_GATE.match(item.cell):
            return "clock gate", item.name
        if not BUFFER.match(item.cell):
            return f"a {item.cell} cell", None
        inputs = [pin for pin, direction in cells[item.cell].pins.items() if direction == "INPUT"]
        if len(inputs) != 1 or len(item.pins.get(inputs[0], [])) != 1:
            return f"an unconnected {item.cell} cell", None
        bit = item.pins[inputs[0]][0]
    return "a loop", None


if __name__ == "__main__":
    sys.exit(main())
