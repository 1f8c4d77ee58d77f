#!/usr/bin/env python3
"""Write the ECO's target netlist: the resynthesized netlist with the frozen layout's scan structure.

The flops that the layout swapped for scan flops are swapped in the same way, each scan input is fed
from the same predecessor as in the layout, the scan outputs get their gates back, and registers that
only the new netlist has join the chain of the layout register whose name is nearest to theirs.
"""
import argparse
import os
import re
import sys
from collections import defaultdict

CELL = re.compile(r'^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule'}


def lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and pin and words[1] == 'OUTPUT':
                outputs[macro].add(pin)
    return outputs


def clean(name):
    return name.strip().lstrip('\\').strip()


def parse(text):
    cells = {}
    for match in CELL.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        cells[clean(name)] = (master, {pin: net.strip() for pin, net in PIN.findall(body)}, match.span())
    return cells


def instance_name(name):
    return name if re.fullmatch(r'[A-Za-z_][\w$]*', name) else '\\' + name + ' '


def verilog_name(name):
    """A net as the netlist writes it: escaped names keep their closing space, bus bits stay bit selects."""
    name = name.strip()
    return name + ' ' if name.startswith('\\') else name


def scan_chains(layout, outputs):
    """Each scan flop's predecessor in the layout, traced back through buffers to a flop or a port."""
    driver = {}
    for name, (master, pins, _) in layout.items():
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[clean(net)] = name

    def source(net):
        net = clean(net)
        seen = 0
        inverted = False
        while net in driver:
            master, pins, _ = layout[driver[net]]
            if master.startswith('SDF'):
                return driver[net], inverted
            if master.startswith('INV'):
                inverted = not inverted
            elif not (master.startswith('BUF') or master.startswith('HB')) or seen > 64:
                sys.exit(f'eco target: scan path through {driver[net]} ({master}) is neither buffer nor inverter')
            net = clean(pins['A'])
            seen += 1
        return 'PORT:' + net, inverted

    predecessor = {}
    for name, (master, pins, _) in layout.items():
        if master.startswith('SDF'):
            predecessor[name] = source(pins['SI'])
    ends = {}
    for name, (master, pins, _) in layout.items():
        match = re.fullmatch(r'scan_out_gate_(\d+)', name)
        if match:
            ends[int(match.group(1))] = source(pins['A'])
    return predecessor, ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--synth', required=True, help='resynthesized netlist')
    parser.add_argument('--layout', required=True, help='netlist of the frozen layout')
    parser.add_argument('--swaps', required=True, help='flow setting scan_swaps: plain and scan master, in pairs')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    lef = os.environ['FLOW_HOME'] + '/platforms/asap7/lef/'
    outputs = lef_outputs([lef + 'asap7sc7p5t_28_R_1x_220121a.lef', lef + 'asap7sc7p5t_28_SL_1x_220121a.lef',
                           lef + 'fakeram_256x128.lef', lef + 'fakeregfile_64x64.lef'])
    words = args.swaps.split()
    swaps = dict(zip(words[0::2], words[1::2]))

    synth_text = open(args.synth).read()
    synth = parse(synth_text)
    layout = parse(open(args.layout).read())
    predecessor, ends = scan_chains(layout, outputs)

    # registers of the new netlist that the layout lacks join the chain of the nearest layout register
    inverted = {flop: flag for flop, (source, flag) in predecessor.items()}
    inverted.update({f'scan_out_gate_{index}': flag for index, (source, flag) in ends.items()})
    predecessor = {flop: source for flop, (source, flag) in predecessor.items()}
    ends = {index: source for index, (source, flag) in ends.items()}
    new_flops = sorted(name for name, (master, _, _) in synth.items() if master in swaps and name not in layout)
    scan_flops = sorted(predecessor)
    successor = {source: flop for flop, source in predecessor.items()}
    for index, end in ends.items():
        successor[end] = f'scan_out_gate_{index}'
    inserted = defaultdict(list)
    for flop in new_flops:
        anchor = max(scan_flops, key=lambda other: (len(os.path.commonprefix([flop, other])), other))
        inserted[anchor].append(flop)
    for anchor, flops in inserted.items():
        chain = [anchor] + flops
        after = successor[anchor]
        for before, flop in zip(chain, chain[1:]):
            predecessor[flop] = before
        if after.startswith('scan_out_gate_'):
            ends[int(after.rsplit('_', 1)[1])] = chain[-1]
        else:
            predecessor[after] = chain[-1]
        print(f'eco target: {len(flops)} new registers after {anchor}, before {after}')

    missing = [flop for flop in predecessor if flop not in synth]
    if missing:
        sys.exit(f'eco target: {len(missing)} scan flops of the layout are not in the new netlist, such as {missing[0]}')

    # an inverted link takes an inverter of the new netlist on the same output, or a new one
    inverter_of = {}
    for name, (master, pins, _) in synth.items():
        if master.startswith('INV') and 'A' in pins:
            inverter_of.setdefault(clean(pins['A']), pins['Y'])
    added = []

    def scan_net(source, sink):
        if source.startswith('PORT:'):
            net = source[5:]
        else:
            net = synth[source][1]['QN']
        if not inverted.get(sink, False):
            return net
        if clean(net) not in inverter_of:
            inverter_of[clean(net)] = f'eco_scan_link_{len(added)}'
            added.append(f'  INVx1_ASAP7_75t_R eco_scan_inverter_{len(added)} (\n    .A({verilog_name(net)}),\n'
                         f'    .Y({inverter_of[clean(net)]})\n  );')
        return inverter_of[clean(net)]

    # edits, from the end of the text so that spans stay valid
    edits = []
    for flop, source in predecessor.items():
        master, pins, span = synth[flop]
        if master not in swaps:
            sys.exit(f'eco target: {flop} is {master} in the new netlist, which has no scan twin')
        connections = ',\n'.join(f'    .{pin}({verilog_name(net)})' for pin, net in list(pins.items()) +
                                 [('SE', 'scan_en'), ('SI', scan_net(source, flop))])
        edits.append((span, f'  {swaps[master]} {instance_name(flop)} (\n{connections}\n  );'))
    drivers = {}
    for name, (master, pins, span) in synth.items():
        for pin, net in pins.items():
            if pin in outputs[master] and clean(net).startswith('scan_out['):
                drivers[clean(net)] = (name, span)
    for index, end in ends.items():
        name, span = drivers[f'scan_out[{index}]']
        edits.append((span, f'  AND2x2_ASAP7_75t_R scan_out_gate_{index} (\n    .A({verilog_name(scan_net(end, f"scan_out_gate_{index}"))}),\n'
                            f'    .B(test_mode),\n    .Y(scan_out[{index}])\n  );'))
    if added:
        wires = ''.join(f'  wire eco_scan_link_{index};\n' for index in range(len(added)))
        end = synth_text.rindex('endmodule')
        edits.append(((end, end), wires + '\n'.join(added) + '\n'))
    edits.sort(reverse=True)
    text = synth_text
    for (start, end), replacement in edits:
        text = text[:start] + replacement + text[end:]
    # anonymous gates get names of their own, so that none takes the name of another layout cell
    text = re.sub(r'^(\s*[A-Za-z][A-Za-z0-9_]*\s+)_(\d+)_(\s*\()', r'\1eco_gate_\2\3', text, flags=re.M)
    open(args.out, 'w').write(text)
    print(f'eco target: {len(predecessor)} scan flops in {len(ends)} chains, {len(new_flops)} new, '
          f'{sum(inverted.values())} inverted links, {len(added)} inverters added, written to {args.out}')


if __name__ == '__main__':
    main()
