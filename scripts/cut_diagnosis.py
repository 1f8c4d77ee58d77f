#!/usr/bin/env python3
"""Cut diagnosis of a placed layout: which nets cross the busiest vertical lines of the core, and why.

Reads the connectivity that flow/cut_dump.tcl writes and prints, in reStructuredText:
  - the crossing profile's three busiest lines (the busiest, then the busiest at least SEPARATION um from
    those already taken), each with its count, which equals flow/crossings.tcl's at the busiest;
  - the nets across each line by kind;
  - the nets across each line by unit pair (source unit, sink unit), and the ten largest pairs with the
    signals that make them up.

A net crosses a line when its pins lie on both sides of it, counted as flow/crossings.tcl counts them.

Units and signals. Synthesis keeps the instance path only on registers, clock gates and macros, so a
gate's unit is found from the registers around it: the source share of a net is the mean of the source
shares of its driver's inputs, down to registers, macros and ports, whose unit is the first part of their
path; the sink units of a net are every unit whose registers, clock gates or macros the net reaches through
gates. The source unit is the one with the largest share. The signal of a net is the register it comes
from, or for a gate's output the register signal with the largest share. Buffers that layout inserted
(repair and port buffers) are gates like any other here.

Kinds, in this order of precedence:
  clock            a clock pin among the sinks
  scan             across the line only by its scan input and scan enable sinks, or a scan port or scan
                   output gate; a register output that also feeds the next scan input is judged by its other
                   sinks
  reset            an asynchronous set or reset among the sinks, or a reset synchronizer as source
  repair buffers   driven by a repair buffer, or driving repair buffers only
  port data        a data, mask, address or tag port, or a port buffer of one
  port control     any other port, or a port buffer of one
  clock gate enables  a clock gate's enable among the sinks
  then by the signal's name (SIGNAL_KINDS): data between units, addresses and compare results, one-hot
  vectors, other control.

Usage: cut_diagnosis.py CUT_FILE [--label NAME] [--separation UM] [--tsv FILE]
"""

import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)')
CLOCK_GATE = re.compile(r'^ICG')
REPAIR = re.compile(r'^(rebuffer|load_slew|split|wire|max_cap|max_length|repair|hold|place)\d+$')
PORT_BUFFER = re.compile(r'^(input|output)\d+$')
PORT_DATA = re.compile(r'_(data|mask|addr|tag)(\[|$)|^(haddr|hwdata|hrdata)')
SCAN_PORT = re.compile(r'^scan_')

# kinds of register signals by their name, first match wins; checked against the whole base name
SIGNAL_KINDS = [
    ('data between units', re.compile(r'(data|beat|mask|bytes|headers|hrdata|merged)')),
    ('one-hot vectors', re.compile(r'^(entry_(valid|blocked|ready[01]|sent|older|defer|retry_ready|retrying|'
                                   r'state|write|class|error|complete|buffer)|slot_freed|slot_referenced|'
                                   r'used|owner|buffer_valid|s[23]_broadcast_match|promote)$')),
    ('addresses and compare results', re.compile(r'(addr|address|line|group|slot|entry|tag|way|member|'
                                                 r'row|set|word|bank|index|pointer|match|hit|same|'
                                                 r'candidate|victim|base|field|bit)')),
    ('other control', re.compile(r'.')),
]
KIND_ORDER = ['clock', 'scan', 'reset', 'repair buffers', 'port data', 'port control', 'clock gate enables',
              'data between units', 'addresses and compare results', 'one-hot vectors', 'other control']


def unit_of(inst):
    if '/' in inst:
        return inst.split('/')[0]
    if '$_' in inst:
        return 'top'
    return None


def signal_of(inst):
    """The register signal's base name with its unit, such as u_tracker/entry_line."""
    name = re.sub(r'\$_.*$', '', inst)
    name = re.sub(r'(\[\d+\])+$', '', name)
    name = re.sub(r'\.\w+$', '', name)
    return name


