#!/usr/bin/env python3
# ==============================================================================
# check_scan.py
# Scan chains of a netlist traced and shifted
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys

from design_reader import ReadError, read_lef_cells, read_verilog
from gate_files import ROOT, write_file_list

BENCH_FILES = ("tests/scan/ixu_scan_tb.sv",)
CLOCKS = ("core_clk", "cfg_clk")
TIME_LIMIT_S = 900
REPORT_LIMIT = 5

FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")

HEADER = ["chain", "order", "instance", "inversion"]
CHAIN_RESULT = re.compile(r"^scan chain (\d+): length (\d+) parity (\d+) compared (\d+) mismatches (\d+)$", re.M)
RESULT = re.compile(r"^scan: (\d+) of (\d+) chains deliver the pattern (PASS|FAIL)$", re.M)


class ChainError(Exception):
    pass

# ------------------------------------------------------------------------------
# Chain table
# ------------------------------------------------------------------------------

class Chain:
    def __init__(self, number):
        self.number = number
        self.flops = []
        self.parity = None


def read_chain_table(path):
    """Chains in order, each with its flops and the parity of its scan_out row."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != HEADER:
        raise ChainError(f"{path}: first line is not the header '{' '.join(HEADER)}'")

    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if not words:
            continue
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit() or words[3] not in ("0", "1"):
            raise ChainError(f"{path}:{number}: unreadable row '{line.strip()}'")
        k, order, name, inversion = int(words[0]), int(words[1]), words[2], int(words[3])
        chain = chains.setdefault(k, Chain(k))
        if chain.parity is not None:
            raise ChainError(f"{path}:{number}: chain {k} goes on after its scan_out row")
        if order != len(chain.flops):
            raise ChainError(f"{path}:{number}: chain {k} has order {order} where {len(chain.flops)} is due")
        if name == f"scan_out[{k}]":
            chain.parity = inversion
        elif name.startswith("scan_out["):
            raise ChainError(f"{path}:{number}: chain {k} ends on {name}")
        else:
            chain.flops.append((name, inversion))

    if sorted(chains) != list(range(len(chains))):
        raise ChainError(f"{path}: chains {sorted(chains)} are not numbered from 0 on")
    for chain in chains.values():
        if chain.parity is None or not chain.flops:
            raise ChainError(f"{path}: chain {chain.number} has no flops or no scan_out row")
    return [chains[k] for k in range(len(chains))]

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------

def plain_name(name):
    """Instance name as the chain table writes it, without the escape."""
    return name[1:] if name.startswith("\\") else name


class Tracer:
    def __init__(self, netlist, cells):
        self.instances = {plain_name(instance.name): instance for instance in netlist.instances}
        self.drivers = {}
        for port, direction in netlist.ports.items():
            if direction != "input":
                continue
            if port in netlist.ranges:
                high, low = netlist.ranges[port]
                for i in range(min(high, low), max(high, low) + 1):
                    self.drivers[f"{port}[{i}]"] = ("port", f"{port}[{i}]")
            else:
                self.drivers[port] = ("port", port)
        for left, right in netlist.assigns:
            self.drivers[left] = ("assign", right)

        for instance in netlist.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                raise ChainError(f"cell {instance.cell} of {instance.name} is in no LEF")
            for pin, bits in instance.pins.items():
                if pin not in cell.pins:
                    raise ChainError(f"{instance.name} connects pin {pin}, which {cell.name} lacks")
                if cell.pins[pin] != "OUTPUT":
                    continue
                for bit in bits:
                    if bit in self.drivers:
                        raise ChainError(f"net {bit} has two drivers")
                    self.drivers[bit] = ("pin", instance, pin)

    def pin_bit(self, instance, pin):
        bits = instance.pins.get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def source(self, bit, through_gates=False):
        """Port or cell pin that drives a bit through buffers and inverters,
        the number of inversions on the way and the cells passed."""
        inversions = 0
        passed = 0
        seen = set()
        while bit is not None and bit not in seen:
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None and bit.startswith("const:"):
                return f"constant {bit[6:]}", inversions, passed
            if driver is None:
                return f"undriven net {bit}", inversions, passed
            if driver[0] == "port":
                return f"port {driver[1]}", inversions, passed
            if driver[0] == "assign":
                bit = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            passed += 1
            if BUFFER.match(instance.cell):
                bit = self.pin_bit(instance, "A")
            elif INVERTER.match(instance.cell):
                bit = self.pin_bit(instance, "A")
                inversions += 1
            elif through_gates and CLOCK_GATE.match(instance.cell):
                bit = self.pin_bit(instance, "CLK")
            else:
                return f"{plain_name(instance.name)}/{pin}", inversions, passed - 1
        return "a loop" if bit is not None else "an unconnected input", inversions, passed


def trace_chain(tracer, chain, clock):
    """Problems found along one chain, each as a line of text, and the
    buffers and inverters between its flops."""
    problems = []
    cells = 0
    expected_source = f"port scan_in[{chain.number}]"
    holds = 0
    for order, (name, inversion) in enumerate(chain.flops):
        flop = tracer.instances.get(name)
        if flop is None or not FLOP.match(flop.cell):
            problems.append(f"order {order}: {name} is no scan flop of the netlist")
            return problems, cells

        source, inversions, passed = tracer.source(tracer.pin_bit(flop, "SI"))
        cells += passed
        if source != expected_source:
            problems.append(f"order {order}: SI of {name} comes from {source}, not {expected_source}")
            return problems, cells
        holds = (holds + inversions) % 2
        if holds != inversion:
            problems.append(f"order {order}: {name} holds inversion {holds}, listed as {inversion}")
            return problems, cells

        clock_source, _, _ = tracer.source(tracer.pin_bit(flop, "CLK"), through_gates=True)
        if clock_source != f"port {clock}":
            problems.append(f"order {order}: {name} is clocked from {clock_source}, not {clock}")
            return problems, cells

        # QN gives the complement of what the flop holds.
        expected_source = f"{name}/QN"
        holds = 1 - holds

    source, inversions, passed = tracer.source(f"scan_out[{chain.number}]")
    cells += passed
    parity = (holds + inversions) % 2
    if source != expected_source:
        problems.append(f"scan_out[{chain.number}] comes from {source}, not {expected_source}")
    elif parity != chain.parity:
        problems.append(f"scan_out[{chain.number}] has parity {parity}, listed as {chain.parity}")
    return problems, cells


def check_structure(netlist, cells, chains):
    """Number of problems, after printing the first of them."""
    tracer = Tracer(netlist, cells)
    scan_inputs = netlist.ranges.get("scan_in")
    ports = abs(scan_inputs[0] - scan_inputs[1]) + 1 if scan_inputs else 0
    problems = []
    if ports != len(chains):
        problems.append(f"{len(chains)} chains listed for {ports} scan_in ports")

    for chain in chains:
        clock = CLOCKS[1] if chain.number == len(chains) - 1 else CLOCKS[0]
        found, cells = trace_chain(tracer, chain, clock)
        verdict = f"traced through {cells} buffers and inverters" if not found else found[0]
        print(f"chain {chain.number}: {len(chain.flops)} {clock} flops, parity {chain.parity}, {verdict}")
        problems += [f"chain {chain.number}: {problem}" for problem in found]

    # Every scan flop in exactly one chain
    listed = {}
    for chain in chains:
        for name, _ in chain.flops:
            listed[name] = listed.get(name, 0) + 1
    flops = {plain_name(instance.name) for instance in netlist.instances if FLOP.match(instance.cell)}
    left_out = sorted(flops - set(listed))
    repeated = sorted(name for name, count in listed.items() if count > 1)
    print(f"scan flops: {len(flops)} in the netlist, {len(left_out)} in no chain, {len(repeated)} listed twice")
    problems += [f"{name} is in no chain" for name in left_out]
    problems += [f"{name} is listed twice" for name in repeated]

    for problem in problems[:REPORT_LIMIT]:
        print(f"  {problem}")
    return len(problems)

# ------------------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------------------

def simulate(netlist_path, chains, work, seed):
    """Verdict of the shift run: True, False, or None when it did not run."""
    try:
        file_list = write_file_list(netlist_path, work, os.environ["FLOW_HOME"], BENCH_FILES)
    except OSError as error:
        print(f"scan: cannot run: {error}")
        return None

    plusargs = [f"+chain_length_{chain.number}={len(chain.flops)}" for chain in chains]
    plusargs += [f"+chain_parity_{chain.number}={chain.parity}" for chain in chains]
    if seed:
        plusargs.append(f"+pattern_seed={seed}")
    command = os.environ["SIM_COMMAND"].format(files=file_list, top="ixu_scan_tb", plusargs=" ".join(plusargs))

    log_path = os.path.join(work, "shift.log")
    with open(log_path, "w") as log:
        try:
            exit_code = subprocess.run(command, shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                       timeout=TIME_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            print(f"scan: cannot run: the shift run took over {TIME_LIMIT_S} s (log {log_path})")
            return None
    with open(log_path) as log:
        text = log.read()

    # The bench's own lines must repeat the figures it was given.
    results = RESULT.findall(text)
    lines = CHAIN_RESULT.findall(text)
    expected = [(str(chain.number), str(len(chain.flops)), str(chain.parity)) for chain in chains]
    if len(results) != 1 or [line[:3] for line in lines] != expected:
        print(f"scan: cannot run: no complete result from the shift run (exit {exit_code}, log {log_path})")
        return None

    for line in re.findall(r"^mismatch .*$", text, re.M)[:REPORT_LIMIT]:
        print(f"  {line}")
    for k, length, parity, compared, mismatches in lines:
        print(f"shift chain {k}: length {length}, parity {parity}, {compared} bits compared, {mismatches} wrong")
    return results[0][2] == "PASS" and exit_code == 0

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan chains traced in a netlist and shifted in simulation.")
    parser.add_argument("netlist", help="flat gate-level netlist with stitched chains")
    parser.add_argument("--chains", required=True, help="scan chain table of the layout")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"),
                        help="folder of the cell LEF files, for pin directions")
    parser.add_argument("--work", default="build/scan", help="folder for the run")
    parser.add_argument("--seed", type=int, default=0, help="pattern seed (the bench's own when 0)")
    arguments = parser.parse_args()

    for variable in ("SIM_COMMAND", "FLOW_HOME"):
        if not os.environ.get(variable):
            print(f"scan: cannot run: {variable} is not set (run through make)")
            return 1
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    try:
        chains = read_chain_table(arguments.chains)
        cells = read_lef_cells(arguments.lef_dir)
        netlist = read_verilog(arguments.netlist)
        problems = check_structure(netlist, cells, chains)
    except (OSError, ReadError, ChainError) as error:
        print(f"scan: cannot run: {error}")
        return 1

    # The shift runs even when tracing failed, so that both verdicts are seen.
    shifted = simulate(os.path.abspath(arguments.netlist), chains, work, arguments.seed)
    if shifted is None:
        return 1

    flops = sum(len(chain.flops) for chain in chains)
    passed = problems == 0 and shifted
    print(f"scan: {len(chains)} chains, {flops} flops, {problems} tracing problems, "
          f"shift {'delivered' if shifted else 'failed'} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
