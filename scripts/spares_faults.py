#!/usr/bin/env python3
# ==============================================================================
# spares_faults.py
# Spare-cell faults planted in a copy of a DEF
# ==============================================================================

import argparse
import os
import re
import sys

import check_spares as spares
from design_reader import ReadError, read_lef_cells

CONNECTION = re.compile(r" ?\( (\S+) (\S+) \)")

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

def edit(lines, drop_cells=(), drop_nets=(), moves=None):
    """Lines of a DEF without some components and nets, with some pins moved to other nets."""
    moves = moves or {}
    targets = {}
    for pin, net in moves.items():
        targets.setdefault(net, []).append(pin)
    removed = {pin: 0 for pin in moves}
    added = set()

    result = []
    section = None
    skipping = False
    header = {}
    dropped = {"COMPONENTS": 0, "NETS": 0}
    for line in lines:
        words = line.split()
        if section is None:
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
                header[section] = len(result)
            result.append(line)
            continue
        if words[:2] == ["END", section]:
            section = None
            result.append(line)
            continue

        if skipping:
            skipping = words[-1:] != [";"]
            continue
        if words[:1] == ["-"]:
            name = spares.unescape(words[1])
            if (section == "COMPONENTS" and name in drop_cells) or (section == "NETS" and name in drop_nets):
                dropped[section] += 1
                skipping = words[-1:] != [";"]
                continue

        if section == "NETS":
            def keep(match):
                pin = (match.group(1), match.group(2))
                if pin in removed:
                    removed[pin] += 1
                    return ""
                return "" if match.group(1) in drop_cells else match.group(0)
            line = CONNECTION.sub(keep, line)
            if words[:1] == ["-"] and spares.unescape(words[1]) in targets:
                net = spares.unescape(words[1])
                extra = "".join(f" ( {instance} {pin} )" for instance, pin in targets[net])
                line = line.replace(f"- {words[1]}", f"- {words[1]}{extra}", 1)
                added.add(net)
        result.append(line)

    for pin, count in removed.items():
        if count != 1:
            raise ReadError(f"{pin[0]}/{pin[1]} found on {count} nets, where one was due")
    if set(targets) - added:
        raise ReadError(f"no net {', '.join(sorted(set(targets) - added))}")
    for section, index in header.items():
        words = result[index].split()
        result[index] = f"{section} {int(words[1]) - dropped[section]} ;\n"
    return result

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

def remove_cluster(layout, sizes, chosen):
    """One full cluster taken out; the one whose loss leaves the farthest site unless one is named."""
    clusters = spares.read_clusters(layout)
    full = spares.full_clusters(clusters)
    boxes = {index: [spares.cell_box(layout.cells[name], sizes, layout.dbu) for name, _ in clusters[index].values()]
             for index in full}

    if chosen is None:
        margin = 2 * spares.REACH_UM
        best = (-1.0, None)
        for index in full:
            own = boxes[index]
            window = (min(box[0] for box in own) - margin, min(box[1] for box in own) - margin,
                      max(box[2] for box in own) + margin, max(box[3] for box in own) + margin)
            others = [box for other in full if other != index for box in boxes[other]
                      if spares.box_gap(box, window) <= 2 * margin]
            distance = spares.worst_site(layout, sizes, others, step=0.5, window=window)[0]
            if distance > best[0]:
                best = (distance, index)
        print(f"spares_faults: cluster {best[1]} leaves a site {best[0]:.2f} um from the rest (0.5 um steps)")
        chosen = best[1]
    elif chosen not in full:
        raise ReadError(f"cluster {chosen} is not a full cluster")

    names = {name for name, _ in clusters[chosen].values()}
    return {"drop_cells": names, "drop_nets": {f"spare{chosen}_low"}}, f"cluster {chosen} removed"


def open_gate(layout, connections, sizes, gate):
    """An enable flop's D moved onto the nearest cluster's tie-low net, which opens its gate."""
    gates = sorted(name for name in layout.cells if spares.SPARE_GATE.match(name))
    if not gates:
        raise ReadError("no spare gates")
    gate = gate or gates[0]
    enable = f"{gate}_enable"
    if enable not in layout.cells:
        raise ReadError(f"no enable flop {enable}")
    here = spares.cell_box(layout.cells[enable], sizes, layout.dbu)
    clusters = spares.read_clusters(layout)
    nearest = min(spares.full_clusters(clusters),
                  key=lambda index: spares.box_gap(here, spares.cell_box(layout.cells[f"spare{index}_tie"],
                                                                         sizes, layout.dbu)))
    net = connections.net_of.get((f"spare{nearest}_tie", "L"))
    if net is None:
        raise ReadError(f"spare{nearest}_tie drives no net")
    return {"moves": {(enable, "D"): net}}, f"{enable}/D moved onto tie-low net {net}"


def free_running(layout, connections, gate, flop):
    """A spare flop's CLK moved onto the net of its gate's CLK, on the free-running tree."""
    gates = sorted(name for name in layout.cells if spares.SPARE_GATE.match(name))
    if not gates:
        raise ReadError("no spare gates")
    gate = gate or gates[0]
    if flop is None:
        flops = sorted(instance for instance, pin in connections.clock_loads(connections.net_of.get((gate, "GCLK")))
                       if spares.SPARE.match(instance))
        if not flops:
            raise ReadError(f"{gate} clocks no spare flop")
        flop = flops[0]
    net = connections.net_of.get((gate, "CLK"))
    if net is None:
        raise ReadError(f"{gate}/CLK is on no net")
    return {"moves": {(flop, "CLK"): net}}, f"{flop}/CLK moved onto {net}, the net of {gate}/CLK"


def main():
    parser = argparse.ArgumentParser(description="Plant a spare-cell fault in a copy of a DEF.")
    parser.add_argument("fault", choices=["remove-cluster", "open-gate", "free-running"])
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("output", help="DEF to write")
    parser.add_argument("--cluster", type=int, help="cluster to remove")
    parser.add_argument("--gate", help="spare gate to open, or whose flop to move")
    parser.add_argument("--flop", help="spare flop to move")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    try:
        sizes = spares.read_lef_sizes(arguments.lef_dir)
        pins = {name: cell.pins for name, cell in read_lef_cells(arguments.lef_dir).items()}
        layout = spares.read_def(arguments.layout)
        connections = spares.Connections(layout, pins)
        if arguments.fault == "remove-cluster":
            changes, text = remove_cluster(layout, sizes, arguments.cluster)
        elif arguments.fault == "open-gate":
            changes, text = open_gate(layout, connections, sizes, arguments.gate)
        else:
            changes, text = free_running(layout, connections, arguments.gate, arguments.flop)
        with open(arguments.layout) as handle:
            lines = edit(handle.readlines(), **changes)
    except (OSError, ReadError) as error:
        print(f"spares_faults: cannot plant {arguments.fault}: {error}")
        return 1

    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    print(f"spares_faults: {text}, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
