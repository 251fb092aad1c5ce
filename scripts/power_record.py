#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import statistics
import sys

FIGURES = ['power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'clock_power_mw',
           'sequential_power_mw', 'macro_power_mw', 'combinational_power_mw', 'workload_ns', 'workload_energy_nj']
POWER_HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r'^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);[ \t]*\n',
                      re.M | re.S)
PIN = re.compile(r'\.([A-Za-z_]\w*)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)')
INPUT_PORT = re.compile(r'^\s*input\s+(?:\[\d+:\d+\]\s*)?([^;]+);', re.M)
COPY = re.compile(r'_copy\d+$')
TAP = 'cts_tap'
TRUNK_ORDER = ['cts_root', 'cts_spine', 'cts_rib', 'cts_pad', 'cts_tap', 'cts_sram', 'cts_apb']
CLOCK_ONLY_RATE = 0.001     # Q transitions per cycle below which a flop counts as static
GATE_CANDIDATE_RATE = 0.05  # register enable below which gating is costed


class InputError(Exception):
    pass


# READERS

def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f'{path}: {error}')
    figures = report.get('figures')
    if not isinstance(figures, dict):
        raise InputError(f'{path}: no "figures" section')
    missing = [key for key in FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise InputError(f'{path}: figures missing: {", ".join(missing)}')
    return figures


def read_power(path):
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(str(error))
    with handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != POWER_HEADER:
            raise InputError(f'{path}:1: header is not {" ".join(POWER_HEADER)}')
        for number, line in enumerate(handle, 2):
            if not line.endswith('\n'):
                raise InputError(f'{path}:{number}: last line has no end, so the file is cut short')
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                raise InputError(f'{path}:{number}: {len(fields)} fields, 6 expected')
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f'{path}:{number}: a power figure is not a number')
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise InputError(f'{path}:{number}: total is not the sum of its parts')
            power[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not power:
        raise InputError(f'{path}: no instances')
    return power


def read_activity(path):
    activity = {}
    applied = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('set "::so::activity('):
                if applied:
                    raise InputError(f'{path}:{number}: value after the block that applies them')
                match = ACTIVITY.match(line.rstrip('\n'))
                if not match or not line.endswith('\n'):
                    raise InputError(f'{path}:{number}: cannot parse {line.strip()[:80]}')
                try:
                    rate, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise InputError(f'{path}:{number}: activity is not a number')
                activity[match.group(1).replace('\\', '')] = (rate, duty)
            elif line.startswith('foreach '):
                applied = True
            elif not applied:
                raise InputError(f'{path}:{number}: cannot parse {line.strip()[:80]}')
    if not activity:
        raise InputError(f'{path}: no activity values')
    # The file ends with the loop that applies the values, so a file without it was cut short.
    if not applied:
        raise InputError(f'{path}: ends before the block that applies the values')
    return activity


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(str(error))
    if not re.search(r'^\s*endmodule\b', text, re.M):
        raise InputError(f'{path}: no endmodule')
    cells = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip().lstrip('\\')
        if cell in ('module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign'):
            continue
        cells[name] = (cell, {pin: net.strip().lstrip('\\') for pin, net in PIN.findall(match.group(3))})
    ports = set()
    for match in INPUT_PORT.finditer(text):
        ports.update(name.strip().lstrip('\\') for name in match.group(1).split(','))
    if not cells:
        raise InputError(f'{path}: no instances')
    return cells, ports


# DESIGN

class Design:
    def __init__(self, cells, ports, power, activity):
        self.cells = cells
        self.power = power
        self.activity = activity

        missing = [name for name in cells if name not in power]
        if missing:
            raise InputError(f'{len(missing)} netlist instances have no power row, first {missing[0]}')
        self.physical = [name for name in power if name not in cells]

        # Drivers and loads
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in cells.items():
            for pin, net in pins.items():
                if self.is_output(name, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        # Clock network, traced back from every clock pin to a port
        self.flops = [name for name, (cell, pins) in cells.items() if 'CLK' in pins and 'Q' in pins
                      and 'GCLK' not in pins]
        self.gates = [name for name, (cell, pins) in cells.items() if 'GCLK' in pins]
        self.macros = [name for name, (cell, pins) in cells.items() if cell.startswith('RM_')]
        self.flop_set = set(self.flops)
        self.gate_set = set(self.gates)
        self.macro_set = set(self.macros)
        self.clock_cells = set()
        self.parent = {}
        self.root_port = {}
        sinks = [(name, 'CLK') for name in self.flops + self.gates]
        sinks += [(name, pin) for name in self.macros for pin in cells[name][1] if pin == 'A_CLK']
        self.sinks = []
        for name, pin in sinks:
            port = self.trace(cells[name][1][pin])
            if port is None:
                continue
            self.root_port.setdefault(name, port)
            self.sinks.append((name, pin))
        for name in self.flops + self.gates:
            if name not in self.root_port:
                raise InputError(f'clock pin of {name} does not reach a port through buffers and gates')
        unknown = {port for port in self.root_port.values() if port not in ports}
        if unknown:
            raise InputError(f'clock reaches undeclared nets {sorted(unknown)[:3]}')

        # Gates above each clock cell and flop
        self.gate_above = {}
        for name in list(self.clock_cells) + self.flops + self.macros:
            self.gate_above[name] = self.find_gate_above(name)

        # Clock activity per pin is required for every clock sink
        for name, pin in self.sinks:
            self.rate(name, pin)

    def is_output(self, name, pin):
        cell, pins = self.cells[name]
        if pin in ('X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'):
            return True
        return cell.startswith('RM_') and pin.startswith('A_DOUT')

    def is_buffer(self, name):
        pins = self.cells[name][1]
        return set(pins) in ({'A', 'X'}, {'A', 'Y'})

    def trace(self, net):
        path = []
        while True:
            if net not in self.driver:
                port = net
                break
            name, pin = self.driver[net]
            if name in self.root_port:
                port = self.root_port[name]
                path.append(name)
                break
            if self.is_buffer(name):
                path.append(name)
                net = self.cells[name][1]['A']
            elif pin == 'GCLK':
                path.append(name)
                net = self.cells[name][1]['CLK']
            else:
                return None
        for lower, upper in zip(path, path[1:]):
            self.parent[lower] = upper
        for name in path:
            self.clock_cells.add(name)
            self.root_port[name] = port
        return port

    def find_gate_above(self, name):
        cell, pins = self.cells[name]
        net = pins.get('CLK', pins.get('A_CLK', pins.get('A')))
        while net in self.driver:
            upper = self.driver[net][0]
            if upper in self.gate_set:
                return upper
            if not self.is_buffer(upper):
                return None
            net = self.cells[upper][1]['A']
        return None

    def rate(self, name, pin):
        key = f'{name}.{pin}'
        if key not in self.activity:
            raise InputError(f'no activity for {key}')
        return self.activity[key][0]

    def total(self, name):
        return self.power[name][4]


def unit_of(name):
    return name.split('.', 1)[0] if '.' in name else None


def stem(name):
    return re.sub(r'\d+$', '', name)


def gate_of(name):
    return COPY.sub('', name)


def gate_array(name):
    wrapper = gate_of(name).rsplit('.', 1)[0]
    return re.sub(r'\[\d+\]', '[]', wrapper)


def register_of(name):
    return re.sub(r'\[\d+\]', '[]', name.split('$', 1)[0])


# CLASSIFICATION

def classify(design):
    kind = {}
    level = {}
    for name, (cell, pins) in design.cells.items():
        if name in design.macro_set:
            kind[name] = f'SRAMs in {unit_of(name)}'
        elif name in design.flop_set:
            kind[name] = 'flops'
        elif name in design.gate_set:
            kind[name] = 'clock gate copies' if COPY.search(name) else 'clock gates (as in the RTL)'
        elif name in design.clock_cells:
            level[name] = tree_level(design, name)
            kind[name] = 'clock tree: ' + level[name]
        elif name.startswith('hold') or 'dlygate' in cell:
            kind[name] = 'hold cells'
        elif design.is_buffer(name) and unit_of(name) is None:
            kind[name] = 'repair buffers'
        elif unit_of(name) is None:
            kind[name] = 'logic outside the units'
        else:
            kind[name] = 'logic'
    return kind, level


def tree_level(design, name):
    gated = ' below a gate' if design.gate_above.get(name) else ''
    if not name.startswith('clkbuf'):
        return stem(name) + gated
    depth = 1
    upper = design.parent.get(name)
    while upper is not None and upper.startswith('clkbuf'):
        depth += 1
        upper = design.parent.get(upper)
    base = stem(upper) if upper else 'port'
    if upper and design.gate_above.get(upper) and upper not in design.gate_set:
        base += ' below a gate'
    return f'tree builder under {base}, level {depth}'


def sink_shares(design):
    # Each always-clocked tree cell is shared out over the clock pins below it, by count.
    below = collections.defaultdict(collections.Counter)
    for name, pin in design.sinks:
        if name in design.gate_set:
            key = ('gate', gate_array(name))
        elif name in design.macro_set:
            key = ('sram', unit_of(name))
        elif design.gate_above.get(name):
            continue
        else:
            key = ('flop', name)
        upper = design.parent.get(name)
        if upper is None:
            upper = design.driver.get(design.cells[name][1][pin], (None,))[0]
        while upper is not None and upper not in design.gate_set:
            below[upper][key] += 1
            upper = design.parent.get(upper)
    shares = collections.Counter()
    for name, counter in below.items():
        if design.gate_above.get(name):
            continue
        count = sum(counter.values())
        for key, number in counter.items():
            shares[key] += design.total(name) * number / count
    return shares


# TABLES

def milliwatt(watt):
    return f'{round(watt * 1e3, 3) + 0.0:.3f}'


def microwatt(watt):
    return f'{watt * 1e6:.2f}'


def table(headers, rows, right=None):
    rows = [[str(cell) for cell in row] for row in rows]
    right = right if right is not None else [False] + [True] * (len(headers) - 1)
    widths = [max(len(headers[index]), *(len(row[index]) for row in rows)) if rows else len(headers[index])
              for index in range(len(headers))]
    rule = '  '.join('=' * width for width in widths)

    def line(cells):
        text = [cell.rjust(width) if align else cell.ljust(width) for cell, width, align in zip(cells, widths, right)]
        return '  '.join(text).rstrip()

    out = [rule, line(headers), rule]
    out += [line(row) for row in rows]
    out.append(rule)
    return '\n'.join(out) + '\n'


def heading(text, mark):
    return f'{text}\n{mark * len(text)}\n'


def record(args, figures, design):
    kind, level = classify(design)
    total = sum(design.total(name) for name in design.power)
    shares = sink_shares(design)
    out = []

    def emit(text=''):
        out.append(text)

    emit(f'.. Generated by scripts/power_record.py from the sign-off output of {args.run} '
         f'(commit {args.commit}). Run it again rather than editing.')
    emit()
    emit(f'The tables come from the sign-off folder ``{args.signoff_name}`` of run {args.run} '
         f'(commit {args.commit}): ``report.json``, ``power/instances.tsv`` (typical corner, '
         f'extracted parasitics, the workload\'s activity) and ``activity/activity.tcl``, and '
         f'from the layout\'s netlist ``{args.netlist_name}`` of the same run. Power is in mW unless '
         f'a column says uW.')
    emit()

    # POWER BY GROUP
    emit(heading('Power by sign-off group', '-'))
    groups = collections.Counter()
    counts = collections.Counter()
    for name in design.cells:
        if name in design.clock_cells:
            group = 'clock'
        elif name in design.flop_set:
            group = 'sequential'
        elif name in design.macro_set:
            group = 'macro'
        else:
            group = 'combinational'
        groups[group] += design.total(name)
        counts[group] += 1
    physical = sum(design.total(name) for name in design.physical)
    rows = []
    for group in ['clock', 'sequential', 'macro', 'combinational']:
        reported = figures[f'{group}_power_mw']
        rows.append([group, f'{counts[group]:,}', f'{reported:.3f}', milliwatt(groups[group]),
                     f'{groups[group] * 1e3 - reported:+.3f}', f'{100 * reported / figures["power_mw"]:.1f}'])
    rows.append(['cells only in the layout', f'{len(design.physical):,}', '', milliwatt(physical), '', ''])
    rows.append(['total', f'{len(design.power):,}', f'{figures["power_mw"]:.3f}', milliwatt(total),
                 f'{total * 1e3 - figures["power_mw"]:+.3f}', '100.0'])
    emit('Sign-off figures from ``report.json`` against the sums of ``instances.tsv`` by the groups as '
         'traced here: clock is every buffer and gate on a path from a clock port to a clock pin, '
         'sequential the flops, macro the SRAMs.')
    emit()
    emit(table(['group', 'instances', 'report.json', 'traced', 'difference', '% of total'], rows))
    internal = sum(design.power[name][1] for name in design.power)
    switching = sum(design.power[name][2] for name in design.power)
    leakage = sum(design.power[name][3] for name in design.power)
    rows = [['internal', f'{figures["internal_power_mw"]:.3f}', milliwatt(internal)],
            ['switching', f'{figures["switching_power_mw"]:.3f}', milliwatt(switching)],
            ['leakage', f'{figures["leakage_power_mw"]:.3f}', milliwatt(leakage)]]
    emit(table(['part', 'report.json', 'instances.tsv'], rows))
    energy = figures['workload_energy_nj']
    emit(f'The workload ran {figures["workload_ns"] / 1e3:,.1f} us for {energy / 1e3:,.1f} uJ, '
         f'that is {energy / figures["workload_ns"] * 1e3:.2f} mW on average.')
    emit()

    # POWER BY KIND
    emit(heading('Power by kind', '-'))
    by_kind = collections.Counter()
    kind_count = collections.Counter()
    for name in design.cells:
        by_kind[kind[name]] += design.total(name)
        kind_count[kind[name]] += 1
    rows = []
    for name, watt in sorted(by_kind.items(), key=lambda item: -item[1]):
        rows.append([name, f'{kind_count[name]:,}', milliwatt(watt), f'{100 * watt / total:.1f}'])
    rows.append(['total', f'{len(design.cells):,}', milliwatt(sum(by_kind.values())), ''])
    emit('Clock tree cells are named by level (the trunk placed by the flow, the tree builder\'s '
         'buffers by depth below their trunk cell) and marked when a clock gate lies above them. '
         'Hold cells are the cells named ``hold`` and every delay cell. Repair buffers are the other '
         'buffers outside the units.')
    emit()
    emit(table(['kind', 'cells', 'mW', '%'], rows))

    # POWER BY UNIT
    emit(heading('Power by unit', '-'))
    own = collections.defaultdict(collections.Counter)
    unit_cells = collections.Counter()
    for name in design.cells:
        unit = unit_of(name)
        if unit is None:
            continue
        unit_cells[unit] += 1
        group = kind[name]
        column = ('flops' if group == 'flops' else 'gates' if group.startswith('clock gate')
                  else 'SRAMs' if group.startswith('SRAMs') else 'logic')
        own[unit][column] += design.total(name)
    tree_share = collections.Counter()
    for (what, key), watt in shares.items():
        unit = key.split('.', 1)[0] if what in ('gate', 'flop') else key
        tree_share[unit] += watt
    for name in design.clock_cells:
        gate = design.gate_above.get(name)
        if gate and name not in design.gate_set:
            tree_share[unit_of(gate)] += design.total(name)
    rows = []
    for unit in sorted(own, key=lambda unit: -(sum(own[unit].values()) + tree_share[unit])):
        cells = own[unit]
        rows.append([unit, f'{unit_cells[unit]:,}', milliwatt(cells['flops']), milliwatt(cells['gates']),
                     milliwatt(cells['SRAMs']), milliwatt(cells['logic']), milliwatt(sum(cells.values())),
                     milliwatt(tree_share[unit]), milliwatt(sum(cells.values()) + tree_share[unit])])
    rest = collections.Counter()
    for name in design.cells:
        if unit_of(name) is None and name not in design.clock_cells:
            rest[kind[name]] += design.total(name)
    unit_sum = sum(sum(cells.values()) for cells in own.values())
    tree_total = sum(design.total(name) for name in design.clock_cells if name not in design.gate_set)
    shared = sum(tree_share.values())
    rows.append(['clock tree not shared out', '', '', '', '', '', '', milliwatt(tree_total - shared),
                 milliwatt(tree_total - shared)])
    for name, watt in sorted(rest.items(), key=lambda item: -item[1]):
        rows.append([name, f'{kind_count[name]:,}', '', '', '', milliwatt(watt), milliwatt(watt), '',
                     milliwatt(watt)])
    emit('The cells of each unit by kind, then the clock tree buffers shared out: a buffer below a '
         'gate goes to the gate\'s unit, and an always-clocked buffer is split over the clock pins '
         'below it by count (flops, gate copies, SRAMs). The trunk part that feeds the other clock '
         'port\'s tree or no unit stays in its own row. Hold cells, repair buffers and logic outside '
         'the units are rows of their own.')
    emit()
    emit(table(['unit', 'cells', 'flops', 'gates', 'SRAMs', 'logic', 'own', 'clock tree', 'with tree'], rows))

    # CLOCK GATES
    emit(heading('Clock gates', '-'))
    arrays = collections.defaultdict(list)
    for name in design.gates:
        arrays[gate_array(name)].append(name)
    gated_flops = collections.defaultdict(list)
    for name in design.flops:
        gate = design.gate_above[name]
        if gate:
            gated_flops[gate_array(gate)].append(name)
    behind = collections.Counter()
    for name in design.clock_cells:
        gate = design.gate_above.get(name)
        if gate and name not in design.gate_set:
            behind[gate_array(gate)] += design.total(name)
    rows = []
    gate_rows = []
    for array, names in sorted(arrays.items(), key=lambda item: -len(item[1])):
        originals = [name for name in names if not COPY.search(name)]
        if not originals:
            raise InputError(f'gate copies of {array} without their gate')
        ratios = [design.rate(name, 'GCLK') / design.rate(name, 'CLK') for name in originals]
        cells_power = sum(design.total(name) for name in names)
        flops = gated_flops[array]
        flop_power = sum(design.total(name) for name in flops)
        rows.append([array, len(originals), f'{statistics.mean(ratios):.4f}', f'{max(ratios):.4f}',
                     f'{len(flops):,}', milliwatt(flop_power), milliwatt(behind[array])])
        gate_rows.append((array, originals, names, cells_power, shares[('gate', array)]))
    emit('Enable ratio is GCLK transitions over CLK transitions of each gate as written in the RTL '
         '(a copy shares its enable). Flops are those below the array\'s gates, with the clock '
         'buffers behind the gates.')
    emit()
    emit(table(['gate array', 'gates', 'enable mean', 'enable max', 'flops', 'flops mW', 'behind mW'], rows))

    emit(heading('Gate copies', '-'))
    rows = []
    copy_total = [0, 0, 0.0, 0.0]
    for array, originals, names, cells_power, feed in gate_rows:
        per_gate = collections.Counter(gate_of(name) for name in names)
        rows.append([array, len(originals), f'{len(names):,}', f'{min(per_gate.values())}-{max(per_gate.values())}',
                     microwatt(cells_power / len(names)), microwatt(feed / len(names)), milliwatt(cells_power),
                     milliwatt(feed), milliwatt(cells_power + feed)])
        copy_total[0] += len(originals)
        copy_total[1] += len(names)
        copy_total[2] += cells_power
        copy_total[3] += feed
    rows.append(['total', copy_total[0], f'{copy_total[1]:,}', '', microwatt(copy_total[2] / copy_total[1]),
                 microwatt(copy_total[3] / copy_total[1]), milliwatt(copy_total[2]), milliwatt(copy_total[3]),
                 milliwatt(copy_total[2] + copy_total[3])])
    emit('Every gate cell, the gate and its copies, has its CLK pin on the always-clocked tree. '
         '"Feed" is the share of that tree (by pin count) that drives the gate cells\' CLK pins.')
    emit()
    emit(table(['gate array', 'gates', 'cells', 'per gate', 'cell uW', 'feed uW', 'cells mW', 'feed mW',
                'mW'], rows))

    # UNGATED FLOPS
    emit(heading('Flops that no gate covers', '-'))
    ungated = [name for name in design.flops if not design.gate_above[name]]
    per_cycle = {}
    for name in ungated:
        cycles = design.rate(name, 'CLK') / 2
        per_cycle[name] = design.rate(name, 'Q') / cycles if cycles else 0.0
    main_port = collections.Counter(design.root_port[name] for name in design.flops).most_common(1)[0][0]
    static = [design.total(name) for name in ungated if per_cycle[name] < CLOCK_ONLY_RATE
              and design.root_port[name] == main_port]
    by_unit = collections.defaultdict(list)
    for name in ungated:
        by_unit[unit_of(name) or '(top)'].append(name)
    rows = []
    for unit, names in sorted(by_unit.items(), key=lambda item: -sum(design.total(name) for name in item[1])):
        rates = [per_cycle[name] for name in names]
        rows.append([unit, f'{len(names):,}', milliwatt(sum(design.total(name) for name in names)),
                     milliwatt(sum(shares[('flop', name)] for name in names)), f'{statistics.mean(rates):.4f}',
                     f'{sum(rate < 0.01 for rate in rates):,}', f'{sum(rate < CLOCK_ONLY_RATE for rate in rates):,}'])
    gated_count = len(design.flops) - len(ungated)
    rows.append(['total', f'{len(ungated):,}', milliwatt(sum(design.total(name) for name in ungated)),
                 milliwatt(sum(shares[('flop', name)] for name in ungated)), '', '', ''])
    emit(f'{len(ungated):,} of {len(design.flops):,} flops have no gate above them ({gated_count:,} have). '
         f'For an ungated flop, Q transitions per clock cycle is the share of cycles in which D differs '
         f'from Q. The tree column is the flops\' share of the always-clocked buffers. A flop with Q '
         f'static costs {microwatt(statistics.median(static))} uW (median of {len(static):,}).')
    emit()
    emit(table(['unit', 'flops', 'flops mW', 'tree mW', 'D!=Q mean', 'under 0.01', 'static'], rows))

    registers = collections.defaultdict(list)
    for name in ungated:
        registers[register_of(name)].append(name)
    rows = []
    ranked = sorted(registers.items(), key=lambda item: -sum(design.total(name) for name in item[1]))
    for register, names in ranked[:args.registers]:
        rates = [per_cycle[name] for name in names]
        rows.append([f'``{register}``', len(names), milliwatt(sum(design.total(name) for name in names)),
                     milliwatt(sum(shares[('flop', name)] for name in names)), f'{statistics.mean(rates):.4f}',
                     f'{max(rates):.4f}'])
    emit(f'The {min(args.registers, len(ranked))} largest of {len(ranked):,} ungated registers (bit and '
         f'entry indices folded):')
    emit()
    emit(table(['register', 'flops', 'flops mW', 'tree mW', 'D!=Q mean', 'D!=Q max'], rows))

    # CLOCK TREE
    emit(heading('Clock tree buffers', '-'))
    cell_level = collections.defaultdict(lambda: [0, 0.0])
    for name in design.clock_cells:
        if name in design.gate_set:
            continue
        entry = cell_level[(level[name], design.cells[name][0])]
        entry[0] += 1
        entry[1] += design.total(name)

    def order(key):
        text = key[0]
        trunk = [index for index, prefix in enumerate(TRUNK_ORDER) if text.startswith(prefix)]
        return (text.startswith('tree builder'), 'below a gate' in text, trunk[0] if trunk else 99, text, key[1])
    rows = []
    for key in sorted(cell_level, key=order):
        number, watt = cell_level[key]
        rows.append([key[0], key[1].replace('sg13g2_', ''), f'{number:,}', milliwatt(watt),
                     microwatt(watt / number)])
    rows.append(['total', '', f'{sum(entry[0] for entry in cell_level.values()):,}',
                 milliwatt(sum(entry[1] for entry in cell_level.values())), ''])
    emit('Trunk cells by the name the flow gives them, tree builder buffers by depth below their '
         'trunk or gate buffer. Each buffer\'s figure holds the switching of the net it drives.')
    emit()
    emit(table(['level', 'cell', 'count', 'mW', 'uW each'], rows))

    # SRAMS
    emit(heading('SRAM accesses', '-'))
    rows = []
    for name in sorted(design.macros):
        clock = design.rate(name, 'A_CLK') / 2
        enable = design.activity.get(f'{name}.A_MEN')
        write = design.activity.get(f'{name}.A_WEN')
        if enable is None or write is None:
            raise InputError(f'no enable activity for {name}')
        rows.append([f'``{name}``', f'{enable[1]:.4f}', f'{write[1]:.4f}', f'{design.total(name) * 1e3:.2f}',
                     f'{design.total(name) / clock * 1e12:.1f}'])
    emit('Duty of the memory enable (A_MEN) and of the write enable (A_WEN), power, and energy per '
         'clock cycle.')
    emit()
    emit(table(['SRAM', 'A_MEN duty', 'A_WEN duty', 'mW', 'pJ per cycle'], rows))

    # RANKING
    emit(heading('Causes ranked', '-'))
    emit(ranking(figures, design, kind, shares, ungated, per_cycle, registers, gate_rows, by_kind))
    return '\n'.join(out)


def ranking(figures, design, kind, shares, ungated, per_cycle, registers, gate_rows, by_kind):
    rows = []
    target = figures['power_mw'] / 10

    # Ungated flops with their tree share
    gate_cells = sum(len(names) for _, _, names, _, _ in gate_rows)
    gate_cost = sum(cells_power + feed for _, _, _, cells_power, feed in gate_rows)
    per_cell = gate_cost / gate_cells
    gated_flops = len(design.flops) - len(ungated)
    flops_per_cell = gated_flops / gate_cells
    ungated_power = sum(design.total(name) + shares[('flop', name)] for name in ungated)
    candidates = []
    for register, names in registers.items():
        enable = max(per_cycle[name] for name in names)
        if enable < GATE_CANDIDATE_RATE:
            candidates.append((names, enable))
    flops = sum(len(names) for names, _ in candidates)
    power = sum(design.total(name) + shares[('flop', name)] for names, _ in candidates for name in names)
    kept = sum((design.total(name) + shares[('flop', name)]) * enable for names, enable in candidates
               for name in names)
    overhead = flops / flops_per_cell * per_cell
    rows.append([f'ungated flops, clocked every cycle ({len(ungated):,})', milliwatt(ungated_power),
                 f'gate the {len(candidates)} registers whose D differs from Q in under '
                 f'{GATE_CANDIDATE_RATE:g} of cycles ({flops:,} flops)',
                 f'(flop + tree) x (1 - enable) = {milliwatt(power - kept)} of {milliwatt(power)}, less '
                 f'{flops:,} / {flops_per_cell:.2f} flops per gate cell x {microwatt(per_cell)} uW',
                 milliwatt(power - kept - overhead)])

    # SRAMs with their tree share
    sram_power = sum(design.total(name) for name in design.macros)
    sram_feed = sum(watt for (what, _), watt in shares.items() if what == 'sram')
    busy = [name for name in design.macros if design.total(name) > 0.5 * max(design.total(other) for other in design.macros)]
    enables = [design.activity[f'{name}.A_MEN'][1] for name in busy]
    writes = [design.activity[f'{name}.A_WEN'][1] for name in busy]
    rows.append([f'SRAMs ({len(design.macros)}), busy ones ({len(busy)}) for the duties', milliwatt(sram_power + sram_feed),
                 'not costed', f'mean duty of A_MEN {statistics.mean(enables):.4f}, of A_WEN '
                 f'{statistics.mean(writes):.4f}', ''])

    # Gate cells on the always-clocked tree
    tap_of = {}
    for name in design.gates:
        upper = design.parent.get(name)
        while upper is not None and not upper.startswith(TAP):
            upper = design.parent.get(upper)
        tap_of[name] = upper
    one_per_gate = 0.0
    one_per_tap = 0.0
    pairs_total = 0
    tracker = None
    for array, originals, names, cells_power, feed in gate_rows:
        enable = statistics.mean(design.rate(name, 'GCLK') / design.rate(name, 'CLK') for name in originals)
        cell_cost = (cells_power + feed) / len(names)
        pairs = len({(gate_of(name), tap_of[name]) for name in names})
        pairs_total += pairs
        one_per_gate += (len(names) - len(originals)) * cell_cost * (1 - enable)
        one_per_tap += (len(names) - pairs) * cell_cost * (1 - enable)
        if tracker is None or len(names) > tracker[1]:
            tracker = (array, len(names), len(originals), pairs, cell_cost, enable)
    _, cells, gates, pairs, cell_cost, enable = tracker
    rows.append([f'gate cells on the always-clocked tree ({gate_cells:,})', milliwatt(gate_cost),
                 f'one cell per gate and tap ({pairs_total:,} cells)',
                 f'(cells - gate and tap pairs) x (cell + feed) x (1 - enable), largest array '
                 f'({cells:,} - {pairs:,}) x {microwatt(cell_cost)} uW x {1 - enable:.4f}',
                 milliwatt(one_per_tap)])
    gates_total = sum(len(originals) for _, originals, _, _, _ in gate_rows)
    rows.append(['gate cells, second change', '', f'one cell per gate ({gates_total} cells)',
                 f'(cells - gates) x (cell + feed) x (1 - enable), largest array ({cells:,} - {gates}) x '
                 f'{microwatt(cell_cost)} uW x {1 - enable:.4f}', milliwatt(one_per_gate)])

    # Leaf buffers that drive gate cells only
    small = []
    large = []
    for name in design.clock_cells:
        if name in design.gate_set or design.gate_above.get(name):
            continue
        cell = design.cells[name][0]
        loads = {load for load, _ in design.loads[design.cells[name][1]['X']]}
        if loads <= design.gate_set and not cell.endswith(('_1', '_2')):
            large.append(name)
        elif loads <= design.flop_set and cell.endswith('_2'):
            small.append(name)
    if small and large:
        small_mean = statistics.mean(design.total(name) for name in small)
        large_power = sum(design.total(name) for name in large)
        rows.append(['gate cells, third change', '', f'leaf buffers of buf_4 and above that drive only gate '
                     f'cells ({len(large)}) cut to buf_2',
                     f'{milliwatt(large_power)} - {len(large)} x {microwatt(small_mean)} uW (mean buf_2 leaf '
                     f'of {len(small)} driving flops)', milliwatt(large_power - len(large) * small_mean)])

    # Gated flops and the buffers behind their gates
    gated = [name for name in design.flops if design.gate_above[name]]
    behind = sum(design.total(name) for name in design.clock_cells
                 if design.gate_above.get(name) and name not in design.gate_set)
    gated_power = sum(design.total(name) for name in gated)
    rows.append([f'gated flops ({len(gated):,}) and the buffers behind their gates', milliwatt(gated_power + behind),
                 'none: they follow their enables', '', ''])

    # Cells off the clock tree
    repair = by_kind.get('repair buffers', 0.0)
    rows.append([f'repair buffers ({sum(1 for name in design.cells if kind[name] == "repair buffers"):,})',
                 milliwatt(repair), 'not costed', '', ''])
    logic = by_kind.get('logic', 0.0) + by_kind.get('logic outside the units', 0.0)
    rows.append(['logic', milliwatt(logic), 'not costed', '', ''])
    hold = by_kind.get('hold cells', 0.0)
    rows.append([f'hold cells ({sum(1 for name in design.cells if kind[name] == "hold cells"):,})', milliwatt(hold),
                 'fewer hold cells', 'at most all of them', milliwatt(hold)])
    physical = sum(design.total(name) for name in design.physical)
    costs = ungated_power + sram_power + sram_feed + gate_cost + gated_power + behind + repair + logic + hold + physical
    rows.append(['total', milliwatt(costs), '', '', ''])

    text = (f'The causes share out the total: each always-clocked tree buffer is split over the clock '
            f'pins below it by count. The target is 10% of {figures["power_mw"]:.3f} mW, that is '
            f'{target:.3f} mW. The changes for the gate cells overlap and do not add.\n\n')
    return text + table(['cause', 'costs mW', 'change', 'saving, arithmetic', 'saving mW'], rows,
                        [False, True, False, False, True])


def checkout_name(path, name, option):
    # A record names its inputs as they lie in the run's checkout, so that it reads the same
    # wherever the run's output was kept. A path outside the working folder needs its name given.
    if name is None:
        name = path
        if os.path.isabs(name) or os.path.normpath(name).split(os.sep)[0] == os.pardir:
            raise InputError(f'{path} is outside the checkout: give its name there with {option}')
    elif os.path.isabs(name) or os.path.normpath(name).split(os.sep)[0] == os.pardir:
        raise InputError(f'{option} {name} is not a path inside the checkout')
    return os.path.normpath(name)


def main():
    parser = argparse.ArgumentParser(description='Power record of a sign-off run, as reStructuredText.')
    parser.add_argument('signoff', help='sign-off output folder')
    parser.add_argument('netlist', help="the layout's netlist")
    parser.add_argument('--signoff-name', help='the sign-off folder as it lies in the run\'s checkout '
                        '(build/signoff), when the folder is read from elsewhere')
    parser.add_argument('--netlist-name', help='the netlist as it lies in the run\'s checkout '
                        '(build/flow/final.v), when it is read from elsewhere')
    parser.add_argument('--run', required=True, help='run name, as it stands in the runs table')
    parser.add_argument('--commit', required=True, help='commit that the run built')
    parser.add_argument('--registers', type=int, default=20, help='ungated registers to list')
    parser.add_argument('--out', help='file to write, instead of standard output')
    args = parser.parse_args()

    try:
        args.signoff_name = checkout_name(args.signoff, args.signoff_name, '--signoff-name')
        args.netlist_name = checkout_name(args.netlist, args.netlist_name, '--netlist-name')
        figures = read_report(os.path.join(args.signoff, 'report.json'))
        power = read_power(os.path.join(args.signoff, 'power', 'instances.tsv'))
        activity = read_activity(os.path.join(args.signoff, 'activity', 'activity.tcl'))
        cells, ports = read_netlist(args.netlist)
        design = Design(cells, ports, power, activity)
        text = record(args, figures, design)
    except InputError as error:
        sys.exit(f'power_record: {error}')

    if args.out:
        with open(args.out, 'w') as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == '__main__':
    main()
