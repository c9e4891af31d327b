#!/usr/bin/env python3
# ==============================================================================
# mutate_netlist.py
# Netlist copy with one scan chain broken
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))),
                                "scripts"))
from check_scan import read_chain_table  # noqa: E402


def statement_span(text, name):
    """Start and end of the instance statement of a flop given by its plain name."""
    match = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\(.*?\);", text, re.M | re.S)
    if not match:
        sys.exit(f"mutate: no instance {name}")
    return match.start(), match.end()


def scan_input(text, name):
    start, end = statement_span(text, name)
    match = re.search(r"\.SI\((.*?)\)\s*[,)]", text[start:end], re.S)
    if not match:
        sys.exit(f"mutate: {name} has no SI connection")
    return match.group(1).strip()


def connect(text, pin, connections):
    """Gives a pin of each named flop a new net, all found before any is changed."""
    edits = []
    for name, net in connections.items():
        start, end = statement_span(text, name)
        statement, count = re.subn(r"\." + pin + r"\(.*?\)(\s*[,)])", lambda match: f".{pin}({net} ){match.group(1)}",
                                   text[start:end], count=1, flags=re.S)
        if count != 1:
            sys.exit(f"mutate: {name} has no {pin} connection")
        edits.append((start, end, statement))
    for start, end, statement in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description="Writes a netlist copy with one scan chain broken.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="scan chain table of the netlist")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--rewire", type=int, metavar="ORDER",
                        help="feed this flop's SI from its predecessor's source, so that one flop drops out")
    parser.add_argument("--swap", type=int, nargs=2, metavar="ORDER",
                        help="exchange two flops' places in the chain")
    parser.add_argument("--reclock", type=int, metavar="ORDER",
                        help="clock this flop straight from the other clock port")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    if [arguments.rewire, arguments.swap, arguments.reclock].count(None) != 2:
        parser.error("give exactly one of --rewire, --swap and --reclock")

    chains = read_chain_table(arguments.chains)
    flops = [name for name, _ in chains[arguments.chain].flops]
    with open(arguments.netlist) as handle:
        text = handle.read()

    if arguments.rewire is not None:
        order = arguments.rewire
        if not 0 < order < len(flops):
            parser.error(f"--rewire needs an order from 1 to {len(flops) - 1}")
        pin = "SI"
        connections = {flops[order]: scan_input(text, flops[order - 1])}
        print(f"mutate: chain {arguments.chain}: {flops[order]} now bypasses {flops[order - 1]}")
    elif arguments.reclock is not None:
        order = arguments.reclock
        if not 0 <= order < len(flops):
            parser.error(f"--reclock needs an order from 0 to {len(flops) - 1}")
        clock = "core_clk" if arguments.chain == len(chains) - 1 else "cfg_clk"
        pin = "CLK"
        connections = {flops[order]: clock}
        print(f"mutate: chain {arguments.chain}: {flops[order]} now clocked from {clock}")
    else:
        first, second = sorted(arguments.swap)
        if first < 1 or second <= first + 1 or second + 1 >= len(flops):
            parser.error("--swap needs two orders apart by two or more, inside the chain")
        # The flops and their successors trade SI nets, which moves each
        # flop into the other's place.
        pin = "SI"
        connections = {}
        for a, b in ((first, second), (first + 1, second + 1)):
            connections[flops[a]] = scan_input(text, flops[b])
            connections[flops[b]] = scan_input(text, flops[a])
        print(f"mutate: chain {arguments.chain}: {flops[first]} and {flops[second]} trade places")

    with open(arguments.output, "w") as handle:
        handle.write(connect(text, pin, connections))
    return 0


if __name__ == "__main__":
    sys.exit(main())
