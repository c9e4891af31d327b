#!/usr/bin/env python3
# ==============================================================================
# check_spares.py
# Spare clusters, their reach and the spare clock gates
# ==============================================================================

import argparse
import bisect
import collections
import glob
import math
import os
import re
import sys

from design_reader import ReadError, read_lef_cells

MINIMUM_CELLS = 900
REACH_UM      = 20.0
CORE_CHAINS   = range(0, 7)
CFG_CHAIN     = 7

CLUSTER = {
    "tie":   "TIELOx1_ASAP7_75t_R",
    "nand":  "NAND2x1_ASAP7_75t_R",
    "nor":   "NOR2x1_ASAP7_75t_R",
    "and":   "AND2x2_ASAP7_75t_R",
    "or":    "OR2x2_ASAP7_75t_R",
    "inv0":  "INVx2_ASAP7_75t_R",
    "inv1":  "INVx2_ASAP7_75t_R",
    "buf":   "BUFx2_ASAP7_75t_R",
    "xor":   "XOR2x2_ASAP7_75t_R",
    "xnor":  "XNOR2x2_ASAP7_75t_R",
    "mux":   "AO22x1_ASAP7_75t_R",
    "flop0": "SDFHx1_ASAP7_75t_R",
    "flop1": "SDFHx1_ASAP7_75t_R",
}

# The flow may resize a spare flop, which keeps its function.
DRIVE      = re.compile(r"x\d+(p\d+)?(?=_ASAP7_75t_R$)")

SPARE      = re.compile(r"^spare(\d+)_([a-z0-9]+)$")
SPARE_GATE = re.compile(r"^spare_gate(\d+|_cfg)$")
CFG_GATE   = "spare_gate_cfg"
REGISTERS  = "u_regs"

FLOP       = re.compile(r"^(DFF|SDF|ASYNC)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_\w+$")
BUFFER     = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER   = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
TIE_HIGH   = re.compile(r"^TIEHI\w*_ASAP7_75t_\w+$")
TIE_LOW    = re.compile(r"^TIELO\w*_ASAP7_75t_\w+$")

# ------------------------------------------------------------------------------
# LEF sizes and DEF
# ------------------------------------------------------------------------------

def read_lef_sizes(folder):
    """Size in um of every macro and site."""
    sizes = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] in (["MACRO"], ["SITE"]):
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
    if not sizes:
        raise ReadError(f"no LEF sizes in {folder}")
    return sizes


