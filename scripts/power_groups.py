#!/usr/bin/env python3
"""Power of a layout by group, from sign-off's power check.

Reads sign-off's power/instances.tsv and the activity and macro views of the same run, and the
connectivity that flow/cut_dump.tcl writes from the same layout. Groups: each macro, with the
energy of each of its clock pins at the pin's toggle rate; the clock tree (buffers and inverters on
clock nets, the two muxes and the scan clock entry); the bank clock gates and the macro clock gates;
registers behind a clock gate and the others; hold buffers and port delay cells; the rest.

Usage: power_groups.py SIGNOFF_OUT CUT [--label NAME]
"""

import argparse
import collections
import json
import os
import re
import sys

REGISTER = re.compile(r'^(DFF|SDF|DHL|DLL)')
GATE = re.compile(r'^ICG')
MACRO = re.compile(r'^(fakeram|fakeregfile)')
TREE_CELL = re.compile(r'^(BUF|INV)')
HOLD = re.compile(r'^hold\d+$')
PORT_DELAY = re.compile(r'^port_delay_\d+$')
MUXES = ('u_clk_mux/', 'u_clk_tmux/')
CLOCK_PINS = ('clk', 'rclk', 'wclk')
KINDS = ('internal', 'switching', 'leakage', 'clock', 'sequential', 'combinational', 'macro')


def fail(message):
    sys.exit(f'POWER GROUPS FAIL: {message}')


def read_cut(name):
    sigtype = {}
    master = {}
    driver = {}
    clock_input = {}
    macro_clock_nets = collections.defaultdict(dict)
    with open(name) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == 'N' and len(words) == 3:
                sigtype[words[1]] = words[2]
            elif words[0] == 'P' and len(words) == 7:
                _, inst, cell, pin, direction, net, _x = words
                master[inst] = cell
                if direction == 'OUTPUT':
                    driver[net] = inst
                elif pin in ('CLK', 'A') or pin in CLOCK_PINS:
                    clock_input[(inst, pin)] = net
                if MACRO.match(cell) and pin in CLOCK_PINS:
                    macro_clock_nets[inst][pin] = net
            elif words[0] in ('C', 'B'):
                continue
            else:
                fail(f'{name}:{number}: unparsed line')
    return sigtype, master, driver, clock_input, macro_clock_nets


def gated(inst, master, driver, clock_input):
    # back from the clock pin through the tree's buffers to the first other cell
    net = clock_input.get((inst, 'CLK'))
    for _ in range(64):
        source = driver.get(net)
        if source is None:
            return False
        if GATE.match(master[source]):
            return True
        if not TREE_CELL.match(master[source]):
            return False
        net = clock_input.get((source, 'A'))
    return False


def read_activity(name):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(name) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                activity[match.group(1).replace('\\', '')] = float(match.group(2))
    if not activity:
        fail(f'{name} holds no activity')
    return activity


