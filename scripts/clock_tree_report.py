#!/usr/bin/env python3
# ==============================================================================
# clock_tree_report.py
# Clock tree of a layout by gate, branch and depth
# ==============================================================================

import argparse
import collections
import gzip
import os
import re
import statistics
import sys

PLATFORM = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7')
CELL_LEFS = ['asap7sc7p5t_28_R_1x_220121a.lef', 'asap7sc7p5t_28_L_1x_220121a.lef',
             'asap7sc7p5t_28_SL_1x_220121a.lef']
MACRO_LEFS = ['fakeram_256x64.lef', 'fakeram7_256x32.lef']
LIBERTY = ['asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz', 'asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz',
           'asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz', 'asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib',
           'asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib', 'asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib']
CLOCKS = ['core_clk', 'cfg_clk']

# Sink kinds, in the order of the tables
KINDS = ['gated flop', 'ungated flop', 'spare flop', 'sram', 'clock gate', 'spare gate']
BRANCH_CLASSES = ['spare flops only', 'clock gates only', 'spare gates only', 'srams only',
                  'ungated flops only', 'mixed']


class TraceError(Exception):
    pass


# ------------------------------------------------------------------------------
# Cell library
# ------------------------------------------------------------------------------

def read_lef(path, cells):
    macro = None
    pin = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = {'size': None, 'pins': {}}
                cells[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == 'SIZE':
                if len(words) < 4 or words[2] != 'BY':
                    raise TraceError(f'{path}:{number}: unreadable SIZE')
                macro['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
                macro['pins'][pin] = None
            elif words[0] == 'DIRECTION' and pin is not None:
                macro['pins'][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None


def read_capacitance(paths):
    capacitance = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*capacitance\s*:\s*([0-9.eE+-]+)', line)
                if match and cell and pin:
                    capacitance[(cell, pin)] = float(match.group(1))
    return capacitance


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def statements(lines, path):
    text = []
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith('END '):
            if text:
                raise TraceError(f'{path}:{number}: statement cut off by {stripped}')
            return
        text.append(stripped)
        if stripped.endswith(';'):
            yield number, ' '.join(text)
            text = []
    raise TraceError(f'{path}: end of file inside a section')


def read_def(path, cells):
    design = {'units': None, 'components': {}, 'pins': {}, 'nets': {}}
    connection = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
    with open(path) as source:
        lines = enumerate(source, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                design['units'] = float(words[3])
            elif words[0] == 'COMPONENTS':
                for where, statement in statements(lines, path):
                    words = statement.split()
                    if words[0] != '-' or len(words) < 3:
                        raise TraceError(f'{path}:{where}: unreadable component')
                    name, master = words[1], words[2]
                    if master not in cells:
                        raise TraceError(f'{path}:{where}: {name} is a {master}, which no LEF holds')
                    match = re.search(r'\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)', statement)
                    if not match:
                        raise TraceError(f'{path}:{where}: {name} is not placed')
                    design['components'][name] = (master, int(match.group(2)), int(match.group(3)), match.group(4))
            elif words[0] == 'PINS':
                for where, statement in statements(lines, path):
                    words = statement.split()
                    if words[0] != '-':
                        raise TraceError(f'{path}:{where}: unreadable pin')
                    direction = re.search(r'\+\s*DIRECTION\s+(\w+)', statement)
                    place = re.search(r'\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', statement)
                    design['pins'][words[1]] = (direction.group(1) if direction else None,
                                                (int(place.group(1)), int(place.group(2))) if place else None)
            elif words[0] == 'NETS':
                for where, statement in statements(lines, path):
                    words = statement.split(None, 2)
                    if words[0] != '-' or len(words) < 2:
                        raise TraceError(f'{path}:{where}: unreadable net')
                    head = statement.split('+', 1)[0]
                    design['nets'][words[1]] = connection.findall(head)
    if design['units'] is None or not design['components'] or not design['nets']:
        raise TraceError(f'{path}: no UNITS, COMPONENTS or NETS section')
    return design


# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

def cell_kind(name, master, pin):
    if master.startswith(('BUF', 'INV')) and pin == 'A':
        return 'buffer'
    if master.startswith('ICG') and pin == 'CLK':
        return 'spare gate' if name.startswith('spare_gate') else 'clock gate'
    if master.startswith(('DFF', 'SDF', 'DHL', 'DLL', 'ASYNC')) and pin == 'CLK':
        return 'spare flop' if name.startswith('spare') else 'flop'
    if master.startswith('fakeram') and pin == 'clk':
        return 'sram'
    return None


class Tree:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.scale = design['units']
        self.driver = {}
        self.output = {}
        for net, pins in design['nets'].items():
            drivers = []
            for instance, pin in pins:
                if instance == 'PIN':
                    if design['pins'].get(pin, (None,))[0] == 'INPUT':
                        drivers.append((instance, pin))
                    continue
                if instance not in design['components']:
                    raise TraceError(f'net {net}: instance {instance} is not among the components')
                master = design['components'][instance][0]
                direction = cells[master]['pins'].get(pin, 'missing')
                if direction == 'missing':
                    raise TraceError(f'net {net}: {master} has no pin {pin}')
                if direction == 'OUTPUT':
                    drivers.append((instance, pin))
                    self.output.setdefault(instance, []).append(net)
            if len(drivers) > 1:
                raise TraceError(f'net {net} has {len(drivers)} drivers')
            if not drivers and pins:
                raise TraceError(f'net {net} has no driver')
            self.driver[net] = drivers[0] if drivers else None

    def centre(self, instance):
        master, x, y, orient = self.design['components'][instance]
        width, height = self.cells[master]['size']
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return x / self.scale + width / 2, y / self.scale + height / 2

    def out_net(self, instance):
        nets = self.output.get(instance, [])
        if len(nets) != 1:
            raise TraceError(f'{instance} drives {len(nets)} nets')
        return nets[0]

    # Walks one clock from its port. Every cell on a clock net is a buffer, a
    # clock gate (walked on through GCLK) or a sink, else the walk stops.
    def trace(self, clock):
        if clock not in self.design['pins']:
            raise TraceError(f'no port {clock}')
        nets = [net for net, pins in self.design['nets'].items() if ('PIN', clock) in pins]
        if len(nets) != 1:
            raise TraceError(f'port {clock} is on {len(nets)} nets')
        if self.driver[nets[0]] != ('PIN', clock):
            raise TraceError(f'net {nets[0]} of port {clock} has another driver')
        nodes = {}
        stack = [(nets[0], None, None, 0, 0)]
        seen = set()
        while stack:
            net, parent, gate, depth, level = stack.pop()
            if net in seen:
                raise TraceError(f'clock net {net} is reached twice')
            seen.add(net)
            if self.driver.get(net) is None:
                raise TraceError(f'clock net {net} has no driver')
            for instance, pin in self.design['nets'][net]:
                if (instance, pin) == self.driver[net] or instance == 'PIN':
                    if instance == 'PIN' and (instance, pin) != self.driver[net]:
                        raise TraceError(f'clock net {net} leaves the block at port {pin}')
                    continue
                master = self.design['components'][instance][0]
                kind = cell_kind(instance, master, pin)
                if kind is None:
                    raise TraceError(f'clock net {net} reaches {instance} ({master}) at pin {pin}')
                if kind == 'flop' and gate is not None:
                    kind = 'gated flop'
                elif kind == 'flop':
                    kind = 'ungated flop'
                node = {'name': instance, 'master': master, 'kind': kind, 'parent': parent, 'gate': gate,
                        'depth': depth + 1, 'level': level + 1, 'net': net, 'children': []}
                nodes[instance] = node
                if parent is not None:
                    nodes[parent]['children'].append(instance)
                if kind == 'buffer':
                    stack.append((self.out_net(instance), instance, gate, depth + 1, level + 1))
                elif kind in ('clock gate', 'spare gate'):
                    gclk = [n for n in self.output.get(instance, []) if (instance, 'GCLK') in self.design['nets'][n]]
                    if len(gclk) != 1:
                        raise TraceError(f'clock gate {instance} drives no GCLK net')
                    stack.append((gclk[0], instance, instance, depth + 1, 0))
        return nodes


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

def below(nodes, name, stop_at_gates=True):
    found = []
    stack = list(nodes[name]['children'])
    while stack:
        child = nodes[stack.pop()]
        found.append(child)
        if child['kind'] == 'buffer' or (not stop_at_gates and child['kind'].endswith('gate')):
            stack.extend(child['children'])
    return found


def gate_figures(tree, nodes, gate):
    x, y = tree.centre(gate)
    cells = below(nodes, gate)
    sinks = [node for node in cells if node['kind'] != 'buffer']
    buffers = [node for node in cells if node['kind'] == 'buffer']
    leaves = [node for node in buffers if any(nodes[c]['kind'] != 'buffer' for c in node['children'])]
    if not sinks:
        return {'name': gate, 'x': x, 'y': y, 'sinks': 0, 'buffers': len(buffers)}
    points = [tree.centre(node['name']) for node in sinks]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    distances = [abs(px - x) + abs(py - y) for px, py in points]
    centre = (statistics.mean(xs), statistics.mean(ys))
    levels = [node['level'] - 1 for node in sinks]
    leaf_fanout = [sum(1 for c in node['children'] if nodes[c]['kind'] != 'buffer') for node in leaves]
    return {
        'name': gate, 'master': nodes[gate]['master'], 'x': x, 'y': y, 'sinks': len(sinks),
        'gates': sum(1 for node in sinks if node['kind'].endswith('gate')),
        'box': (min(xs), min(ys), max(xs), max(ys)), 'spread': max(xs) - min(xs) + max(ys) - min(ys),
        'mean': statistics.mean(distances), 'max': max(distances),
        'offset': abs(centre[0] - x) + abs(centre[1] - y),
        'buffers': len(buffers), 'leaves': len(leaves),
        'leaf_fanout': statistics.mean(leaf_fanout) if leaf_fanout else 0.0,
        'level_min': min(levels), 'level_max': max(levels), 'depth': nodes[gate]['depth'] - 1,
    }


def branch_class(nodes, buffer):
    kinds = set()
    for node in below(nodes, buffer):
        if node['kind'] == 'spare flop':
            kinds.add('spare flops only')
        elif node['kind'] == 'clock gate':
            kinds.add('clock gates only')
        elif node['kind'] == 'spare gate':
            kinds.add('spare gates only')
        elif node['kind'] == 'sram':
            kinds.add('srams only')
        elif node['kind'] == 'ungated flop':
            kinds.add('ungated flops only')
    if len(kinds) == 1:
        return kinds.pop()
    return 'mixed' if kinds else 'no sinks'


def histogram(values):
    counts = collections.Counter(values)
    return ', '.join(f'{key}:{counts[key]}' for key in sorted(counts))


def report(path, cells, capacitance, out):
    design = read_def(path, cells)
    tree = Tree(design, cells)
    print(f'layout {path}', file=out)
    for clock in CLOCKS:
        nodes = tree.trace(clock)
        kinds = collections.Counter(node['kind'] for node in nodes.values())
        gates = sorted(n for n, node in nodes.items() if node['kind'] == 'clock gate')
        spare_gates = sorted(n for n, node in nodes.items() if node['kind'] == 'spare gate')
        buffers = [node for node in nodes.values() if node['kind'] == 'buffer']
        gated = [node for node in buffers if node['gate'] is not None]
        ungated = [node for node in buffers if node['gate'] is None]
        gated_functional = [node for node in gated if not node['gate'].startswith('spare_gate')]

        print(f'\n{"=" * 78}\n{clock}\n{"=" * 78}', file=out)
        print(f'cells: {len(buffers)} buffers, {len(gates)} clock gates, {len(spare_gates)} spare gates, '
              f'{kinds["gated flop"]} gated flops, {kinds["ungated flop"]} ungated flops, '
              f'{kinds["spare flop"]} spare flops, {kinds["sram"]} srams', file=out)

        # clock gates
        for title, names in (('clock gates', gates), ('spare clock gates', spare_gates)):
            if not names:
                continue
            print(f'\n{title}', file=out)
            print(f'{"gate":58} {"x":>6} {"y":>6} {"sinks":>5} {"box x0":>6} {"y0":>6} {"x1":>6} {"y1":>6} '
                  f'{"spread":>6} {"mean":>6} {"max":>6} {"offset":>6} {"bufs":>4} {"leaves":>6} {"fan":>5} '
                  f'{"lvl":>5} {"depth":>5}', file=out)
            for name in names:
                g = gate_figures(tree, nodes, name)
                if not g['sinks']:
                    print(f'{name:58} {g["x"]:6.1f} {g["y"]:6.1f} {0:5d}  no sinks', file=out)
                    continue
                print(f'{name:58} {g["x"]:6.1f} {g["y"]:6.1f} {g["sinks"]:5d} '
                      f'{g["box"][0]:6.1f} {g["box"][1]:6.1f} {g["box"][2]:6.1f} {g["box"][3]:6.1f} '
                      f'{g["spread"]:6.1f} {g["mean"]:6.1f} {g["max"]:6.1f} {g["offset"]:6.1f} {g["buffers"]:4d} '
                      f'{g["leaves"]:6d} {g["leaf_fanout"]:5.1f} {g["level_min"]:2d}-{g["level_max"]:<2d} '
                      f'{g["depth"]:5d}', file=out)

        # free-running tree
        print(f'\nungated tree: {len(ungated)} buffers', file=out)
        classes = collections.defaultdict(list)
        for node in ungated:
            classes[branch_class(nodes, node['name'])].append(node)
        print(f'{"class":20} {"buffers":>7} {"cap fF":>8}  masters', file=out)
        for name in BRANCH_CLASSES + ['no sinks']:
            members = classes.get(name, [])
            if not members and name == 'no sinks':
                continue
            cap = sum(capacitance.get((node['master'], 'A'), float('nan')) for node in members) if capacitance else None
            masters = histogram(node['master'].split('_')[0] for node in members)
            cap_text = f'{cap:8.1f}' if cap is not None else f'{"-":>8}'
            print(f'{name:20} {len(members):7d} {cap_text}  {masters}', file=out)

        # depth to each kind of sink
        print(f'\ndepth from the port (clock cells, gates included)', file=out)
        print(f'{"sink":14} {"count":>6} {"mean":>6} {"range":>8}', file=out)
        for kind in KINDS:
            depths = [node['depth'] - 1 for node in nodes.values() if node['kind'] == kind]
            if depths:
                print(f'{kind:14} {len(depths):6d} {statistics.mean(depths):6.2f} '
                      f'{min(depths):3d} to {max(depths):<3d}', file=out)

        # totals
        leaves = [node for node in buffers if any(nodes[c]['kind'] != 'buffer' and not nodes[c]['kind'].endswith('gate')
                                                  for c in node['children'])]
        fanout = [len(node['children']) for node in buffers]
        leaf_fanout = [sum(1 for c in node['children'] if nodes[c]['kind'] not in ('buffer', 'clock gate', 'spare gate'))
                       for node in leaves]
        print(f'\ntotals', file=out)
        print(f'  buffers            {len(buffers):6d}', file=out)
        print(f'  gated              {len(gated):6d} (behind functional gates {len(gated_functional)}, '
              f'behind spare gates {len(gated) - len(gated_functional)})', file=out)
        print(f'  ungated            {len(ungated):6d}', file=out)
        print(f'  leaf buffers       {len(leaves):6d} (gated {sum(1 for n in leaves if n["gate"])}, '
              f'ungated {sum(1 for n in leaves if not n["gate"])})', file=out)
        if leaf_fanout:
            print(f'  leaf fanout        mean {statistics.mean(leaf_fanout):.1f}, median '
                  f'{statistics.median(leaf_fanout):.0f}, max {max(leaf_fanout)}', file=out)
        if capacitance:
            missing = sorted({node['master'] for node in buffers if (node['master'], 'A') not in capacitance})
            if missing:
                raise TraceError(f'no input capacitance for {", ".join(missing)}')
            print(f'  buffer input cap   {sum(capacitance[(n["master"], "A")] for n in buffers):8.1f} fF '
                  f'(gated {sum(capacitance[(n["master"], "A")] for n in gated):.1f}, '
                  f'ungated {sum(capacitance[(n["master"], "A")] for n in ungated):.1f})', file=out)
        print(f'  buffer masters     {histogram(node["master"] for node in buffers)}', file=out)
        print(f'  fanout, buffers    {histogram(fanout)}', file=out)
        print(f'  fanout, leaves     {histogram(leaf_fanout)}', file=out)


def main():
    parser = argparse.ArgumentParser(description='Clock tree of a layout by gate, branch and depth')
    parser.add_argument('defs', nargs='+', help='layouts (DEF)')
    parser.add_argument('--lef', nargs='*', help='cell and macro LEFs (default: the kit\'s)')
    parser.add_argument('--liberty', nargs='*', help='Liberty for input capacitance (default: the kit\'s TT)')
    parser.add_argument('--no-liberty', action='store_true', help='leave capacitance out')
    args = parser.parse_args()

    cells = {}
    lefs = args.lef or [os.path.join(PLATFORM, 'lef', name) for name in CELL_LEFS + MACRO_LEFS]
    capacitance = {}
    try:
        for lef in lefs:
            read_lef(lef, cells)
        if not args.no_liberty:
            libs = args.liberty or [os.path.join(PLATFORM, 'lib', 'NLDM', name) for name in LIBERTY]
            capacitance = read_capacitance(libs)
            if not capacitance:
                raise TraceError('no capacitance in the Liberty files')
        for number, path in enumerate(args.defs):
            if number:
                print('\n')
            report(path, cells, capacitance, sys.stdout)
    except (TraceError, OSError, ValueError, KeyError) as error:
        print(f'clock_tree_report: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