class Layout:
    def __init__(self):
        self.dbu = None
        self.rows = []
        self.cells = {}
        self.ports = {}
        self.nets = {}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Rows, placed components, port directions and the connections of every net."""
    layout = Layout()
    declared = {}
    section = None
    words_so_far = []
    net = None
    head = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout.dbu = int(words[3])
                elif words[0] == "ROW":
                    layout.rows.append(read_row(words, path, number))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue

            if words[0] == "END" and words[1:2] == [section]:
                if words_so_far:
                    raise ReadError(f"{path}:{number}: unfinished statement in {section}")
                section = None
                continue

            if section == "NETS":
                if net is None:
                    if words[0] != "-":
                        raise ReadError(f"{path}:{number}: unreadable net '{line.strip()[:60]}'")
                    net = unescape(words[1])
                    if net in layout.nets:
                        raise ReadError(f"{path}:{number}: net {net} appears twice")
                    layout.nets[net] = []
                    head = True
                    words = words[2:]
                if head:
                    index = 0
                    while index < len(words):
                        word = words[index]
                        if word == "(":
                            if index + 3 >= len(words) or words[index + 3] != ")":
                                raise ReadError(f"{path}:{number}: unreadable connection in net {net}")
                            layout.nets[net].append((unescape(words[index + 1]), words[index + 2]))
                            index += 4
                            continue
                        if word in ("+", ";"):
                            head = False
                            break
                        raise ReadError(f"{path}:{number}: unreadable word '{word}' in net {net}")
                if words and words[-1] == ";":
                    net = None
                continue

            words_so_far += words
            if words_so_far[-1] != ";":
                continue
            statement, words_so_far = words_so_far, []
            if statement[0] != "-" or len(statement) < 3:
                raise ReadError(f"{path}:{number}: unreadable {section} statement")
            if section == "COMPONENTS":
                layout.cells[unescape(statement[1])] = read_component(statement, path, number)
            else:
                direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else None
                layout.ports[unescape(statement[1])] = direction

    if layout.dbu is None or not layout.rows:
        raise ReadError(f"{path}: no UNITS or no ROW statements")
    found = {"COMPONENTS": len(layout.cells), "PINS": len(layout.ports), "NETS": len(layout.nets)}
    for section, count in found.items():
        if section not in declared:
            raise ReadError(f"{path}: no {section} section")
        if declared[section] != count:
            raise ReadError(f"{path}: {section} declares {declared[section]}, found {count}")
    return layout


def read_row(words, path, number):
    # ROW name site x y orient DO count BY 1 STEP step 0 ;
    try:
        if words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
            raise ValueError
        return {"name": words[1], "site": words[2], "x": int(words[3]), "y": int(words[4]),
                "count": int(words[7]) * int(words[9]), "step": int(words[11])}
    except (IndexError, ValueError):
        raise ReadError(f"{path}:{number}: unreadable ROW statement")


def read_component(statement, path, number):
    master = statement[2]
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in statement:
            at = statement.index(keyword)
            if statement[at + 1] != "(" or statement[at + 4] != ")":
                raise ReadError(f"{path}:{number}: unreadable place of {statement[1]}")
            return (master, int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
    return (master, None, None, None)


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] == "chain":
                continue
            if len(words) != 4 or not words[0].isdigit():
                raise ReadError(f"{path}:{number}: unreadable chain row")
            chains[words[2]] = int(words[0])
    if not chains:
        raise ReadError(f"{path}: no chain rows")
    return chains

# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Connections:
    def __init__(self, layout, pins):
        self.layout = layout
        self.net_of = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if layout.ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                cell = layout.cells.get(instance)
                if cell is None:
                    raise ReadError(f"net {net} connects {instance}, which is no component")
                direction = pins.get(cell[0], {}).get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise ReadError(f"net {net} connects pin {pin} of {instance}, which {cell[0]} lacks")
                self.net_of[(instance, pin)] = net
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise ReadError(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.layout.cells[instance][0]

    def source(self, instance, pin, inverters=True):
        """First driver up a pin's net that is no buffer, with the inversions on the way."""
        net = self.net_of.get((instance, pin))
        inverted = 0
        for _ in range(1000):
            if net is None:
                return None, None, inverted
            driver = self.driver.get(net)
            if driver is None:
                return None, net, inverted
            if driver[0] == "PIN":
                return driver, net, inverted
            master = self.master(driver[0])
            if BUFFER.match(master) or (inverters and INVERTER.match(master)):
                inverted ^= 1 if INVERTER.match(master) else 0
                net = self.net_of.get((driver[0], "A"))
                continue
            return driver, net, inverted
        return None, net, inverted

    def clock_root(self, instance, pin):
        """Clock port at the root of a clock pin, and the clock gates passed on the way."""
        gates = []
        while True:
            driver, _, _ = self.source(instance, pin)
            if driver is None or driver[0] == "PIN":
                return (driver[1] if driver else None), gates
            if not CLOCK_GATE.match(self.master(driver[0])) or driver[0] in gates:
                return None, gates
            gates.append(driver[0])
            instance, pin = driver[0], "CLK"

    def clock_loads(self, net):
        """Clock pins under a net, through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                master = self.master(instance)
                if BUFFER.match(master) or INVERTER.match(master):
                    output = self.net_of.get((instance, "Y"))
                    if output:
                        pending.append(output)
                else:
                    found.append((instance, pin))
        return found

# ------------------------------------------------------------------------------
# Reach of the clusters
# ------------------------------------------------------------------------------

def cell_box(cell, sizes, dbu):
    master, x, y, orient = cell
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def row_sites(row, sizes, dbu, step=None, window=None):
    """Site centres of a row (x list, y), every site or every step um plus the row's ends."""
    width, height = sizes[row["site"]]
    first = row["x"] / dbu + width / 2
    pitch = row["step"] / dbu
    y = row["y"] / dbu + height / 2
    last = first + (row["count"] - 1) * pitch
    if step is None:
        xs = [first + k * pitch for k in range(row["count"])]
    else:
        count = int((last - first) / step)
        xs = [first + k * step for k in range(count + 1)]
        if xs[-1] < last:
            xs.append(last)
    if window:
        if not window[1] <= y <= window[3]:
            return [], y
        xs = xs[bisect.bisect_left(xs, window[0]):bisect.bisect_right(xs, window[2])]
    return xs, y


