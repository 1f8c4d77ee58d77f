#!/usr/bin/env python3
"""Hold buffers of the flop to flop class of scripts/buffer_report.py, by the cause of the path that each pads.

Reads the connectivity that flow/cut_dump.tcl writes and, from the same layout, one file of
scripts/hold_paths.tcl for each mode. A buffer is judged by its binding path: of the worst paths through it
in every mode and corner read, the one with the least slack.

Usage: hold_paths.py CUT PATHS... [--stage NAME=NETLIST]... [--before PATHS] [--margin PS] [--label NAME]
"""

import argparse
import collections
import json
import re
import statistics
import sys

from buffer_report import MACRO, REGISTER

HOLD_BUFFER = re.compile(r'^hold\d+$')
TREE_ROOTS = ('u_clk_mux/', 'u_clk_tmux/')
MC_CLOCKS = ('clk_mc', 'scan_clk_mc')
# the constraints' derates on cells and nets
EARLY = 0.95
LATE = 1.05
MARGINS = (10, 8, 6, 5, 4, 3, 2, 1, 0)


def read_cut(name):
    masters = {}
    outputs = collections.defaultdict(list)
    drivers = {}
    sinks = collections.defaultdict(list)
    inputs = collections.defaultdict(dict)
    ports = collections.defaultdict(list)
    with open(name) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[0] in ('C', 'N'):
                continue
            if words[0] == 'P' and len(words) == 7:
                _, inst, master, pin, direction, net, _ = words
                masters[inst] = master
                if direction == 'OUTPUT':
                    outputs[inst].append(net)
                    drivers[net] = inst
                else:
                    sinks[net].append((inst, pin))
                    inputs[inst][pin] = net
            elif words[0] == 'B' and len(words) == 5:
                ports[words[3]].append(words[1])
            else:
                sys.exit(f'{name}:{number}: line not understood: {line.strip()}')
    return masters, outputs, drivers, sinks, inputs, ports


def reached(inst, masters, outputs, sinks, ports):
    """Pins that a hold buffer finally drives, walked as scripts/buffer_report.py walks them."""
    def walk(inst, seen):
        found = set()
        for net in outputs.get(inst, []):
            if ports.get(net):
                found.add(('port', net))
            for sink, pin in sinks.get(net, []):
                master = masters[sink]
                if MACRO.match(master):
                    found.add(('macro', f'{sink}/{pin}'))
                elif REGISTER.match(master):
                    found.add(('scan input' if pin == 'SI' else 'register', f'{sink}/{pin}'))
                elif sink not in seen and len(seen) < 64:
                    seen.add(sink)
                    found |= walk(sink, seen)
        return found
    return walk(inst, {inst})


def flop_to_flop_buffers(masters, outputs, sinks, ports):
    chosen = []
    for inst in masters:
        if HOLD_BUFFER.match(inst):
            kinds = {kind for kind, _ in reached(inst, masters, outputs, sinks, ports)}
            if 'macro' not in kinds and 'register' in kinds:
                chosen.append(inst)
    return sorted(chosen, key=lambda name: int(name[4:]))


def clock_branch(inst, masters, drivers, inputs):
    """Clock gate of a register (or None) and the buffers above and below it, back to the tree root."""
    net = inputs[inst].get('CLK')
    gate = None
    above = below = 0
    while net in drivers:
        driver = drivers[net]
        master = masters[driver]
        if driver.startswith(TREE_ROOTS):
            break
        if master.startswith('ICG'):
            gate = driver
            net = inputs[driver].get('CLK')
        elif master.startswith(('BUF', 'INV')):
            if gate:
                above += 1
            else:
                below += 1
            net = inputs[driver].get('A')
        else:
            break
    return gate, above, below


def path_branch(clock_path):
    gate = None
    above = below = 0
    for point in clock_path:
        if not point['pin'].endswith(('/Y', '/GCLK')):
            continue
        if point['instance'].startswith(TREE_ROOTS):
            gate, above, below = None, 0, 0
        elif point['cell'].startswith('ICG'):
            gate = point['instance']
        elif point['cell'].startswith(('BUF', 'INV')):
            if gate:
                below += 1
            else:
                above += 1
    return gate, above, below


