#!/usr/bin/env python3
"""Count the cells that an ECO added and removed by unit: the unit of the registers, macros and ports that
each cell feeds, through the logic between them."""
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from eco_target import clean, lef_outputs, parse  # noqa: E402


def units_fed(cells, outputs, names):
    loads = collections.defaultdict(list)
    for name, (master, pins, _) in cells.items():
        for pin, net in pins.items():
            if pin not in outputs[master]:
                loads[clean(net)].append(name)

    def sequential(master):
        return master.startswith(('SDF', 'DFF', 'ICG', 'fake', 'DLL', 'DHL'))

    counts = collections.Counter()
    for start in names:
        if start not in cells:
            continue
        seen, queue, units = {start}, [start], set()
        while queue:
            master, pins, _ = cells[queue.pop()]
            for pin, net in pins.items():
                if pin not in outputs[master]:
                    continue
                net = clean(net)
                if not loads[net]:
                    units.add('ports')
                for load in loads[net]:
                    if sequential(cells[load][0]):
                        units.add(load.split('/')[0] if '/' in load else 'top')
                    elif load not in seen:
                        seen.add(load)
                        queue.append(load)
        counts[', '.join(sorted(units)) or 'nothing'] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True, help='netlist of the frozen layout')
    parser.add_argument('--final', required=True, help='netlist after the ECO stage')
    parser.add_argument('--added', required=True)
    parser.add_argument('--removed', required=True)
    args = parser.parse_args()
    lef = os.environ['FLOW_HOME'] + '/platforms/asap7/lef/'
    outputs = lef_outputs([lef + 'asap7sc7p5t_28_R_1x_220121a.lef', lef + 'asap7sc7p5t_28_SL_1x_220121a.lef',
                           lef + 'fakeram_256x128.lef', lef + 'fakeregfile_64x64.lef'])
    for label, netlist, listing in (('added', args.final, args.added), ('removed', args.start, args.removed)):
        names = [clean(line.replace('\\', '')) for line in open(listing) if line.strip()]
        cells = parse(open(netlist).read())
        for unit, count in sorted(units_fed(cells, outputs, names).items(), key=lambda item: -item[1]):
            print(f'{label:8} {count:5}  feeds {unit}')


if __name__ == '__main__':
    main()