def worst_site(layout, sizes, boxes, step=None, window=None):
    """Farthest site from every box, x plus y to the nearest box: (distance, x, y, box index)."""
    worst = (-1.0, None, None, None)
    infinity = float("inf")
    for row in layout.rows:
        xs, y = row_sites(row, sizes, layout.dbu, step, window)
        count = len(xs)
        if not count:
            continue
        distance = [infinity] * count
        owner = [None] * count

        # Exact at the sites a box spans and at the nearest site on either side
        for index, (left, bottom, right, top) in enumerate(boxes):
            dy = bottom - y if y < bottom else (y - top if y > top else 0.0)
            low = bisect.bisect_left(xs, left)
            high = bisect.bisect_right(xs, right)
            for k in range(low, high):
                if dy < distance[k]:
                    distance[k], owner[k] = dy, index
            if low > 0:
                value = dy + left - xs[low - 1]
                if value < distance[low - 1]:
                    distance[low - 1], owner[low - 1] = value, index
            if high < count:
                value = dy + xs[high] - right
                if value < distance[high]:
                    distance[high], owner[high] = value, index

        # Along x, outward from those
        for k in range(1, count):
            value = distance[k - 1] + xs[k] - xs[k - 1]
            if value < distance[k]:
                distance[k], owner[k] = value, owner[k - 1]
        for k in range(count - 2, -1, -1):
            value = distance[k + 1] + xs[k + 1] - xs[k]
            if value < distance[k]:
                distance[k], owner[k] = value, owner[k + 1]

        far = max(range(count), key=distance.__getitem__)
        if distance[far] > worst[0]:
            worst = (distance[far], xs[far], y, owner[far])
    return worst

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


def box_gap(a, b):
    dx = max(0.0, a[0] - b[2], b[0] - a[2])
    dy = max(0.0, a[1] - b[3], b[1] - a[3])
    return dx + dy


def read_clusters(layout):
    clusters = collections.defaultdict(dict)
    for name, cell in layout.cells.items():
        match = SPARE.match(name)
        if match:
            clusters[int(match.group(1))][match.group(2)] = (name, cell[0])
    return clusters


def same_function(master, wanted):
    return DRIVE.sub("", master) == DRIVE.sub("", wanted)


def full_clusters(clusters):
    return sorted(index for index, members in clusters.items()
                  if set(members) == set(CLUSTER)
                  and all(same_function(master, CLUSTER[suffix]) for suffix, (_, master) in members.items()))


def check_count(checks, clusters, full, used):
    masters = collections.Counter(master for index in full for _, master in clusters[index].values())
    resized = sorted(name for index in full for suffix, (name, master) in clusters[index].items()
                     if master != CLUSTER[suffix])
    print("spare cells of full clusters by master:")
    for master in sorted(masters):
        print(f"      {master:<24} {masters[master]:5d}")
    if resized:
        print(f"      resized by the flow: {', '.join(resized)}")
    left = 0
    for index in sorted(set(clusters) - set(full)):
        if index in used:
            kept = [name for name, _ in clusters[index].values() if name not in used[index]]
            left += len(kept)
            print(f"      cluster {index} used by an edit: {', '.join(sorted(used[index]))}; "
                  f"{len(kept)} cells left")
            continue
        missing = sorted(set(CLUSTER) - set(clusters[index]))
        wrong = sorted(suffix for suffix, (_, master) in clusters[index].items()
                       if suffix not in CLUSTER or not same_function(master, CLUSTER[suffix]))
        print(f"      cluster {index} not full: missing {', '.join(missing) or 'none'}, "
              f"other master or name {', '.join(wrong) or 'none'}")
    total = sum(masters.values())
    if used:
        checks.expect(total + left >= MINIMUM_CELLS,
                      f"count: {total + left} spare cells left, {total} in {len(full)} full clusters of "
                      f"{len(CLUSTER)} and {left} in clusters that an edit uses "
                      f"(of {len(clusters)} clusters), at least {MINIMUM_CELLS}")
    else:
        checks.expect(total >= MINIMUM_CELLS,
                      f"count: {total} spare cells in {len(full)} full clusters of {len(CLUSTER)} "
                      f"(of {len(clusters)} clusters), at least {MINIMUM_CELLS}")


