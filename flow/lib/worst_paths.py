#!/usr/bin/env python3
# ==============================================================================
# worst_paths.py
# Summary of the worst setup and hold paths
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

CHECKS = (("setup", "slow (SS)"), ("hold", "fast (FF)"))
ROUNDING_PS = 0.05

PIN_ROW = re.compile(r"^\s*(-?\d+\.\d)\s+(-?\d+\.\d)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
NOTE_ROW = re.compile(r"^\s*(-?\d+\.\d)\s+(-?\d+\.\d)\s+(?:[\^v]\s+)?(\S.*?)\s*$")
TOTAL_ROW = re.compile(r"^\s*(-?\d+\.\d)\s+(data arrival time|data required time)\s*$")
SLACK_ROW = re.compile(r"^\s*(-?\d+\.\d)\s+slack \((MET|VIOLATED)\)\s*$")


class ParseError(Exception):
    pass


def split_paths(text):
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    return [block for block in blocks if block.startswith("Startpoint: ")]


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


# ------------------------------------------------------------------------------
# One path
# ------------------------------------------------------------------------------

def parse_path(block, check):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    arrival_rows, required_rows = [], []
    rows = arrival_rows
    slack = None
    for line in block.splitlines():
        if TOTAL_ROW.match(line):
            if TOTAL_ROW.match(line).group(2) == "data arrival time":
                rows = required_rows
            continue
        match = SLACK_ROW.match(line)
        if match:
            slack = float(match.group(1))
            break
        match = PIN_ROW.match(line)
        if match:
            rows.append(("pin", float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)))
            continue
        match = NOTE_ROW.match(line)
        if match and rows is not None:
            rows.append(("note", float(match.group(1)), float(match.group(2)), match.group(3), None))
    if slack is None or not arrival_rows or not required_rows:
        raise ParseError(f"path from {start} to {end}: no slack, arrival or required section")

    # Launch side: the clock path ends where the data starts, at the input
    # delay of a port or at the output of the launching instance.
    launch_edge = next(row[2] for row in arrival_rows if row[0] == "note" and row[3].startswith("clock "))
    data_from = None
    input_delay = 0.0
    for index, row in enumerate(arrival_rows):
        if row[0] == "note" and row[3] == "input external delay":
            data_from = index + 1
            input_delay = row[1]
            clock_end = arrival_rows[index - 1][2]
            break
        if row[0] == "pin" and instance_of(row[3]) == start and index > 0 \
                and arrival_rows[index - 1][0] == "pin" and instance_of(arrival_rows[index - 1][3]) == start:
            data_from = index
            clock_end = arrival_rows[index - 1][2]
            break
    if data_from is None:
        raise ParseError(f"path from {start} to {end}: no start of the data path")
    launch_latency = clock_end - launch_edge

    terms = []
    depth = set()
    previous_instance = start
    for row in arrival_rows[data_from:]:
        if row[0] != "pin":
            continue
        _, delay, _, pin, cell = row
        instance = instance_of(pin)
        if cell in ("in", "out"):
            terms.append((delay, f"port {pin} ({'driver' if cell == 'in' else 'wire'})"))
        elif instance == previous_instance:
            terms.append((delay, f"cell {instance} ({cell})"))
            if instance != start:
                depth.add(instance)
        else:
            terms.append((delay, f"wire to {pin}"))
        previous_instance = instance

    # Capture side
    capture_edge = next(row[2] for row in required_rows if row[0] == "note" and row[3].startswith("clock "))
    capture_pins = [row for row in required_rows if row[0] == "pin"]
    capture_latency = capture_pins[-1][2] - capture_edge if capture_pins else 0.0
    notes = {row[3]: row[1] for row in required_rows if row[0] == "note"}
    uncertainty = notes.get("clock uncertainty", 0.0) + notes.get("inter-clock uncertainty", 0.0)
    pessimism = notes.get("clock reconvergence pessimism", 0.0)
    library = notes.get(f"library {check} time", 0.0)
    output_delay = notes.get("output external delay", 0.0)
    data = sum(term[0] for term in terms)

    # The terms must add up to the reported slack, within the rounding of the
    # report's rows to 0.1 ps.
    required = capture_edge + capture_latency + pessimism + uncertainty + library + output_delay
    arrival = launch_edge + launch_latency + input_delay + data
    total = required - arrival if check == "setup" else arrival - required
    if abs(total - slack) > ROUNDING_PS * (len(arrival_rows) + len(required_rows) + 2):
        raise ParseError(f"path from {start} to {end}: terms give {total:.1f} ps, the report {slack:.1f} ps")

    if check == "setup":
        costs = terms + [
            (launch_latency - capture_latency - pessimism, "clock skew"),
            (-uncertainty, "uncertainty"),
            (-library, "setup time"),
            (input_delay, "input delay"),
            (-output_delay, "output delay"),
        ]
    else:
        costs = [
            (capture_latency - launch_latency + pessimism, "clock skew"),
            (uncertainty, "uncertainty"),
            (library, "hold time"),
            (output_delay, "output delay"),
        ]
    largest = max(costs, key=lambda cost: cost[0])
    return {
        "start": start, "end": end, "slack": slack, "depth": len(depth), "data": data,
        "skew": launch_latency - capture_latency if check == "setup" else capture_latency - launch_latency,
        "largest": largest,
    }


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of each mode.")
    parser.add_argument("--reports", default="build/ixu/reports")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--output", default="build/ixu/reports/worst_paths.rpt")
    arguments = parser.parse_args()

    lines = [
        "Worst paths of the final layout, on its extracted wires",
        "",
        f"The {arguments.count} worst setup paths at the slow corner and hold paths at the fast corner",
        "of each mode, one per endpoint. Depth counts the cells of the data path after the",
        "launching register or port. Skew is the launch latency less the capture latency",
        "for setup, and the reverse for hold; the clock skew term of the largest contributor",
        "is the same less the credit for the common clock path. The largest contributor is",
        "the term that costs the path most: for setup a cell, a wire, the skew, the",
        "uncertainty, the setup time or a port delay; for hold the skew, the uncertainty or",
        "the hold time.",
    ]
    try:
        for mode in arguments.modes:
            for check, corner in CHECKS:
                source = Path(arguments.reports) / f"worst_paths_{mode}_{check}.txt"
                paths = [parse_path(block, check) for block in split_paths(source.read_text())]
                if not paths:
                    raise ParseError(f"{source}: no path")
                paths.sort(key=lambda path: path["slack"])
                lines += ["", f"{mode}: {check} at {corner}", "",
                          f"{'rank':>4s} {'slack ps':>9s} {'depth':>5s} {'data ps':>8s} {'skew ps':>8s}  "
                          f"largest contributor"]
                for rank, path in enumerate(paths[:arguments.count], 1):
                    cost, name = path["largest"]
                    lines.append(f"{rank:4d} {path['slack']:9.1f} {path['depth']:5d} {path['data']:8.1f} "
                                 f"{path['skew']:8.1f}  {name}, {cost:.1f} ps")
                    lines.append(f"{'':39s}from {path['start']}")
                    lines.append(f"{'':39s}to   {path['end']}")
    except (OSError, ParseError) as error:
        print(f"worst_paths: cannot run: {error}")
        return 1

    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"worst_paths: {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
