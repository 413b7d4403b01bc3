#!/usr/bin/env python3
import argparse
import fnmatch
import json
import sys

BOXES = ('fakeram7_256x32', 'fakeregfile_128x64', 'fakeram7_64x28')
GATE = 'ICGx1_ASAP7_75t_R'
STATE = ('$dff', '$dlatch', '$ff', '$adff', '$sdff', '$dffe', '$sdffe', '$sdffce', '$adffe', '$aldff', '$dffsr')

parser = argparse.ArgumentParser()
parser.add_argument('source')
parser.add_argument('target')
parser.add_argument('harness')
parser.add_argument('--phased', action='store_true', help='both clock edges, with the clock toggled at every step')
parser.add_argument('--cut', action='append', default=[])
parser.add_argument('--free', action='append', default=[])
parser.add_argument('--constant', action='append', default=[], help='PORT=VALUE, an input held still')
parser.add_argument('--reset-cycles', type=int, default=1, help='the shortest reset after the first')
options = parser.parse_args()
constants = dict(item.split('=') for item in options.constant)

design = json.load(open(options.source))
miter = design['modules']['miter']
cells = miter['cells']
ports = miter['ports']
next_bit = 1 + max(bit for net in miter['netnames'].values() for bit in net['bits'] if isinstance(bit, int))
renamed = {}


def new_bits(count):
    global next_bit
    bits = list(range(next_bit, next_bit + count))
    next_bit += count
    return bits


def rename(bits):
    return [renamed.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]


def rename_everywhere(inputs_only=False):
    for cell in cells.values():
        cell['connections'] = {pin: rename(bits) if not inputs_only or cell['port_directions'][pin] == 'input' else bits
                               for pin, bits in cell['connections'].items()}
    if not inputs_only:
        for net in miter['netnames'].values():
            net['bits'] = rename(net['bits'])
    for port in ports.values():
        if not inputs_only or port['direction'] == 'output':
            port['bits'] = rename(port['bits'])


def side_of(name):
    for side in ('gold', 'gate'):
        if name.startswith(side + '.') or name.startswith('$flatten\\' + side + '.'):
            return side
    return None


def outputs_of(cell):
    return [pin for pin, direction in cell['port_directions'].items() if direction == 'output']


def inputs_of(cell):
    return [pin for pin, direction in cell['port_directions'].items() if direction == 'input']


compared = []

# the original's macro boxes serve both sides, and each pair's input pins are compared
pairs = []
for name in sorted(cells):
    cell = cells[name]
    if cell['type'] in BOXES and side_of(name) == 'gate':
        partner = 'gold.' + name[len('gate.'):]
        for pin in outputs_of(cell):
            renamed.update(zip(cell['connections'][pin], cells[partner]['connections'][pin]))
        pairs.append((name, partner))
rename_everywhere()
for index, (name, partner) in enumerate(pairs):
    mine = cells.pop(name)
    gold = cells.pop(partner)
    ports[f'box_gold_{index}'] = {'direction': 'output', 'bits': sum((gold['connections'][p] for p in inputs_of(gold)), [])}
    ports[f'box_gate_{index}'] = {'direction': 'output', 'bits': sum((mine['connections'][p] for p in inputs_of(gold)), [])}
    ports[f'in_box_{index}'] = {'direction': 'input', 'bits': sum((gold['connections'][p] for p in outputs_of(gold)), [])}
    compared.append((f'box_gold_{index}', f'box_gate_{index}'))