def check_reach(checks, layout, sizes, clusters, full, step):
    boxes = []
    owners = []
    for index in full:
        for name, _ in clusters[index].values():
            cell = layout.cells[name]
            if cell[1] is None:
                checks.expect(False, f"distance: spare cell {name} is placed")
                return
            boxes.append(cell_box(cell, sizes, layout.dbu))
            owners.append(index)
    if not boxes:
        checks.expect(False, "distance: no full cluster to measure to")
        return
    sites = sum(row["count"] for row in layout.rows)
    distance, x, y, owner = worst_site(layout, sizes, boxes, step)
    where = "every site" if step is None else f"every {step:g} um and the row ends"
    checks.expect(distance <= REACH_UM,
                  f"distance: worst site at ({x:.3f}, {y:.3f}) um is {distance:.2f} um from cluster "
                  f"{owners[owner]}, at most {REACH_UM:g} um (x plus y from the site's centre to the nearest "
                  f"cell of a full cluster, {where} of {len(layout.rows)} rows, {sites} sites)")


def check_scheme(checks, layout, connections, clusters, full, used, chains, sizes):
    def placed_box(name):
        cell = layout.cells[name]
        return cell_box(cell, sizes, layout.dbu) if cell[1] is not None else None

    gates = sorted((name for name in layout.cells if SPARE_GATE.match(name)),
                   key=lambda name: (name == CFG_GATE, int(name[10:]) if name != CFG_GATE else 0))
    checks.expect(bool(gates), f"scheme: {len(gates)} spare clock gates")
    checks.expect(CFG_GATE in layout.cells, f"scheme: cfg_clk spare gate {CFG_GATE} present")

    # Cluster inputs. A cell that an edit uses must have left the tie-low
    # net; every other cell of its cluster stays on it.
    open_inputs = []
    for index in sorted(set(full) | set(used)):
        tie_net = connections.net_of.get((f"spare{index}_tie", "L"))
        for suffix, (name, master) in clusters[index].items():
            if suffix == "tie":
                continue
            if name in used.get(index, ()):
                pins = [pin for pin, direction in PINS[master].items() if direction == "INPUT"]
                tied = [pin for pin in pins if connections.net_of.get((name, pin)) == tie_net]
                checks.expect(len(tied) < len(pins),
                              f"scheme: {name}, used by an edit, has an input off the tie-low net "
                              f"({len(pins) - len(tied)} of {len(pins)})")
                continue
            inputs = ["D"] if suffix.startswith("flop") else \
                     [pin for pin, direction in PINS[master].items() if direction == "INPUT"]
            for pin in inputs:
                if tie_net is None or connections.net_of.get((name, pin)) != tie_net:
                    open_inputs.append(f"{name}/{pin}")
    checks.expect(not open_inputs, f"scheme: gate inputs and flop D of unused spare cells on their tie-low net"
                                   f"{' (not: ' + ', '.join(open_inputs[:5]) + ')' if open_inputs else ''}")

    # Spare flops
    spare_flops = {name for index in clusters for suffix, (name, _) in clusters[index].items()
                   if suffix.startswith("flop")}
    behind = collections.defaultdict(list)
    problems = collections.defaultdict(list)
    for flop in sorted(spare_flops):
        driver, net, _ = connections.source(flop, "CLK")
        if driver is None:
            problems["spare flop CLK unconnected or undriven"].append(flop)
        elif driver[0] == "PIN":
            problems[f"spare flop CLK on the free-running {driver[1]} tree"].append(flop)
        elif not CLOCK_GATE.match(connections.master(driver[0])):
            problems[f"spare flop CLK from a {connections.master(driver[0])} cell"].append(flop)
        elif not SPARE_GATE.match(driver[0]):
            problems["spare flop CLK behind a functional clock gate"].append(flop)
        else:
            behind[driver[0]].append(flop)
    for problem, flops in sorted(problems.items()):
        checks.expect(False, f"scheme: {problem}: {len(flops)} ({', '.join(flops[:4])})")
    checks.expect(sum(len(flops) for flops in behind.values()) == len(spare_flops) and spare_flops,
                  f"scheme: {sum(len(flops) for flops in behind.values())} of {len(spare_flops)} spare flops "
                  f"clocked by a spare gate's GCLK")

    # Spare gates and enable flops
    roots = {}
    for gate in gates:
        enable = f"{gate}_enable"
        faults = []
        if not CLOCK_GATE.match(connections.master(gate)):
            faults.append(f"master {connections.master(gate)}")
        if enable not in layout.cells or not FLOP.match(connections.master(enable)):
            checks.expect(False, f"scheme: {gate} has its enable flop {enable}")
            continue

        driver, _, _ = connections.source(gate, "ENA", inverters=False)
        if driver != (enable, "QN"):
            faults.append(f"ENA from {driver[0] + '/' + driver[1] if driver else 'nothing'}, not {enable}/QN")

        driver, net, _ = connections.source(enable, "D", inverters=False)
        if driver is None or driver[0] == "PIN":
            faults.append(f"enable flop D on {net or 'no net'}, driven by no tie cell")
        elif TIE_LOW.match(connections.master(driver[0])):
            faults.append(f"enable flop D on tie-low net {net}, gate opened")
        elif not TIE_HIGH.match(connections.master(driver[0])):
            faults.append(f"enable flop D on {net} from a {connections.master(driver[0])} cell, not a tie-high")

        for name in (gate, enable):
            driver, _, inverted = connections.source(name, "SE")
            if driver != ("PIN", "scan_en") or inverted:
                faults.append(f"{name}/SE not on scan_en")

        gate_root, gate_gates = connections.clock_root(gate, "CLK")
        enable_root, enable_gates = connections.clock_root(enable, "CLK")
        if gate_gates or enable_gates:
            faults.append("gate or enable flop clocked through a clock gate, not the free-running tree")
        if gate_root is None or gate_root != enable_root:
            faults.append(f"gate on {gate_root}, enable flop on {enable_root}")
        roots[gate] = gate_root

        flops = behind.get(gate, [])
        others = [f"{instance}/{pin}" for instance, pin in connections.clock_loads(connections.net_of.get((gate, "GCLK")))
                  if instance not in spare_flops]
        if not flops:
            faults.append("clocks no spare flop")
        if others:
            faults.append(f"clocks other pins ({', '.join(others[:3])})")

        wanted = [CFG_CHAIN] if gate == CFG_GATE else list(CORE_CHAINS)
        outside = [name for name in [enable] + flops if chains.get(name) not in wanted]
        if outside:
            places = ", ".join(f"{name} ({chains.get(name, 'none')})" for name in outside[:3])
            faults.append(f"not in chain {'7' if gate == CFG_GATE else '0 to 6'}: {places}")

        checks.expect(not faults, f"scheme: {gate} on {gate_root}, enable {enable}, {len(flops)} spare flops"
                                  f"{': ' + '; '.join(faults) if faults else ''}")

    # Clocks of the spares
    on_cfg = sorted(gate for gate, root in roots.items() if root == "cfg_clk")
    wrong_root = sorted(gate for gate, root in roots.items() if (root == "cfg_clk") != (gate == CFG_GATE))
    checks.expect(not wrong_root and on_cfg == [CFG_GATE] and roots.get(CFG_GATE) == "cfg_clk",
                  f"scheme: only {CFG_GATE} on cfg_clk, every other spare gate on core_clk "
                  f"(on cfg_clk: {', '.join(on_cfg) or 'none'}; on the wrong clock: {', '.join(wrong_root) or 'none'})")

    # cfg_clk spares beside the register unit
    if CFG_GATE in layout.cells:
        registers = [placed_box(name) for name in layout.cells if name.startswith(REGISTERS)]
        registers = [box for box in registers if box]
        if not registers:
            checks.expect(False, f"scheme: {REGISTERS}* cells placed, to place the cfg_clk spares by")
            return
        unit = (min(box[0] for box in registers), min(box[1] for box in registers),
                max(box[2] for box in registers), max(box[3] for box in registers))
        members = [CFG_GATE, f"{CFG_GATE}_enable"] + sorted(behind.get(CFG_GATE, []))
        gaps = {name: box_gap(placed_box(name), unit) if placed_box(name) else math.inf
                for name in members if name in layout.cells}
        far = [f"{name} {gap:.1f} um" for name, gap in gaps.items() if gap > REACH_UM]
        flop_clusters = {SPARE.match(name).group(1) for name in behind.get(CFG_GATE, [])}
        checks.expect(not far and len(behind.get(CFG_GATE, [])) == 2 and len(flop_clusters) == 1,
                      f"scheme: {CFG_GATE}, its enable flop and its {len(behind.get(CFG_GATE, []))} spare flops "
                      f"(clusters {', '.join(sorted(flop_clusters)) or 'none'}) within {REACH_UM:g} um of the "
                      f"{REGISTERS}* box ({unit[0]:.1f}, {unit[1]:.1f}) to ({unit[2]:.1f}, {unit[3]:.1f}), "
                      f"farthest {max(gaps.values(), default=math.inf):.1f} um"
                      f"{' (beyond: ' + ', '.join(far) + ')' if far else ''}")


