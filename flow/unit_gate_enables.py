#!/usr/bin/env python3
"""Move the enabled registers behind the unit clock gates onto core_clk.

Each flip-flop clocked by a unit gate's GCLK that has an enable of its own is
clocked from the gate's CLK instead, and its enable becomes the gate's ENA
AND its own. A reset-over-enable flop becomes enable-over-reset, with its
reset ORed into the enable. Yosys's clockgate then gives each such enable one
gate from the root clock, so no gate hangs below another.
"""

import argparse
import re
import sys

FLOP_TYPE = re.compile(r'^\$_(DFFE|SDFFE|SDFFCE)_([PN])([PN]?)([01]?)([PN])_$')
PLAIN_TYPE = re.compile(r'^\$_(DFF|SDFF)_([PN])([PN]?)([01]?)_$')


def fail(message):
    print(f'unit_gate_enables: {message}', file=sys.stderr)
    sys.exit(1)


def parse_cells(lines, start, end):
    cells = []
    index = start
    while index < end:
        text = lines[index].strip()
        if text.startswith('cell '):
            fields = text.split()
            cell = {'type': fields[1], 'name': fields[2], 'line': index, 'ports': {}}
            index += 1
            while lines[index].strip() != 'end':
                port_text = lines[index].strip()
                if port_text.startswith('connect '):
                    _, port, signal = port_text.split(None, 2)
                    cell['ports'][port] = (index, signal)
                index += 1
            cells.append(cell)
        index += 1
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--gate', action='append', required=True, dest='gates')
    parser.add_argument('--min-group', type=int, default=1,
                        help='move only enables shared by at least this many registers')
    parser.add_argument('--fold', action='store_true',
                        help='also move the registers without an enable, with the unit enable as theirs')
    parser.add_argument('input')
    parser.add_argument('output')
    args = parser.parse_args()

    lines = open(args.input).read().split('\n')

    # Top module
    top = [i for i, line in enumerate(lines) if line == f'module \\{args.top}']
    if len(top) != 1:
        fail(f'expected one module {args.top}, found {len(top)}')
    start = top[0]
    end = next(i for i in range(start + 1, len(lines)) if lines[i] == 'end')
    cells = parse_cells(lines, start + 1, end)

    # Unit gates
    gates = {}
    for name in args.gates:
        matches = [c for c in cells if c['name'] == '\\' + name]
        if len(matches) != 1 or not matches[0]['type'].startswith('\\ICG'):
            fail(f'no clock gate {name}')
        ports = matches[0]['ports']
        gates[ports['\\GCLK'][1]] = (name, ports['\\CLK'][1], ports['\\ENA'][1])

    # New cells, one for each distinct function
    new_wires = []
    new_cells = []
    made = {}

    def gate(kind, *inputs):
        key = (kind,) + inputs
        if key not in made:
            number = len(made)
            output = f'$unit_gate_enable${number}'
            new_wires.append(f'  wire {output}')
            ports = ''.join(f'    connect \\{pin} {signal}\n' for pin, signal in zip('AB', inputs))
            new_cells.append(f'  cell $_{kind}_ $unit_gate_enable_cell${number}\n{ports}'
                             f'    connect \\Y {output}\n  end')
            made[key] = output
        return made[key]

    def active(signal, polarity):
        if signal[0].isdigit():
            fail(f'constant enable or reset {signal}')
        return signal if polarity == 'P' else gate('NOT', signal)

    # Enable groups
    def group_key(cell, unit_enable):
        match = FLOP_TYPE.match(cell['type'])
        if not match:
            return None
        kind, _, reset_polarity, _, enable_polarity = match.groups()
        key = (unit_enable, cell['ports']['\\E'][1], enable_polarity)
        if kind == 'SDFFE':
            key += (cell['ports']['\\R'][1], reset_polarity)
        return key

    group_sizes = {}
    for cell in cells:
        clock = cell['ports'].get('\\C', (None, None))[1]
        if clock in gates and '\\E' in cell['ports']:
            key = group_key(cell, gates[clock][2])
            group_sizes[key] = group_sizes.get(key, 0) + 1

    # Registers behind each unit gate
    behind = {name: 0 for name, _, _ in gates.values()}
    small = {name: 0 for name, _, _ in gates.values()}
    moved = {name: 0 for name, _, _ in gates.values()}
    for cell in cells:
        if 'DFF' not in cell['type'] and 'DLATCH' not in cell['type']:
            continue
        clock = cell['ports'].get('\\C', (None, None))[1]
        if clock not in gates:
            continue
        name, root_clock, unit_enable = gates[clock]
        behind[name] += 1
        if '\\E' not in cell['ports']:
            if not args.fold:
                continue
            match = PLAIN_TYPE.match(cell['type'])
            if not match:
                fail(f'{cell["name"]} of type {cell["type"]} behind {name} is not handled')
            kind, clock_polarity, reset_polarity, reset_value = match.groups()
            if clock_polarity != 'P':
                fail(f'{cell["name"]} behind {name} has a falling clock')
            if kind == 'DFF':
                new_type = '$_DFFE_PP_'
            else:
                new_type = f'$_SDFFCE_P{reset_polarity}{reset_value}P_'
            header = lines[cell['line']].replace(cell['type'], new_type, 1)
            clock_line = cell['ports']['\\C'][0]
            lines[cell['line']] = header
            lines[clock_line] = f'    connect \\C {root_clock}\n    connect \\E {unit_enable}'
            moved[name] += 1
            continue

        match = FLOP_TYPE.match(cell['type'])
        if not match:
            fail(f'{cell["name"]} of type {cell["type"]} behind {name} is not handled')
        if group_sizes[group_key(cell, unit_enable)] < args.min_group:
            small[name] += 1
            continue
        kind, clock_polarity, reset_polarity, reset_value, enable_polarity = match.groups()
        if clock_polarity != 'P':
            fail(f'{cell["name"]} behind {name} has a falling clock')

        enable_line, enable = cell['ports']['\\E']
        own = active(enable, enable_polarity)
        if kind == 'SDFFE':
            reset = active(cell['ports']['\\R'][1], reset_polarity)
            own = gate('OR', *sorted((own, reset)))
        combined = gate('AND', *sorted((own, unit_enable)))

        if kind == 'DFFE':
            new_type = '$_DFFE_PP_'
        else:
            new_type = f'$_SDFFCE_P{reset_polarity}{reset_value}P_'
        lines[cell['line']] = lines[cell['line']].replace(cell['type'], new_type, 1)
        lines[enable_line] = f'    connect \\E {combined}'
        clock_line = cell['ports']['\\C'][0]
        lines[clock_line] = f'    connect \\C {root_clock}'
        moved[name] += 1

    output = lines[:start + 1] + new_wires + lines[start + 1:end] + new_cells + lines[end:]
    open(args.output, 'w').write('\n'.join(output))

    for name in args.gates:
        what = 'in all' if args.fold else 'with an enable of their own'
        print(f'{name}: {behind[name]} registers, {moved[name]} {what} moved to the root clock, '
              f'{small[name]} left in enable groups under {args.min_group}')
    print(f'Enable cells added: {len(made)}')
    if sum(moved.values()) == 0:
        fail('no register moved')


if __name__ == '__main__':
    main()