def path_figures(path, mode, corner):
    source_clock = path['source_clock_path']
    target_clock = path['target_clock_path']
    source = path['source_path']
    start_cell = source[0]['cell']
    if '/' not in path['startpoint']:
        start_kind = 'port'
    elif MACRO.match(start_cell):
        start_kind = 'macro'
    else:
        start_kind = 'register'
    launch = source_clock[-1]['arrival'] * 1e12 if source_clock else 0.0
    capture = target_clock[-1]['arrival'] * 1e12
    credit = -path['crpr'] * 1e12
    hold_time = -path['margin'] * 1e12
    required = path['required_time'] * 1e12
    arrival = path['data_arrival_time'] * 1e12
    buffers = {}
    entered = None
    for point in source:
        if HOLD_BUFFER.match(point['instance']):
            if point['pin'].endswith('/A'):
                entered = point['arrival']
            elif entered is not None:
                buffers[point['instance']] = (point['arrival'] - entered) * 1e12
    buffer_delay = sum(buffers.values())
    skew = capture - launch - credit
    return {
        'mode': mode,
        'corner': corner,
        'start': path['startpoint'],
        'end': path['endpoint'],
        'start_kind': start_kind,
        'end_kind': 'macro' if MACRO.match(target_clock[-1]['cell']) else 'register',
        'clock': path['target_clock'],
        'launch_branch': path_branch(source_clock) if start_kind == 'register' else None,
        'capture_branch': path_branch(target_clock),
        'launch': launch,
        'capture': capture,
        'skew': skew,
        'nominal_skew': capture / LATE - launch / EARLY,
        'hold_time': hold_time,
        'uncertainty': required - capture - hold_time + credit,
        'own_delay': arrival - launch - buffer_delay,
        'buffers': buffers,
        'buffer_delay': buffer_delay,
        'slack': path['slack'] * 1e12,
        'bare_slack': path['slack'] * 1e12 - buffer_delay,
    }


def read_paths(names, wanted):
    figures = collections.defaultdict(list)
    arrivals = {}
    modes = []
    for name in names:
        mode = None
        with open(name) as handle:
            for number, line in enumerate(handle, 1):
                kind, _, rest = line.partition(' ')
                if kind == 'mode':
                    mode = rest.split()[0]
                    modes.append(mode)
                elif kind == 'path':
                    buffer, corner, text = rest.split(' ', 2)
                    if buffer not in wanted:
                        continue
                    checks = json.loads(text)['checks']
                    if checks:
                        figures[buffer].append(path_figures(checks[0], mode, corner))
                elif kind == 'arrival':
                    pin, corner, clock, early, late = rest.split()
                    if early != '---':
                        arrivals[(mode, corner, pin.rsplit('/', 1)[0])] = (clock, float(early), float(late))
                elif kind != 'end':
                    sys.exit(f'{name}:{number}: line not understood: {line[:80].strip()}')
    return figures, arrivals, modes


def branch_name(branch):
    gate, above, below = branch
    return f'{above} + gate + {below}' if gate else f'{above + below}'