def clock_pin_energies(folder):
    # energy per transition of each macro clock pin, in pJ, from the views that the power check read
    energies = {}
    for name in sorted(os.listdir(folder)):
        if not re.match(r'^macro\d+\.lib$', name):
            continue
        text = open(os.path.join(folder, name)).read()
        cell = re.search(r'cell\s*\(\s*"?(\w+)"?\s*\)', text).group(1)
        for pin in CLOCK_PINS:
            block = re.search(r'pin\s*\(\s*%s\s*\)\s*\{(.*?)\n    \}' % pin, text, re.S)
            if not block:
                continue
            values = re.findall(r'(rise|fall)_power\s*\(\w+\)\s*\{[^}]*?values\s*\(\s*"([^"]+)"', block.group(1), re.S)
            if len(values) != 2:
                fail(f'{name}: pin {pin} has no rise and fall energy')
            energies[(cell, pin)] = {kind: max(float(value) for value in numbers.split(',')) for kind, numbers in values}
    if not energies:
        fail(f'no macro views in {folder}')
    return energies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('signoff')
    parser.add_argument('cut')
    parser.add_argument('--label', default='')
    args = parser.parse_args()

    table = os.path.join(args.signoff, 'power', 'instances.tsv')
    sigtype, master, driver, clock_input, macro_clock_nets = read_cut(args.cut)
    activity = read_activity(os.path.join(args.signoff, 'activity', 'activity.tcl'))
    energies = clock_pin_energies(os.path.join(args.signoff, 'power'))

    groups = collections.defaultdict(lambda: [0, 0.0])
    macros = {}
    total = 0.0
    rows = 0
    with open(table) as handle:
        header = handle.readline().split()
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            fail(f'{table}: unexpected header {header}')
        for number, line in enumerate(handle, 2):
            words = line.rstrip('\n').split('\t')
            if len(words) != 6:
                fail(f'{table}:{number}: unparsed line')
            inst, cell = words[0], words[1]
            power = float(words[5]) * 1e3
            total += power
            rows += 1
            if MACRO.match(cell):
                macros[inst] = (cell, power)
                group = 'macros'
            elif inst.startswith(MUXES) or inst.startswith('scan_clk_entry'):
                group = 'clock muxes and scan clock entry'
            elif TREE_CELL.match(cell) and sigtype.get(clock_input.get((inst, 'A'), ''), '') == 'CLOCK':
                group = 'clock tree buffers'
            elif GATE.match(cell):
                group = 'macro clock gates' if inst.rsplit('/', 2)[-2] in ('u_clock_gate', 'u_write_gate', 'u_read_gate') \
                    else 'bank clock gates'
            elif REGISTER.match(cell):
                group = 'registers behind a clock gate' if gated(inst, master, driver, clock_input) \
                    else 'registers on the free tree'
            elif HOLD.match(inst):
                group = 'hold buffers'
            elif PORT_DELAY.match(inst):
                group = 'port delay cells'
            else:
                group = 'the rest'
            groups[group][0] += 1
            groups[group][1] += power
    if not rows:
        fail(f'{table} is empty')

    report = json.load(open(os.path.join(args.signoff, 'report.json')))
    figures = report.get('figures', {})

    print(f'Power of {args.label} by group, generated by scripts/power_groups.py from {args.signoff}')
    print()
    if 'power_mw' not in figures:
        fail('report.json has no power_mw')
    print(f'power_mw {figures["power_mw"]:.3f}; instance table {total:.3f} mW over {rows} instances, fill and taps '
          f'included; the remaining {figures["power_mw"] - total:.3f} mW is the macros\' own power that sign-off adds '
          f'from the limits (power.macro_mw)')
    missing = [kind for kind in KINDS if kind + '_power_mw' not in figures]
    if missing:
        fail(f'report.json has no figure for {", ".join(missing)}')
    print('by kind, mW: ' + ', '.join(f'{kind} {figures[kind + "_power_mw"]:.3f}' for kind in KINDS))
    print()
    print(f'{"group":40} {"cells":>7} {"mW":>8}')
    for group in ('macros', 'clock muxes and scan clock entry', 'clock tree buffers', 'bank clock gates',
                  'macro clock gates', 'registers behind a clock gate', 'registers on the free tree',
                  'hold buffers', 'port delay cells', 'the rest'):
        count, power = groups.get(group, (0, 0.0))
        print(f'{group:40} {count:7d} {power:8.3f}')
    print()
    print(f'{"macro (table, limits excluded)":34} {"mW":>7}  clock pins: transitions per ns, mW')
    pin_total = 0.0
    for inst in sorted(macros):
        cell, power = macros[inst]
        parts = []
        for pin in CLOCK_PINS:
            if pin not in macro_clock_nets.get(inst, {}):
                continue
            key = f'{inst}/{pin}'.replace('/', '.')
            if key not in activity:
                fail(f'no activity for the pin {inst}/{pin}')
            energy = energies.get((cell, pin))
            if energy is None:
                fail(f'no clock energy for {cell}/{pin}')
            rate = activity[key]
            # half the transitions rise and half fall
            pin_mw = rate / 2 * (energy['rise'] + energy['fall']) * 1e-12 * 1e3
            pin_total += pin_mw
            parts.append(f'{pin} {rate * 1e-9:.3f}, {pin_mw:.3f}')
        print(f'{inst:34} {power:7.3f}  {"; ".join(parts)}')
    print(f'{"clock pins in all":34} {pin_total:7.3f}')


if __name__ == '__main__':
    main()