# one clock: the flip-flops behind a clock gate on clk take its enable
if not options.phased:
    clock = ports['in_clk']['bits'][0]
    for name in [name for name, cell in cells.items() if cell['type'] == GATE]:
        gate = cells.pop(name)
        pins = gate['connections']
        if pins['CLK'][0] != clock:
            sys.exit(f'{name}: a clock gate that is not on clk needs --phased')
        enable = new_bits(1)
        cells[name + '.enable'] = {
            'type': '$or', 'port_directions': {'A': 'input', 'B': 'input', 'Y': 'output'},
            'parameters': {'A_SIGNED': 0, 'B_SIGNED': 0, 'A_WIDTH': 1, 'B_WIDTH': 1, 'Y_WIDTH': 1},
            'attributes': {}, 'connections': {'A': pins['ENA'], 'B': pins['SE'], 'Y': enable}}
        for flop_name, flop in list(cells.items()):
            if flop['type'] not in STATE or flop['connections'].get('CLK') != pins['GCLK']:
                continue
            polarity = flop['parameters'].get('CLK_POLARITY', 1)
            if flop['type'] != '$dff' or (int(polarity, 2) if isinstance(polarity, str) else polarity) == 0:
                sys.exit(f'{flop_name}: only plain rising-edge flip-flops can take a clock gate\'s enable')
            width = len(flop['connections']['D'])
            held = new_bits(width)
            cells[flop_name + '.hold'] = {
                'type': '$mux', 'port_directions': {'A': 'input', 'B': 'input', 'S': 'input', 'Y': 'output'},
                'parameters': {'WIDTH': width}, 'attributes': {},
                'connections': {'A': flop['connections']['Q'], 'B': flop['connections']['D'], 'S': enable, 'Y': held}}
            flop['connections']['D'] = held
            flop['connections']['CLK'] = [clock]

# a cut flip-flop is shared too, and both next values are compared, so the cut stays proved
flop_by_output = {tuple(cell['connections']['Q']): name for name, cell in cells.items() if cell['type'] in ('$dff', '$dlatch')}
cut_pairs = []
for pattern in options.cut:
    found = 0
    for net_name, net in sorted(miter['netnames'].items()):
        if not net_name.startswith('gold.') or not fnmatch.fnmatchcase(net_name[5:], pattern):
            continue
        mine = miter['netnames'].get('gate.' + net_name[5:])
        pair = (flop_by_output.get(tuple(net['bits'])), flop_by_output.get(tuple(mine['bits'])) if mine else None)
        if None not in pair and pair not in cut_pairs:
            cut_pairs.append(pair)
            found += 1
    if not found:
        sys.exit(f'--cut {pattern}: no flip-flop of that name on both sides')
for index, (gold_name, gate_name) in enumerate(cut_pairs):
    gold = cells[gold_name]
    mine = cells.pop(gate_name)
    ports[f'cut_gold_{index}'] = {'direction': 'output', 'bits': list(gold['connections']['D'])}
    ports[f'cut_gate_{index}'] = {'direction': 'output', 'bits': list(mine['connections']['D'])}
    compared.append((f'cut_gold_{index}', f'cut_gate_{index}'))
    renamed = dict(zip(mine['connections']['Q'], gold['connections']['Q']))
    rename_everywhere()

# cells of the second design that match the original's in structure are replaced by them;
# flip-flops are matched by the largest bisimulation from equal start values
driver = {}
for name, cell in cells.items():
    for pin in outputs_of(cell):
        for position, bit in enumerate(cell['connections'][pin]):
            if isinstance(bit, int):
                driver[bit] = (name, pin, position)
start_values = {}
for net in miter['netnames'].values():
    if 'init' in net.get('attributes', {}):
        for bit, value in zip(net['bits'], reversed(net['attributes']['init'])):
            start_values[bit] = value
table = {}


def intern(key):
    return table.setdefault(key, len(table))


def shape(cell):
    return (cell['type'], json.dumps(cell['parameters'], sort_keys=True))


state_class = {name: intern(('state',) + shape(cell) + (tuple(start_values.get(bit, 'x') for bit in cell['connections']['Q']),))
               for name, cell in cells.items() if cell['type'] in STATE}
sys.setrecursionlimit(200000)
memo = {}


def cell_id(name):
    if name in state_class:
        return state_class[name]
    if name not in memo:
        memo[name] = intern(shape(cells[name]) + pin_ids(cells[name]))
    return memo[name]


def bit_id(bit):
    if not isinstance(bit, int) or bit not in driver:
        return ('shared', bit)
    name, pin, position = driver[bit]
    return (cell_id(name), pin, position)


def pin_ids(cell):
    return tuple((pin, tuple(bit_id(bit) for bit in cell['connections'][pin])) for pin in sorted(inputs_of(cell)))


while True:
    memo = {}
    refined = {name: intern(('next', state_class[name]) + pin_ids(cells[name])) for name in state_class}
    settled = len(set(refined.values())) == len(set(state_class.values()))
    state_class = refined
    if settled:
        break