def signal_kind(signal):
    base = signal.split('/')[-1] if '/' in signal else signal
    if 'rst' in signal:
        return 'reset'
    for kind, pattern in SIGNAL_KINDS:
        if pattern.search(base):
            return kind
    return 'other control'


def read(path):
    core = None
    sigtype = {}
    drivers = {}
    sinks = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    xs = collections.defaultdict(list)
    masters = {}
    ports = collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == 'C' and len(words) == 5:
                core = tuple(float(w) for w in words[1:])
            elif words[0] == 'N' and len(words) == 3:
                sigtype[words[1]] = words[2]
            elif words[0] == 'P' and len(words) == 7:
                _, inst, master, pin, direction, net, x = words
                masters[inst] = master
                xs[net].append((float(x), direction == 'INPUT' and pin in ('SI', 'SE') and master.startswith('SDF')))
                if direction == 'OUTPUT':
                    drivers[net] = (inst, pin)
                elif direction == 'INPUT':
                    sinks[net].append((inst, pin))
                    inputs[inst].append(net)
                else:
                    sys.exit(f'{path}:{number}: pin direction {direction} is not handled')
            elif words[0] == 'B' and len(words) == 5:
                _, port, direction, net, x = words
                xs[net].append((float(x), bool(SCAN_PORT.match(port))))
                ports[net].append((port, direction))
            else:
                sys.exit(f'{path}:{number}: line not understood: {line.strip()}')
    if core is None:
        sys.exit(f'{path}: no core line')
    return core, sigtype, drivers, sinks, inputs, xs, masters, ports


def profile(core, sigtype, xs, step=1.0, functional=False):
    """Nets across each line; with functional, a net's scan input, scan enable and scan port pins are left out."""
    x0, x1 = core[0], core[1]
    import math
    bins = int(math.ceil((x1 - x0) / step)) + 1
    delta = [0] * (bins + 1)
    spans = {}
    for net, pins in xs.items():
        positions = [x for x, scan in pins if not (functional and scan)]
        if sigtype.get(net) != 'SIGNAL' or len(positions) < 2:
            continue
        low = int(math.ceil((min(positions) - x0) / step - 1e-9))
        high = int(math.floor((max(positions) - x0) / step + 1e-9))
        if high < low:
            continue
        delta[low] += 1
        delta[high + 1] -= 1
        spans[net] = (low, high)
    counts = []
    running = 0
    for b in range(bins):
        running += delta[b]
        counts.append(running)
    return counts, spans