PINS = {}


def main():
    parser = argparse.ArgumentParser(description="Spare clusters, their reach and the spare clock gates.")
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("--chains", required=True, help="scan chain table of the layout")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"),
                        help="folder of the kit's LEF files")
    parser.add_argument("--used", help="file of the spare cells that an edit uses, one name a line; their "
                                       "clusters are no longer full, and the cells left are counted")
    parser.add_argument("--step", type=float, help="sample the rows every STEP um and at their ends, "
                                                   "in place of every site")
    arguments = parser.parse_args()

    try:
        sizes = read_lef_sizes(arguments.lef_dir)
        PINS.update({name: cell.pins for name, cell in read_lef_cells(arguments.lef_dir).items()})
        layout = read_def(arguments.layout)
        chains = read_chains(arguments.chains)
        missing = sorted({cell[0] for cell in layout.cells.values()} - set(sizes)) + \
                  sorted({row["site"] for row in layout.rows} - set(sizes))
        if missing:
            raise ReadError(f"no LEF size of {', '.join(missing[:5])}")
        connections = Connections(layout, PINS)
    except (OSError, ReadError) as error:
        print(f"check_spares: cannot run: {error}")
        print("SPARE CHECK FAILED: could not run")
        return 1

    print(f"check_spares: {arguments.layout}, {len(layout.cells)} components, chains {arguments.chains}")
    checks = Checks()
    clusters = read_clusters(layout)
    used = collections.defaultdict(set)
    if arguments.used:
        try:
            with open(arguments.used) as handle:
                names = [line.split()[0] for line in handle if line.strip()]
        except OSError as error:
            print(f"check_spares: cannot run: {error}")
            print("SPARE CHECK FAILED: could not run")
            return 1
        checks.expect(bool(names), f"used: {len(names)} spare cells named in {arguments.used}")
        for name in names:
            match = SPARE.match(name)
            if not match or match.group(2) not in clusters.get(int(match.group(1)), {}):
                checks.expect(False, f"used: {name} is not a spare cell of the layout")
                continue
            used[int(match.group(1))].add(name)
        print(f"spare cells used by an edit: {', '.join(sorted(n for cells in used.values() for n in cells))}")
    full = [index for index in full_clusters(clusters) if index not in used]

    check_count(checks, clusters, full, used)
    check_reach(checks, layout, sizes, clusters, full, arguments.step)
    check_scheme(checks, layout, connections, clusters, full, used, chains, sizes)

    print(f"{'SPARE CHECK FAILED' if checks.failures else 'SPARE CHECK PASSED'}: {checks.failures} failure(s)")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