memo = {}
original = {}
for name in cells:
    if side_of(name) == 'gold':
        original.setdefault(cell_id(name), name)
renamed = {}
shared = 0
for name in [name for name in cells if side_of(name) == 'gate']:
    partner = original.get(cell_id(name))
    if partner is None:
        continue
    mine = cells.pop(name)
    for pin in outputs_of(mine):
        renamed.update((bit, other) for bit, other in zip(mine['connections'][pin], cells[partner]['connections'][pin])
                       if isinstance(bit, int))
    shared += 1
rename_everywhere()
left = sum(1 for name in cells if side_of(name) == 'gate')
print(f'miter: {len(cut_pairs)} flip-flops cut, {shared} cells shared, {left} of the second design left')

# a free wire loses its driver and becomes an input, so the proof holds for any value there
driven = set(driver) | set(bit for name, cell in cells.items() for pin in outputs_of(cell)
                            for bit in cell['connections'][pin] if isinstance(bit, int))
freed = 0
for pattern in options.free:
    names = [name for name in sorted(miter['netnames']) if name.startswith('gold.') and fnmatch.fnmatchcase(name[5:], pattern)]
    if not names:
        sys.exit(f'--free {pattern}: no such wire')
    for net_name in names:
        old = [bit for bit in miter['netnames'][net_name]['bits'] if isinstance(bit, int)]
        if not old or any(bit not in driven for bit in old):
            continue
        fresh = new_bits(len(old))
        renamed = dict(zip(old, fresh))
        rename_everywhere(inputs_only=True)
        ports[f'in_free_{freed}'] = {'direction': 'input', 'bits': fresh}
        freed += 1
print(f'miter: {freed} wires free')

json.dump(design, open(options.target, 'w'))

# harness: reset for 9 cycles, then every input free
inputs = [(name, len(port['bits'])) for name, port in ports.items()
          if port['direction'] == 'input' and name not in ('in_clk', 'in_rst_n')]
for name in constants:
    if 'in_' + name not in ports:
        sys.exit(f'--constant {name}: no such input')
width = sum(size for name, size in inputs if name[3:] not in constants) + 1
reset = width - 1
lines = []
if options.phased:
    lines += [f'module harness (input wire [{width - 1}:0] free, output wire bad);',
              '  reg clock = 1\'b0;',
              '  reg [3:0] reset_count = 4\'d0;',
              f'  reg [{width - 1}:0] held = {width}\'d0;',
              '  always @($global_clock) begin',
              '    clock <= !clock;',
              '    if (!clock) begin',
              '      held <= free;',
              '      if (reset_count != 4\'d9) reset_count <= reset_count + 4\'d1;',
              f'      else if (!free[{reset}]) reset_count <= 4\'d{10 - options.reset_cycles};',
              '    end',
              '  end']
else:
    lines += [f'module harness (input wire clock, input wire [{width - 1}:0] free, output wire bad);',
              '  reg [3:0] reset_count = 4\'d0;',
              f'  wire [{width - 1}:0] held = free;',
              '  always @(posedge clock) begin',
              '    if (reset_count != 4\'d9) reset_count <= reset_count + 4\'d1;',
              f'    else if (!held[{reset}]) reset_count <= 4\'d{10 - options.reset_cycles};',
              '  end']
connections = ['.in_clk(clock)', f'.in_rst_n(reset_count == 4\'d9 ? held[{reset}] : 1\'b0)']
offset = 0
for name, size in inputs:
    if name[3:] in constants:
        connections.append(f'.{name}({size}\'d{constants[name[3:]]})')
    else:
        connections.append(f'.{name}(held[{offset + size - 1}:{offset}])')
        offset += size
differences = ['trigger']
lines.append('  wire trigger;')
for gold, mine in compared:
    size = len(ports[gold]['bits'])
    lines.append(f'  wire [{size - 1}:0] {gold}, {mine};')
    connections += [f'.{gold}({gold})', f'.{mine}({mine})']
    differences.append(f'({gold} != {mine})')
lines.append('  miter u_miter (%s);' % ', '.join(connections + ['.trigger(trigger)']))
lines.append('  assign bad = %s;' % ' | '.join(differences))
lines.append('endmodule')
open(options.harness, 'w').write('\n'.join(lines) + '\n')