def pick_lines(counts, x0, step, separation, number=3):
    taken = []
    order = sorted(range(len(counts)), key=lambda b: (-counts[b], b))
    for b in order:
        if all(abs(b - t) * step >= separation for t in taken):
            taken.append(b)
        if len(taken) == number:
            break
    return taken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('cut')
    parser.add_argument('--label', default='')
    parser.add_argument('--separation', type=float, default=25.0)
    parser.add_argument('--tsv')
    args = parser.parse_args()
    core, sigtype, drivers, sinks, inputs, xs, masters, ports = read(args.cut)
    counts, spans = profile(core, sigtype, xs)
    _, functional_spans = profile(core, sigtype, xs, functional=True)
    lines = pick_lines(counts, core[0], 1.0, args.separation)

    sys.setrecursionlimit(100000)
    source_memo = {}

    def sources(net):
        """Share of the net's sources by (unit, signal)."""
        if net in source_memo:
            return source_memo[net]
        source_memo[net] = {}
        share = collections.Counter()
        if net in drivers:
            inst, _ = drivers[net]
            master = masters[inst]
            if SEQUENTIAL.match(master) or unit_of(inst) == 'top' and '$_' in inst:
                share[(unit_of(inst) or 'top', signal_of(inst))] = 1.0
            elif inputs[inst]:
                ins = [n for n in inputs[inst] if sigtype.get(n) == 'SIGNAL']
                for n in ins:
                    for key, value in sources(n).items():
                        share[key] += value / len(ins)
            else:
                share[('constant', 'tie')] = 1.0
        elif ports.get(net):
            share[('port', ports[net][0][0].split('[')[0])] = 1.0
        else:
            share[('undriven', net)] = 1.0
        if len(share) > 8:
            share = collections.Counter(dict(share.most_common(8)))
        source_memo[net] = share
        return share

    sink_memo = {}

    def sink_units(net):
        if net in sink_memo:
            return sink_memo[net]
        sink_memo[net] = set()
        units = set()
        for inst, pin in sinks[net]:
            master = masters[inst]
            if pin in ('SI', 'SE') and master.startswith('SDF'):
                continue
            if SEQUENTIAL.match(master) or '/' in inst and not inst.startswith('_'):
                units.add(unit_of(inst) or 'top')
            else:
                for out in outputs.get(inst, []):
                    units |= sink_units(out)
        if ports.get(net):
            units.add('port')
        sink_memo[net] = units
        return units

    outputs = collections.defaultdict(list)
    for net, (inst, pin) in drivers.items():
        outputs[inst].append(net)

    def kind_of(net, line):
        pins = sinks[net]
        sink_masters = [(masters[i], p, i) for i, p in pins]
        if any(p in ('CLK',) for _, p, _ in sink_masters):
            return 'clock'
        low, high = functional_spans.get(net, (1, 0))
        if (line is not None and not low <= line <= high) or \
                any(SCAN_PORT.match(port) for port, _ in ports.get(net, [])) or \
                any(i.startswith('scan_out') for _, _, i in sink_masters) or \
                (net in drivers and drivers[net][0].startswith('scan_out')):
            return 'scan'
        if any(p in ('RESETN', 'SETN') for _, p, _ in sink_masters):
            return 'reset'
        driver = drivers.get(net, ('', ''))[0]
        if net in drivers and unit_of(driver) and 'rst_sync' in driver:
            return 'reset'
        if line is not None and (REPAIR.match(driver) or (pins and all(REPAIR.match(i) for _, _, i in sink_masters))):
            return 'repair buffers'
        port_names = [port for port, _ in ports.get(net, [])]
        if PORT_BUFFER.match(driver):
            port_names += [port for n in inputs[driver] for port, _ in ports.get(n, [])]
        for _, _, i in sink_masters:
            if PORT_BUFFER.match(i):
                port_names += [port for n in outputs.get(i, []) for port, _ in ports.get(n, [])]
        if port_names:
            return 'port data' if any(PORT_DATA.search(p) for p in port_names) else 'port control'
        if any(CLOCK_GATE.match(m) and p == 'ENA' for m, p, _ in sink_masters):
            return 'clock gate enables'
        share = sources(net)
        kinds = collections.Counter()
        for (unit, signal), value in share.items():
            kinds[signal_kind(signal) if unit not in ('port', 'constant', 'undriven') else 'other control'] += value
        if not kinds:
            return 'other control'
        return kinds.most_common(1)[0][0]

    def root_net(net):
        """The net that a tree of repair buffers started from."""
        seen = 0
        while net in drivers and REPAIR.match(drivers[net][0]) and seen < 256:
            ins = [n for n in inputs[drivers[net][0]] if sigtype.get(n) == 'SIGNAL']
            if len(ins) != 1:
                break
            net = ins[0]
            seen += 1
        return net

    label = args.label or args.cut
    x0 = core[0]
    print(f'Cut diagnosis of {label}, generated by scripts/cut_diagnosis.py')
    print()
    print(f'Core {core[1] - core[0]:.1f} x {core[3] - core[2]:.1f} um. Busiest lines, at least '
          f'{args.separation:g} um apart:')
    print()
    line_nets = []
    for b in lines:
        nets = [n for n, (lo, hi) in spans.items() if lo <= b <= hi]
        line_nets.append(nets)
        print(f'- x = {x0 + b:.1f} um: {counts[b]} nets ({counts[b] / (core[3] - core[2]):.1f} per um of core height)')
    print()

    tsv = open(args.tsv, 'w') if args.tsv else None
    if tsv:
        tsv.write('line_x\tnet\tkind\tsource_unit\tsink_units\tsignal\n')
    kind_table = []
    pair_tables = []
    repair_rows = []
    for b, nets in zip(lines, line_nets):
        kinds = collections.Counter()
        pairs = collections.Counter()
        pair_signals = collections.defaultdict(collections.Counter)
        for net in nets:
            kind = kind_of(net, b)
            kinds[kind] += 1
            share = sources(net)
            if share:
                (unit, signal), _ = max(share.items(), key=lambda kv: (kv[1], kv[0]))
            else:
                unit, signal = 'none', net
            units = sink_units(net) or {'none'}
            for sink in sorted(units):
                pairs[(unit, sink)] += 1
                pair_signals[(unit, sink)][(signal, kind)] += 1
            if tsv:
                tsv.write(f'{x0 + b:.1f}\t{net}\t{kind}\t{unit}\t{",".join(sorted(units))}\t{signal}\n')
        repair = [n for n in nets if kind_of(n, b) == 'repair buffers']
        roots = collections.Counter(root_net(n) for n in repair)
        root_kinds = collections.Counter()
        for root in roots:
            kind = kind_of(root, None)
            root_kinds[kind] += 1
        repair_rows.append((len(repair), len(roots), root_kinds))
        kind_table.append(kinds)
        pair_tables.append((pairs, pair_signals))

    print('Nets by kind:')
    print()
    header = ['kind'] + [f'x = {x0 + b:.1f}' for b in lines]
    rows = [[k] + [str(t[k]) for t in kind_table] for k in KIND_ORDER]
    rows.append(['total'] + [str(sum(t.values())) for t in kind_table])
    print_table(header, rows)
    unknown = set().union(*[set(t) for t in kind_table]) - set(KIND_ORDER)
    if unknown:
        sys.exit(f'kinds not in the table: {unknown}')

    print('Repair buffer trees: the nets of that kind, the signals they start from, and those signals by kind')
    print('(judged by the signal alone, wherever its own net lies):')
    print()
    header = ['', *[f'x = {x0 + b:.1f}' for b in lines]]
    rows = [['repair buffer nets across'] + [str(r[0]) for r in repair_rows],
            ['signals they start from'] + [str(r[1]) for r in repair_rows]]
    for kind in KIND_ORDER:
        if any(r[2][kind] for r in repair_rows):
            rows.append([f'  of which {kind}'] + [str(r[2][kind]) for r in repair_rows])
    print_table(header, rows)

    for b, (pairs, pair_signals) in zip(lines, pair_tables):
        print(f'Ten largest unit pairs across x = {x0 + b:.1f} um (a net with several sink units counts in each):')
        print()
        rows = []
        for (unit, sink), count in pairs.most_common(10):
            signals = ', '.join(f'{s.split("/")[-1]} ({k}, {c})' for (s, k), c in
                                pair_signals[(unit, sink)].most_common(6))
            rows.append([f'{unit} to {sink}', str(count), signals])
        print_table(['source to sink', 'nets', 'largest signals (kind, nets)'], rows)
    if tsv:
        tsv.close()


def print_table(header, rows):
    widths = [max(len(r[i]) for r in [header] + rows) for i in range(len(header))]
    rule = '+' + '+'.join('-' * (w + 2) for w in widths) + '+'
    print(rule)
    print('| ' + ' | '.join(h.ljust(w) for h, w in zip(header, widths)) + ' |')
    print(rule.replace('-', '='))
    for r in rows:
        print('| ' + ' | '.join(c.ljust(w) for c, w in zip(r, widths)) + ' |')
        print(rule)
    print()


if __name__ == '__main__':
    main()