def spread(values):
    values = sorted(values)
    if not values:
        return '-'
    low = values[len(values) // 10]
    high = values[(len(values) * 9) // 10]
    return f'{statistics.median(values):.1f} ({low:.1f} to {high:.1f})'


def group_of(figure):
    capture_gate = figure['capture_branch'][0]
    if figure['end_kind'] == 'macro':
        return 'into a macro input'
    if figure['start_kind'] == 'port':
        return 'port to a gated bank' if capture_gate else 'port to an ungated register'
    if figure['start_kind'] == 'macro':
        return 'macro output to a register'
    launch_gate = figure['launch_branch'][0]
    if launch_gate and launch_gate == capture_gate:
        return 'register to register, same bank'
    if capture_gate and not launch_gate:
        return 'register to register, ungated launch, gated capture'
    return 'register to register, other branches'


def removable(constraints, target, change=None, keep=None):
    """Buffers that every path through them can spare at the target slack, smallest first."""
    active = [item for item in constraints if keep is None or keep(item)]
    room = [item['slack'] - target + (change(item) if change else 0.0) for item in active]
    paths_of = collections.defaultdict(list)
    for index, item in enumerate(active):
        for buffer in item['buffers']:
            paths_of[buffer].append(index)
    taken = set()
    order = sorted(paths_of, key=lambda buffer: min(active[index]['buffers'][buffer] for index in paths_of[buffer]))
    for buffer in order:
        indices = paths_of[buffer]
        if all(room[index] >= active[index]['buffers'][buffer] for index in indices):
            for index in indices:
                room[index] -= active[index]['buffers'][buffer]
            taken.add(buffer)
    return taken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('cut')
    parser.add_argument('paths', nargs='+')
    parser.add_argument('--stage', action='append', default=[], help='NAME=NETLIST of an earlier stage, in order')
    parser.add_argument('--before', help='file of scripts/hold_paths.tcl on the layout that the later stage started from')
    parser.add_argument('--margin', type=float, default=10.0)
    parser.add_argument('--label', default='')
    args = parser.parse_args()

    masters, outputs, drivers, sinks, inputs, ports = read_cut(args.cut)
    buffers = flop_to_flop_buffers(masters, outputs, sinks, ports)
    figures, arrivals, modes = read_paths(args.paths, set(buffers))
    missing = [buffer for buffer in buffers if not figures[buffer]]

    print(f'Hold paths of {args.label or args.cut} in {", ".join(modes)}, generated by scripts/hold_paths.py')
    print()
    print(f'flop to flop hold buffers: {len(buffers)}')
    if args.stage:
        named = []
        for item in args.stage:
            name, _, netlist = item.partition('=')
            with open(netlist) as handle:
                named.append((name, set(re.findall(r'\b(hold\d+) \(', handle.read()))))
        stages = collections.Counter(next((name for name, cells in named if buffer in cells), 'later')
                                     for buffer in buffers)
        for name in [name for name, _ in named] + ['later']:
            print(f'  inserted by {name}: {stages[name]}')
    print()

    if args.before:
        if not args.stage:
            sys.exit('--before needs the netlists of the earlier stages')
        earlier = set().union(*(cells for _, cells in named))
        padded = set()
        for inst in masters:
            if HOLD_BUFFER.match(inst) and inst not in earlier:
                padded |= {pin for kind, pin in reached(inst, masters, outputs, sinks, ports) if kind != 'port'}
        slacks = {}
        with open(args.before) as handle:
            for line in handle:
                if line.startswith('end '):
                    _, pin, _, _, value = line.split()
                    slacks[pin] = min(slacks.get(pin, float(value)), float(value))
        if not slacks:
            sys.exit(f'{args.before}: no ends')
        limit = max(slacks.values())
        print(f'ends of {args.before} up to {limit:.1f} ps of hold slack, and those that a later hold buffer reaches:')
        for low, high in ((None, args.margin), (args.margin, args.margin + 4), (args.margin + 4, args.margin + 8),
                          (args.margin + 8, None)):
            band = [pin for pin, value in slacks.items()
                    if (low is None or value >= low) and (high is None or value < high)]
            label = f'under {high:g} ps' if low is None else f'from {low:g} ps' if high is None else f'{low:g} to {high:g} ps'
            print(f'  {label}: {len(band)} ends, {sum(pin in padded for pin in band)} reached')
        print()

    binding = {buffer: min(figures[buffer], key=lambda figure: figure['slack']) for buffer in buffers if figures[buffer]}
    groups = collections.defaultdict(list)
    for buffer, figure in binding.items():
        groups[group_of(figure)].append((buffer, figure))
    print('groups, by the binding path of each buffer (median, 10th to 90th percentile, in ps):')
    for name in sorted(groups, key=lambda name: -len(groups[name])):
        members = groups[name]
        chosen = [figure for _, figure in members]
        print(f'{name}: {len(members)} buffers, {len(set(f["end"] for f in chosen))} ends, '
              f'{len(set(f["start"] for f in chosen))} starts')
        bound = collections.Counter(f'{f["mode"]} {f["corner"]}' for f in chosen)
        print('  binding mode and corner: ' + ', '.join(f'{key} {count}' for key, count in bound.most_common()))
        launches = collections.Counter(branch_name(f['launch_branch']) if f['launch_branch'] else f['start_kind']
                                       for f in chosen)
        captures = collections.Counter(branch_name(f['capture_branch']) for f in chosen)
        print('  launch branch: ' + ', '.join(f'{key} ({count})' for key, count in launches.most_common(4)))
        print('  capture branch: ' + ', '.join(f'{key} ({count})' for key, count in captures.most_common(4)))
        for label, key in (('launch clock, early', 'launch'), ('capture clock, late', 'capture'),
                           ('skew after CRPR', 'skew'), ('  of it at nominal delay', 'nominal_skew'),
                           ('library hold time', 'hold_time'), ('uncertainty', 'uncertainty'),
                           ('own data delay', 'own_delay'), ('hold buffer delay', 'buffer_delay'),
                           ('slack', 'slack'), ('slack without the buffers', 'bare_slack')):
            print(f'  {label}: {spread(f[key] for f in chosen)}')
        modes_read = collections.defaultdict(list)
        for buffer, _ in members:
            for figure in figures[buffer]:
                modes_read[(figure['mode'], figure['corner'])].append(figure['bare_slack'])
        print('  slack without the buffers by mode and corner: '
              + ', '.join(f'{mode} {corner} {statistics.median(values):.1f}'
                          for (mode, corner), values in sorted(modes_read.items())))
        counts = collections.Counter(len(f['buffers']) for f in chosen)
        print('  hold buffers on the binding path: ' + ', '.join(f'{key} ({counts[key]})' for key in sorted(counts)))
        print('  first ends: ' + ', '.join(sorted(set(f['end'] for f in chosen))[:3]))
    print()

    # clock arrival by branch, in each mode and corner
    branches = {}
    for inst, master in masters.items():
        if REGISTER.match(master) and not master.startswith('ICG') and 'CLK' in inputs[inst]:
            branches[inst] = clock_branch(inst, masters, drivers, inputs)
    nominal = {}
    print('clk_mc register clock arrival (mean, ps; nominal is the mean of early and late without the derates):')
    for mode, corner in [(mode, corner) for mode in modes for corner in ('fast', 'slow')]:
        kinds = collections.defaultdict(list)
        gates = collections.defaultdict(list)
        for inst, branch in branches.items():
            found = arrivals.get((mode, corner, inst))
            if not found or found[0] not in MC_CLOCKS:
                continue
            _, early, late = found
            value = (early / EARLY + late / LATE) / 2
            kinds[('gated' if branch[0] else 'ungated', branch_name(branch))].append((early, late, value))
            gates[branch[0]].append(value)
        ungated = statistics.mean(gates[None]) if gates[None] else 0.0
        everyone = statistics.mean(value for values in gates.values() for value in values)
        nominal[(mode, corner)] = {
            'ungated': ungated,
            'all': everyone,
            'gates': {gate: statistics.mean(values) for gate, values in gates.items() if gate},
        }
        for key in sorted(kinds):
            values = kinds[key]
            print(f'  {mode} {corner} {key[0]} {key[1]}: {len(values)} registers, '
                  f'early {statistics.mean(v[0] for v in values):.1f}, late {statistics.mean(v[1] for v in values):.1f}, '
                  f'nominal {statistics.mean(v[2] for v in values):.1f}')
        offsets = [value - ungated for value in nominal[(mode, corner)]['gates'].values()]
        print(f'  {mode} {corner} gated branches against the ungated mean {ungated:.1f}: {len(offsets)} gates, '
              f'{spread(offsets)}; mean of all registers {everyone:.1f}')
    print()

    # levers, as buffers that the binding paths could spare
    constraints = [figure for buffer in buffers for figure in figures[buffer]]
    baseline = removable(constraints, args.margin)
    print('buffers that the read paths could spare, by path delays without timing again '
          f'(change against the margin of {args.margin:g} ps in brackets):')
    print(f'  at the margin of {args.margin:g} ps: {len(baseline)} of {len(buffers)}')
    for margin in MARGINS:
        spared = removable(constraints, margin)
        print(f'  at a margin of {margin:g} ps: {len(spared)} ({len(spared) - len(baseline):+d})')

    def balanced(figure):
        table = nominal[(figure['mode'], figure['corner'])]
        capture_gate = figure['capture_branch'][0]
        capture_shift = table['ungated'] - table['gates'][capture_gate] if capture_gate in table['gates'] else 0.0
        launch_shift = 0.0
        if figure['start_kind'] == 'port' and figure['clock'] in MC_CLOCKS:
            launch_shift = table['ungated'] - table['all']
        elif figure['start_kind'] == 'register':
            launch_gate = figure['launch_branch'][0]
            if launch_gate in table['gates']:
                launch_shift = table['ungated'] - table['gates'][launch_gate]
        return EARLY * launch_shift - LATE * capture_shift

    spared = removable(constraints, args.margin, change=balanced)
    print(f'  with every gated branch at the ungated mean arrival: {len(spared)} ({len(spared) - len(baseline):+d})')
    spared = removable(constraints, args.margin,
                       keep=lambda figure: not (figure['mode'] == 'scan_shift' and figure['start_kind'] == 'port'))
    print(f'  without the port paths of scan_shift: {len(spared)} ({len(spared) - len(baseline):+d})')

    if missing:
        sys.exit(f'{len(missing)} flop to flop hold buffers without a path, the first {missing[0]}')


if __name__ == '__main__':
    main()
