# ==============================================================================
# eco2_plan.py
# Release 2.1 edit list on release 2.0's spare cells
# ==============================================================================
"""Writes the metal-only edit of release 2.1 as OpenROAD Tcl.

Reads release 2.0's final netlist and DEF, picks the spare cells nearest
each piece of the change, checks the edited set logic against the 2.1
function for every input, and writes the connections for flow/ixu/eco2.tcl
with a table of the spares used.
"""

import argparse
import collections
import itertools
import os
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "L", "H"}


# ------------------------------------------------------------------------------
# Netlist and placement
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, verilog, def_file):
        text = open(verilog).read()
        self.cells = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[\w\[\]]+)\s*\)", body):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    items = [item.strip().lstrip("\\") for item in value[1:-1].split(",")]
                    for index, item in enumerate(items):
                        pins[f"{pin.group(1)}[{len(items) - 1 - index}]"] = item
                else:
                    pins[pin.group(1)] = value.lstrip("\\")
            self.cells[name.lstrip("\\")] = [master, pins]
        self.place = {}
        inside = False
        for line in open(def_file):
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    self.place[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000,
                                                                    int(match.group(4)) / 1000)
        self.index()

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def net(self, cell, pin):
        return self.cells[cell][1][pin]


def is_output(master, pin):
    return pin in OUTPUTS or pin.startswith("rd_out")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def assignment(cost):
    """Least-cost assignment of every row to its own column (rows <= columns),
    by the Hungarian method with potentials. Returns the column of each row."""
    rows, columns = len(cost), len(cost[0])
    infinity = float("inf")
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    match = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        match[0] = row
        column0 = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column0] = True
            row0 = match[column0]
            delta = infinity
            column1 = 0
            for column in range(1, columns + 1):
                if not used[column]:
                    current = cost[row0 - 1][column - 1] - u[row0] - v[column]
                    if current < least[column]:
                        least[column] = current
                        way[column] = column0
                    if least[column] < delta:
                        delta = least[column]
                        column1 = column
            for column in range(columns + 1):
                if used[column]:
                    u[match[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if match[column0] == 0:
                break
        while True:
            column1 = way[column0]
            match[column0] = match[column1]
            column0 = column1
            if column0 == 0:
                break
    result = [None] * rows
    for column in range(1, columns + 1):
        if match[column]:
            result[match[column] - 1] = column - 1
    return result


# ------------------------------------------------------------------------------
# Logic values for the check
# ------------------------------------------------------------------------------

def evaluate(master, inputs):
    kind = master.split("_")[0]
    v = inputs
    if kind.startswith("INV"):
        return 1 - v["A"]
    if kind.startswith(("BUF", "HB")):
        return v["A"]
    if kind.startswith("AND2"):
        return v["A"] & v["B"]
    if kind.startswith("NAND2"):
        return 1 - (v["A"] & v["B"])
    if kind.startswith("OR2"):
        return v["A"] | v["B"]
    if kind.startswith("NOR2"):
        return 1 - (v["A"] | v["B"])
    if kind.startswith("XOR2"):
        return v["A"] ^ v["B"]
    if kind.startswith("XNOR2"):
        return 1 - (v["A"] ^ v["B"])
    if kind.startswith("AO22"):
        return (v["A1"] & v["A2"]) | (v["B1"] & v["B2"])
    if kind.startswith("AO32"):
        return (v["A1"] & v["A2"] & v["A3"]) | (v["B1"] & v["B2"])
    if kind.startswith("FA"):
        return 1 - (v["A"] ^ v["B"] ^ v["CI"])
    raise KeyError(master)


def value(netlist, net, sources, depth=0):
    """Value of a net from given source nets, through the cells that drive it."""
    if net in sources:
        return sources[net]
    if depth > 12 or net not in netlist.driver:
        raise KeyError(f"net {net} has no value")
    cell, pin = netlist.driver[net]
    master, pins = netlist.cells[cell]
    if master.startswith("TIELO"):
        return 0
    inputs = {name: value(netlist, other, sources, depth + 1)
              for name, other in pins.items() if not is_output(master, name)}
    return evaluate(master, inputs)


# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

class Spares:
    def __init__(self, netlist):
        self.netlist = netlist
        self.free = {}
        self.used = []
        self.clusters = collections.defaultdict(dict)
        for name, (master, pins) in netlist.cells.items():
            match = re.match(r"spare(\d+)_(\w+)$", name)
            if match:
                self.clusters[int(match.group(1))][match.group(2)] = name
                self.free[name] = master

    def cluster_of(self, name):
        return int(re.match(r"spare(\d+)_", name).group(1))

    def nearest(self, kinds, point, clusters=None, source=None):
        """The free spare of the given kinds nearest a point, or with the
        least detour from a source to the point."""
        best = None
        for number, members in self.clusters.items():
            if clusters is not None and number not in clusters:
                continue
            for kind in kinds:
                name = members.get(kind)
                if name in self.free:
                    place = self.netlist.place[name]
                    gap = distance(place, point)
                    if source is not None:
                        gap += distance(place, source) - distance(source, point)
                    if best is None or gap < best[0]:
                        best = (gap, name, kind)
        if best is None:
            raise RuntimeError(f"no free spare of {kinds}")
        return best

    def take(self, name, role):
        master = self.free.pop(name)
        self.used.append((name, master, role))
        return name


# ------------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------------

class Edit:
    def __init__(self, netlist, spares):
        self.netlist = netlist
        self.spares = spares
        self.commands = []
        self.new_nets = []
        self.touched = set()

    def new_net(self, name):
        self.new_nets.append(name)
        self.commands.append(f"eco_net {name}")
        return name

    def connect(self, cell, pin, net):
        old = self.netlist.cells[cell][1].get(pin)
        self.touched.update(n for n in (old, net) if n)
        self.netlist.cells[cell][1][pin] = net
        self.commands.append(f"eco_connect {{{cell}}} {pin} {{{net}}}")

    def gate(self, name, role, inputs, output=None):
        master = self.netlist.cells[name][0]
        if output is None:
            output = self.new_net(f"eco2_{role}")
        for pin, net in inputs.items():
            self.connect(name, pin, net)
        self.connect(name, "Y", output)
        return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("verilog")
    parser.add_argument("def_file")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--placement", help="select gates placed by timing: role and spare on each line")
    parser.add_argument("--nearest", help="report of the free spares nearest each select's load")
    args = parser.parse_args()

    netlist = Netlist(args.verilog, args.def_file)
    spares = Spares(netlist)
    edit = Edit(netlist, spares)
    plan = Plan(netlist, spares, edit, args.placement or os.environ.get("ECO2_PLACEMENT"))
    plan.build()
    plan.check()
    copies = " ".join(name for name, _, role in spares.used if role == "set_hash copy")
    edit.commands.append(f"set eco_fill_flops {{{' '.join(plan.fill_flops.values())}}}")
    edit.commands.append(f"set eco_seen_flop {{{plan.seen_flop}}}")
    edit.commands.append(f"set eco_copy_flops {{{copies}}}")

    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/lib/eco2_plan.py from release 2.0's final netlist; do not edit.\n")
        out.write("\n".join(edit.commands) + "\n")
    with open(args.table, "w") as out:
        out.write("# Generated by flow/lib/eco2_plan.py from release 2.0's final netlist; do not edit.\n")
        out.write(f"{'spare':<16} {'master':<22} {'x_um':>8} {'y_um':>8}  role\n")
        for name, master, role in plan.spares.used:
            x, y = netlist.place[name]
            out.write(f"{name:<16} {master:<22} {x:8.3f} {y:8.3f}  {role}\n")
        count = collections.Counter(master for _, master, _ in plan.spares.used)
        out.write("\n")
        for master, number in sorted(count.items()):
            out.write(f"{master:<22} {number:4d}\n")
        out.write(f"{'total':<22} {sum(count.values()):4d}\n")
    if args.nearest:
        with open(args.nearest, "w") as out:
            out.write("# Generated by flow/lib/eco2_plan.py from release 2.0's final netlist; do not edit.\n")
            out.write("# The three spare gates of a fitting kind nearest each select's load, before the edit (um).\n")
            for role, options in plan.nearest_rows:
                out.write(f"{role:<22} " + "  ".join(f"{name:<14} {gap:6.1f}" for gap, name in options) + "\n")
    print(f"eco2_plan: {len(spares.used)} spares, {len(edit.new_nets)} new nets, "
          f"{len(edit.touched)} nets touched")


# ------------------------------------------------------------------------------
# The change
# ------------------------------------------------------------------------------

ENTRY = "u_intake.entry_data[{}]$_DFF_P_"
STAGE = "u_xcache.instance_id[{}]$_DFF_P_"
RESPONSE = "u_xcache.response_id[{}]$_DFF_P_"

# The cell of each set bit whose output is the set, by source; found in
# release 2.0's netlist (runs/eco-2.rst, section 1).
STAGE_SETS = ["u_xcache._1377_", "u_xcache._1434_", "u_xcache._1437_", "u_xcache._1548_",
              "u_xcache._1549_", "u_xcache._1422_", "u_xcache._1425_", "u_xcache._1428_"]
ENTRY_SETS = ["u_xcache._1430_", "u_xcache._1433_", "u_xcache._1550_", "u_xcache._1439_",
              "u_xcache._1533_", "u_xcache._1420_", "u_xcache._1415_", "u_xcache._1427_"]
# Cost of a select gate's place, in rough ps per um of wire: the source's
# added wire, and the gate's own wire with x1 (AO22, NOR2, NAND2) or x2 drive
# (AND2, OR2). Entry selects weigh more, having less slack.
SOURCE_PS_PER_UM = float(os.environ.get("ECO2_SOURCE", "1.0"))
WEAK_PS_PER_UM   = float(os.environ.get("ECO2_WEAK", "0.0"))
STRONG_PS_PER_UM = float(os.environ.get("ECO2_STRONG", "0.0"))
ENTRY_WEIGHT     = float(os.environ.get("ECO2_ENTRY_WEIGHT", "1.0"))

ADDRESS_MUXES = ["u_xcache._2223_", "u_xcache._2224_", "u_xcache._2225_", "u_xcache._2226_",
                 "u_xcache._2227_", "u_xcache._2229_", "u_xcache._2230_", "u_xcache._2231_"]
RESPONSE_SETS = ["u_xcache._1545_", "u_xcache._1435_", "u_xcache._1546_", "u_xcache._1544_",
                 "u_xcache._1378_", "u_xcache._1423_", "u_xcache._1426_", "u_xcache._1535_"]


class Plan:
    def __init__(self, netlist, spares, edit, placement=None):
        self.placement = placement
        self.netlist = netlist
        self.spares = spares
        self.edit = edit
        self.copies = {}

    # Register outputs and their polarity against the stored bit
    def register_net(self, register):
        return self.netlist.net(register, "QN")

    def polarity(self, net):
        """(register, inverted) of a net behind inverters and buffers."""
        inverted = 0
        while net in self.netlist.driver:
            cell, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[cell]
            if master.startswith("INV"):
                inverted ^= 1
                net = pins["A"]
            elif master.startswith(("BUF", "HB")):
                net = pins["A"]
            elif master.startswith("SDF"):
                return cell, inverted ^ (pin == "QN")
            else:
                return None, None
        return None, None

    # Local copy of the mode beside a cluster: d from the copy's QN, h (hash)
    # from the cluster's inverter.
    def mode(self, cluster, polarity):
        if cluster not in self.copies:
            members = self.spares.clusters[cluster]
            flop = next(members[k] for k in ("flop0", "flop1") if members[k] in self.spares.free)
            self.spares.take(flop, "set_hash copy")
            self.edit.connect(flop, "D", self.seen_n)
            direct = self.netlist.net(flop, "QN")
            inverter = next(members[k] for k in ("inv0", "inv1") if members[k] in self.spares.free)
            self.spares.take(inverter, "set_hash copy, true output")
            hashed = self.edit.gate(inverter, f"set_hash_{cluster}", {"A": direct})
            self.copies[cluster] = {"direct": direct, "hash": hashed, "flop": flop}
        return self.copies[cluster][polarity]

    # Gates of the set selects are asked for first and placed together, so
    # that the spares nearest the set logic go where they cost least wire.
    # Kinds by the value they give in direct mode: 0 (AND2 or AO22 with h,
    # NOR2 of the complement with d) or 1 (OR2 with d, NAND2 of the
    # complement with h).
    KINDS = {0: ("and", "mux", "nor"), 1: ("or", "nand")}
    WEAK = ("mux", "nor", "nand")

    def gating(self, role, pin_net, point, constant, other_net=None, apply=None, pair=None):
        """Asks for a spare gate that passes pin_net in hash mode and gives a
        constant in direct mode: the given one, or for a pair (an adder's two
        upper inputs) one of either value shared by both."""
        self.needs.append(dict(role=role, net=pin_net, other=other_net, sink=point, constant=constant,
                               pair=pair, apply=apply))

    def need_cost(self, need, name, kind):
        """Rough delay in ps that the gate adds: the detour of the source's
        wire, which weak drivers carry, and the gate driving its own wire to
        the pin, twice as slow for an x1 gate. Entry selects have less slack
        than the hit stage's (runs/eco-2.rst, section 1) and weigh more."""
        n = self.netlist
        net = need["other"] if kind in ("nor", "nand") else need["net"]
        driver = n.driver.get(net)
        source = n.place[driver[0]] if driver else need["sink"]
        place = n.place[name]
        reach = distance(place, need["sink"])
        detour = distance(source, place) + reach - distance(source, need["sink"])
        drive = WEAK_PS_PER_UM if kind in self.WEAK else STRONG_PS_PER_UM
        weight = ENTRY_WEIGHT if need["role"].startswith("entry") else 1.0
        return weight * (SOURCE_PS_PER_UM * detour + drive * reach)

    def solve_needs(self):
        slots = [(name, kind) for number, members in sorted(self.spares.clusters.items())
                 for kind, name in sorted(members.items())
                 if kind in ("and", "mux", "nor", "or", "nand") and name in self.spares.free]
        pairs = sorted({need["pair"] for need in self.needs if need["pair"] is not None})
        choice = {pair: 0 for pair in pairs}

        def solve():
            cost = []
            for need in self.needs:
                constant = choice[need["pair"]] if need["pair"] is not None else need["constant"]
                fixed = self.placed.get(need["role"])
                row = []
                for name, kind in slots:
                    feasible = kind in self.KINDS[constant] and (kind not in ("nor", "nand") or need["other"]) \
                        and fixed in (None, name)
                    row.append(self.need_cost(need, name, kind) if feasible else 1e6)
                cost.append(row)
            columns = assignment(cost)
            return sum(cost[i][c] for i, c in enumerate(columns)), columns

        self.nearest_rows = []
        for need in self.needs:
            kinds = self.KINDS[0] + self.KINDS[1] if need["pair"] is not None else self.KINDS[need["constant"]]
            options = sorted((distance(self.netlist.place[name], need["sink"]), name)
                             for name, kind in slots if kind in kinds)[:3]
            self.nearest_rows.append((need["role"], options))
        total, columns = solve()
        if total >= 1e6:
            for pair in pairs:
                choice[pair] ^= 1
                trial, trial_columns = solve()
                if trial < total:
                    total, columns = trial, trial_columns
                else:
                    choice[pair] ^= 1
        improved = True
        while improved:
            improved = False
            for pair in pairs:
                choice[pair] ^= 1
                trial, trial_columns = solve()
                if trial < total - 1e-9:
                    total, columns = trial, trial_columns
                    improved = True
                else:
                    choice[pair] ^= 1
        if total >= 1e6:
            sys.exit("eco2_plan: a select gate has no spare of its kind")
        print(f"eco2_plan: {len(self.needs)} select gates placed, cost {total:.0f}")
        for need, column in zip(self.needs, columns):
            name, kind = slots[column]
            cluster = self.spares.cluster_of(name)
            self.spares.take(name, need["role"])
            if kind == "and":
                inputs = {"A": need["net"], "B": self.mode(cluster, "hash")}
            elif kind == "mux":
                inputs = {"A1": need["net"], "A2": self.mode(cluster, "hash")}
            elif kind == "nor":
                inputs = {"A": need["other"], "B": self.mode(cluster, "direct")}
            elif kind == "or":
                inputs = {"A": need["net"], "B": self.mode(cluster, "direct")}
            else:
                inputs = {"A": need["other"], "B": self.mode(cluster, "hash")}
            need["apply"](self.edit.gate(name, need["role"], inputs), cluster)

    def complement(self, net):
        """The other polarity of a register bit's net, if the netlist has one."""
        register, inverted = self.polarity(net)
        if register is None:
            return None
        for candidate in [self.register_net(register)] + [
                self.netlist.cells[cell][1]["Y"] for cell, pin in self.netlist.loads[self.register_net(register)]
                if self.netlist.cells[cell][0].startswith("INV")]:
            if self.polarity(candidate) == (register, 1 - inverted):
                return candidate
        return None

    def set_polarity(self, cell, register, offset, bit):
        """Polarity of a set net against ID[7:0] ^ (hash & (ID[15:8] ^ ID[23:16]))."""
        n = self.netlist
        out = n.cells[cell][1]["SN" if "SN" in n.cells[cell][1] else "Y"]
        registers = [register.format(offset + bit + 8 * byte) for byte in range(3)]
        polarity = None
        for a, b, c, hashed in itertools.product((0, 1), repeat=4):
            if not self.copies and not hashed:
                continue
            sources = {n.net(reg, "QN"): 1 - v for reg, v in zip(registers, (a, b, c))}
            for nets in self.copies.values():
                sources[nets["direct"]] = 1 - hashed
            got = value(n, out, sources) ^ a ^ (hashed & (b ^ c))
            if polarity is None:
                polarity = got
            elif got != polarity:
                return None
        return polarity

    def build(self):
        n = self.netlist
        self.reference = {}
        for kind, cells, register, offset in (("stage", STAGE_SETS, STAGE, 0), ("entry", ENTRY_SETS, ENTRY, 320),
                                              ("response", RESPONSE_SETS, RESPONSE, 0)):
            for bit, cell in enumerate(cells):
                polarity = self.set_polarity(cell, register, offset, bit)
                if polarity is None:
                    sys.exit(f"eco2_plan: {cell} is not {kind} set bit {bit} of release 2.0")
                self.reference[(kind, bit)] = polarity
        self.fill_sinks()
        self.build_register()
        self.build_sets()
        self.build_mode_tree()
        self.build_fill()

    # --------------------------------------------------------------------------
    # Register unit
    # --------------------------------------------------------------------------

    def build_register(self):
        n = self.netlist
        take = self.spares.take
        near_write = n.place["u_regs._1887_"]
        near_read = n.place["u_regs.axi_rdata[0]$_DFF_P_"]
        near_invalidate = n.place["u_regs.invalidate$_SDFF_PP0_"]

        # CACHE bit 0 on cfg_clk, and the core's copy
        _, self.direct_flop, _ = self.spares.nearest(["flop0", "flop1"], near_write)
        take(self.direct_flop, "cache_direct (cfg_clk)")
        self.edit.commands.append(f"set eco_cfg_flop {{{self.direct_flop}}}")
        self.direct_n = n.net(self.direct_flop, "QN")
        _, seen, _ = self.spares.nearest(["flop0", "flop1"], near_invalidate)
        take(seen, "direct_mode")
        self.seen_flop = seen
        self.seen_n = n.net(seen, "QN")

        def gate(kinds, role, inputs, point, output=None):
            _, name, kind = self.spares.nearest(kinds, point)
            take(name, role)
            return self.edit.gate(name, role, inputs(kind), output)

        _, inverter, _ = self.spares.nearest(["inv0", "inv1"], near_write)
        take(inverter, "cache_direct, true output")
        direct = self.edit.gate(inverter, "cache_direct", {"A": self.direct_n})
        self.edit.connect(seen, "D", direct)

        # Write select for offset 0x08 with the cfg reset: write accepted,
        # awaddr[1:0] = 0 (u_regs._1886_), awaddr[2] = 0, awaddr[3] = 1,
        # awaddr[4] = 0 with the reset (u_regs._2250_), awaddr[7:5] = 0.
        accept = n.net("u_regs._1887_", "Y")
        low = n.net("u_regs._1886_", "Y")
        reset_a4 = n.net("u_regs._2250_", "Y")
        upper = n.net("u_regs._1884_", "Y")
        aw2 = n.net("u_regs._1889_", "B")
        aw3 = n.net("u_regs._1889_", "C")
        assert all(n.cells[n.driver[net][0]][0].startswith("INV") for net in (aw2, aw3))
        aw2_true = n.cells[n.driver[aw2][0]][1]["A"]
        aw3_true = n.cells[n.driver[aw3][0]][1]["A"]
        g1 = gate(["nor"], "write_select_upper", lambda k: {"A": aw2_true, "B": upper}, near_write)
        g2 = gate(["and", "mux"], "write_select_low",
                  lambda k: {"A": low, "B": aw3_true} if k == "and" else {"A1": low, "A2": aw3_true}, near_write)
        g4 = gate(["nand"], "write_select_address_n", lambda k: {"A": g1, "B": g2}, near_write)
        g3 = gate(["nand"], "write_select_accept_n", lambda k: {"A": accept, "B": reset_a4}, near_write)
        select = gate(["nor"], "write_select", lambda k: {"A": g3, "B": g4}, near_write)
        reset_n = n.net("u_cfg_reset.reset_n$_DFF_P_", "QN")
        keep = gate(["nor"], "write_keep", lambda k: {"A": reset_n, "B": select}, near_write)
        wdata = n.net("input7389", "Y")
        gate(["mux"], "cache_direct_next",
             lambda k: {"A1": select, "A2": wdata, "B1": keep, "B2": direct}, near_write,
             output=None)
        next_net = self.edit.new_nets[-1]
        self.edit.connect(self.direct_flop, "D", next_net)

        # Read-back of bit 0 at offset 0x08 into axi_rdata[0]
        ra = {i: n.net(f"input{7369 + i}", "Y") for i in range(8)}
        ra2_n = n.net("u_regs._1342_", "Y")
        ra4_n = n.net("u_regs._1344_", "Y")
        ra5_n = n.net("u_regs._1345_", "Y")
        assert n.net("u_regs._1342_", "A") == ra[2]
        r1 = gate(["nor"], "read_select_upper", lambda k: {"A": ra[6], "B": ra[7]}, near_read)
        r2 = gate(["and", "mux"], "read_select_middle",
                  lambda k: {"A": ra4_n, "B": ra5_n} if k == "and" else {"A1": ra4_n, "A2": ra5_n}, near_read)
        r3 = gate(["nor"], "read_select_low", lambda k: {"A": ra[0], "B": ra[1]}, near_read)
        r4 = gate(["and", "mux"], "read_select_nibble",
                  lambda k: {"A": ra[3], "B": ra2_n} if k == "and" else {"A1": ra[3], "A2": ra2_n}, near_read)
        r5 = gate(["nand"], "read_select_high_n", lambda k: {"A": r1, "B": r2}, near_read)
        r6 = gate(["nand"], "read_select_low_n", lambda k: {"A": r3, "B": r4}, near_read)
        r7 = gate(["or"], "read_select_n", lambda k: {"A": r5, "B": r6}, near_read)
        value_bit = gate(["nor"], "read_cache", lambda k: {"A": r7, "B": self.direct_n}, near_read)
        old = n.net("u_regs.axi_rdata[0]$_DFF_P_", "D")
        _, name, _ = self.spares.nearest(["or"], near_read)
        take(name, "read_value_0")
        self.edit.gate(name, "read_value_0", {"A": old, "B": value_bit})
        self.edit.connect("u_regs.axi_rdata[0]$_DFF_P_", "D", self.edit.new_nets[-1])

        # Invalidate on a change of the bit, low in core reset
        old = n.net("u_regs.invalidate$_SDFF_PP0_", "D")
        change = gate(["xor"], "mode_change", lambda k: {"A": self.direct_n, "B": self.seen_n}, near_invalidate)
        core_reset = n.net("u_core_reset.reset_n$_DFF_P_", "QN")
        core_reset_true = next(n.cells[c][1]["Y"] for c, p in n.loads[core_reset]
                               if n.cells[c][0].startswith("INV"))
        change_in_run = gate(["and", "mux"], "mode_change_run",
                             lambda k: {"A": change, "B": core_reset_true} if k == "and"
                             else {"A1": change, "A2": core_reset_true}, near_invalidate)
        _, name, _ = self.spares.nearest(["or"], near_invalidate)
        take(name, "invalidate_next")
        self.edit.gate(name, "invalidate_next", {"A": old, "B": change_in_run})
        self.edit.connect("u_regs.invalidate$_SDFF_PP0_", "D", self.edit.new_nets[-1])
        self.register_nets = dict(direct_n=self.direct_n, seen_n=self.seen_n, core_reset_true=core_reset_true)

    # --------------------------------------------------------------------------
    # Set selects
    # --------------------------------------------------------------------------

    def build_sets(self):
        n = self.netlist
        self.needs = []
        self.placed = {}
        if self.placement:
            for line in open(self.placement):
                words = line.split()
                if words and not line.startswith("#"):
                    self.placed[words[0]] = words[1]
        for bit, cell in enumerate(ENTRY_SETS):
            if n.cells[cell][0].startswith("FA"):
                self.gate_adder(cell, f"entry_set_{bit}")
            else:
                self.gate_entry(cell, bit)
        for bit, cell in enumerate(STAGE_SETS):
            self.gate_adder(cell, f"stage_set_{bit}")
        self.solve_needs()

    def gate_adder(self, cell, role):
        """An adder cell that sums the three bytes: its two upper-byte inputs
        are gated to the same constant in direct mode."""
        n = self.netlist
        for pin in ("B", "CI"):
            net = n.net(cell, pin)
            register, inverted = self.polarity(net)
            assert register is not None, (cell, pin)

            def apply(output, cluster, cell=cell, pin=pin):
                self.edit.connect(cell, pin, output)

            self.gating(f"{role}_{pin.lower()}", net, n.place[cell], None, self.complement(net), apply, pair=cell)

    def gate_entry(self, cell, bit):
        """XOR of the low-and-middle mix (AO32) with the upper byte, or of
        the middle-and-upper mix with the low byte."""
        n = self.netlist
        pins = n.cells[cell][1]
        mix_pin = next(p for p in ("A", "B") if n.cells[n.driver[pins[p]][0]][0].startswith("AO32"))
        byte_pin = "B" if mix_pin == "A" else "A"
        mix_cell = n.driver[pins[mix_pin]][0]
        mix = n.cells[mix_cell][1]
        point = n.place[cell]
        sources = {p: self.polarity(mix[p]) for p in ("A1", "A2", "A3", "B1", "B2")}
        bytes_of = {p: (int(re.search(r"\[(\d+)\]", r).group(1)) - 320) // 8 for p, (r, _) in sources.items()}
        byte_register, byte_inverted = self.polarity(pins[byte_pin])
        byte = (int(re.search(r"\[(\d+)\]", byte_register).group(1)) - 320) // 8
        if byte == 0:
            # The mix is middle ^ upper, (~upper & middle) | (upper & ~middle):
            # rewired to (~middle & upper & h) | (middle & g), g = ~upper & h,
            # so that no gate lies on the middle byte's inputs, which are the
            # later ones.
            nets = {(bytes_of[p], sources[p][1]): mix[p] for p in sources}
            middle, middle_n = nets[(1, 0)], nets[(1, 1)]
            upper, upper_n = nets[(2, 0)], nets[(2, 1)]
            inverted_mix = evaluate(n.cells[mix_cell][0], {p: {middle: 0, middle_n: 1, upper: 0, upper_n: 1}[mix[p]]
                                                            for p in mix if p != "Y"})
            if inverted_mix:
                def apply(output, cluster):
                    self.edit.connect(cell, mix_pin, output)

                self.gating(f"entry_set_{bit}_mix", pins[mix_pin], point, 0, None, apply)
                return

            def rewire(g, cluster):
                wiring = {"A1": middle_n, "A2": upper, "A3": self.mode(cluster, "hash"), "B1": middle, "B2": g}
                for pin, net in wiring.items():
                    self.edit.connect(mix_cell, pin, net)

            self.gating(f"entry_set_{bit}_upper", upper_n, n.place[mix_cell], 0, upper, rewire)
            return
        # The mix is low ^ middle: (A1 & A2 & A3) | (B1 & B2) with one pin of
        # each polarity of the two bytes. Rewired to (~low & middle & h) |
        # (low & g), g = ~(middle & h), or the same with both low nets
        # swapped for an inverted mix.
        nets = {(bytes_of[p], sources[p][1]): mix[p] for p in sources}
        low, low_n = nets[(0, 0)], nets[(0, 1)]
        middle, middle_n = nets[(1, 0)], nets[(1, 1)]
        reference = {}
        for a, b in itertools.product((0, 1), repeat=2):
            sources_now = {low: a, low_n: 1 - a, middle: b, middle_n: 1 - b}
            reference[(a, b)] = evaluate(n.cells[mix_cell][0], {p: sources_now[mix[p]] for p in mix if p != "Y"})
        inverted_mix = reference[(0, 0)]
        def rewire(g, cluster):
            h = self.mode(cluster, "hash")
            if inverted_mix:
                wiring = {"A1": low, "A2": middle, "A3": h, "B1": low_n, "B2": g}
            else:
                wiring = {"A1": low_n, "A2": middle, "A3": h, "B1": low, "B2": g}
            for pin, net in wiring.items():
                self.edit.connect(mix_cell, pin, net)

        def apply(output, cluster):
            self.edit.connect(cell, byte_pin, output)

        self.gating(f"entry_set_{bit}_middle", middle_n, n.place[mix_cell], 1, middle, rewire)
        self.gating(f"entry_set_{bit}_upper", pins[byte_pin], point, byte_inverted,
                    self.complement(pins[byte_pin]), apply)

    # --------------------------------------------------------------------------
    # Mode copies
    # --------------------------------------------------------------------------

    def build_mode_tree(self):
        """The core's copy of the mode reaches the copies beside the selects
        through the spare buffers of their clusters, as a tree of fanout two
        or less from the nearest placed node, since one x1 output across the
        south-west corner had 0.6 ns of slew at SS."""
        n = self.netlist
        root = n.place[self.seen_flop]
        placed = [(root, self.seen_n, [])]
        for cluster in sorted(self.copies, key=lambda k: distance(n.place[self.copies[k]["flop"]], root)):
            flop = self.copies[cluster]["flop"]
            buffer = self.spares.clusters[cluster]["buf"]
            self.spares.take(buffer, "set_hash copy, feed")
            parent = min((node for node in placed if len(node[2]) < 2),
                         key=lambda node: distance(node[0], n.place[buffer]))
            feed = self.edit.gate(buffer, f"set_hash_feed_{cluster}", {"A": parent[1]})
            self.edit.connect(flop, "D", feed)
            parent[2].append(cluster)
            placed.append((n.place[buffer], feed, []))
        self.mode_tree = [(node[1], node[2]) for node in placed]

    # --------------------------------------------------------------------------
    # Fill write at the hit stage's set
    # --------------------------------------------------------------------------

    def pin_polarity(self, net, register, bit, hashed_only=True):
        """Polarity of a net against the set of one register's bit."""
        n = self.netlist
        registers = [register.format(bit + 8 * byte) for byte in range(3)]
        polarity = None
        for a, b, c, hashed in itertools.product((0, 1), repeat=4):
            if hashed_only and not hashed:
                continue
            sources = {n.net(reg, "QN"): 1 - v for reg, v in zip(registers, (a, b, c))}
            for nets in self.copies.values():
                sources[nets["direct"]] = 1 - hashed
            got = value(n, net, sources) ^ a ^ (hashed & (b ^ c))
            if polarity is None:
                polarity = got
            elif got != polarity:
                return None
        return polarity

    def fill_sinks(self):
        """The pins that take the fill's set, with their polarity: the
        address multiplexers' fill inputs and the valid bits' decoder."""
        n = self.netlist
        self.sinks = {}
        self.mux_moves = []
        for bit, (response, mux) in enumerate(zip(RESPONSE_SETS, ADDRESS_MUXES)):
            sinks = list(n.loads[n.net(response, "SN")])
            self.sinks[bit] = [(cell, pin, self.pin_polarity(n.net(cell, pin), RESPONSE, bit))
                               for cell, pin in sorted(set(sinks))]
            # The address multiplexer's fill input takes its stage input's
            # net, which lies beside it, where the polarities agree.
            fill = self.pin_polarity(n.net(mux, "C1"), RESPONSE, bit)
            stage = self.pin_polarity(n.net(mux, "A2"), STAGE, bit)
            assert fill is not None and stage is not None, mux
            if fill == stage:
                self.mux_moves.append((bit, mux, fill))

    def build_fill(self):
        """The fill address takes the hit stage's buffered set beside each
        address multiplexer. The valid bits' decoder takes a spare flop's
        copy of the hit stage's set (fill_set), one cycle old, from the
        buffered set net of the polarity that its root needs."""
        n = self.netlist
        n.index()
        self.fill_flops = {}
        for bit, mux, polarity in self.mux_moves:
            self.edit.connect(mux, "C1", n.net(mux, "A2"))
        for bit, (stage, mux) in enumerate(zip(STAGE_SETS, ADDRESS_MUXES)):
            roots = self.sinks[bit]
            wanted = {polarity for _, _, polarity in roots}
            assert len(wanted) == 1, f"fill set bit {bit} roots differ in polarity"
            wanted = wanted.pop()
            # Nets of the hit stage's set from the adder to the multiplexer
            chain = []
            net = n.net(mux, "A2")
            while True:
                chain.append(net)
                cell, pin = n.driver[net]
                if n.cells[cell][0].startswith(("INV", "BUF")):
                    net = n.cells[cell][1]["A"]
                else:
                    break
            # The copy holds the set itself, as the RTL's register does. The
            # adder's own output is too weak for another wire: a buffered net
            # of the chain, or the cluster's inverter on the last one. Roots
            # of the set's own polarity take the copy through the cluster's
            # other inverter.
            source = next((net for net in chain[:-1]
                           if self.pin_polarity(net, STAGE, bit, hashed_only=False) == 0), None)
            _, flop, _ = self.spares.nearest(["flop0", "flop1"], n.place[mux])
            self.spares.take(flop, f"fill_set[{bit}]")
            members = self.spares.clusters[self.spares.cluster_of(flop)]
            if source is None:
                inverter = next(members[k] for k in ("inv0", "inv1") if members[k] in self.spares.free)
                self.spares.take(inverter, f"fill_set[{bit}], input")
                source = self.edit.gate(inverter, f"fill_set_{bit}_input", {"A": chain[0]})
            self.edit.connect(flop, "D", source)
            output = n.net(flop, "QN")
            if wanted == 0:
                inverter = next(members[k] for k in ("inv0", "inv1", "buf") if members[k] in self.spares.free)
                assert not inverter.endswith("buf"), f"no inverter beside {flop}"
                self.spares.take(inverter, f"fill_set[{bit}], output")
                output = self.edit.gate(inverter, f"fill_set_{bit}", {"A": output})
            for cell, pin, _ in roots:
                self.edit.connect(cell, pin, output)
            self.fill_flops[bit] = flop

    # --------------------------------------------------------------------------
    # Check of the set logic
    # --------------------------------------------------------------------------

    def check(self):
        """Every set bit against ID[7:0] ^ (hash & (ID[15:8] ^ ID[23:16]))
        for all values of its three bits and the mode, with the polarity of
        release 2.0's set net."""
        n = self.netlist
        n.index()
        for kind, cells, register, offset in (("stage", STAGE_SETS, STAGE, 0), ("entry", ENTRY_SETS, ENTRY, 320)):
            for bit, cell in enumerate(cells):
                if self.set_polarity(cell, register, offset, bit) != self.reference[(kind, bit)]:
                    sys.exit(f"eco2_plan: the edited {kind} set bit {bit} is wrong")
        checked = 0
        for bit, sinks in self.sinks.items():
            flop = self.fill_flops[bit]
            if self.pin_polarity(n.net(flop, "D"), STAGE, bit, hashed_only=False) != 0:
                sys.exit(f"eco2_plan: the copy of fill set bit {bit} does not hold the set")
            for cell, pin, polarity in sinks:
                net = n.net(cell, pin)
                if net == n.net(flop, "QN"):
                    got = 1
                else:
                    driver = n.driver.get(net)
                    if driver is None or not n.cells[driver[0]][0].startswith("INV") \
                            or n.net(driver[0], "A") != n.net(flop, "QN"):
                        sys.exit(f"eco2_plan: fill set bit {bit} at {cell}/{pin} is not the copy's")
                    got = 0
                if got != polarity:
                    sys.exit(f"eco2_plan: fill set bit {bit} at {cell}/{pin} is wrong")
                checked += 1
        for bit, mux, polarity in self.mux_moves:
            if self.pin_polarity(n.net(mux, "C1"), STAGE, bit, hashed_only=False) != polarity:
                sys.exit(f"eco2_plan: fill address bit {bit} at {mux}/C1 is wrong")
            checked += 1
        print(f"eco2_plan: 16 set bits and {checked} fill set pins checked in both modes")


if __name__ == "__main__":
    main()
