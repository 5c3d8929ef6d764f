#!/usr/bin/env python3
# ==========================================================================
# eco_cone.py : fan-in cone of a pin taken from a netlist
# ==========================================================================

import argparse
import gzip
import re
import sys
from collections import defaultdict

# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------


def read_liberty(paths):
    """Pin direction and function of every cell, and whether it holds state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
                pin_body = block_at(body, pin.end() - 1)
                head = re.sub(r'\b(timing|internal_power)\s*\(.*', '', pin_body, flags=re.S)
                direction = re.search(r'direction\s*:\s*"?(\w+)', head)
                function = re.search(r'function\s*:\s*"([^"]*)"', head)
                pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                      function.group(1).strip() if function else None)
            sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body)) or \
                bool(re.search(r'\bis_macro_cell\s*:\s*true', body)) or \
                bool(re.search(r'\bmemory\s*\(', body))
            state = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{', body)
            if state:
                ff_body = block_at(body, state.end() - 1)
                next_state = re.search(r'next_state\s*:\s*"([^"]*)"', ff_body)
                state = (state.group(1), state.group(2), next_state.group(1)) if next_state else None
            cells[name] = {'pins': pins, 'sequential': sequential, 'state': state}
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError('unbalanced Liberty group')


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

IDENT = r'(?:\\\S+|[A-Za-z_][\w$]*)'


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def read_netlist(path):
    """Instances as name: (cell, {pin: net}) and the input ports' bits."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    body = text[text.index(';') + 1:text.rindex('endmodule')]
    inputs = set()
    instances = {}
    for statement in re.finditer(r'(' + IDENT + r')\s+(' + IDENT + r')\s*\((.*?)\)\s*;', body, re.S):
        keyword, name, inner = statement.groups()
        if keyword in ('wire', 'input', 'output', 'assign'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(' + IDENT + r'(?:\s*\[\d+\])?)?\s*\)', inner):
            if pin.group(2):
                pins[pin.group(1)] = normal_net(pin.group(2))
        instances[unescape(name)] = (keyword, pins)
    for declaration in re.finditer(r'\binput\s+(\[(\d+):(\d+)\]\s*)?([^;]+);', body):
        for port in declaration.group(4).split(','):
            port = unescape(port)
            if declaration.group(1):
                high, low = int(declaration.group(2)), int(declaration.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f'{port}[{bit}]')
            else:
                inputs.add(port)
    return instances, inputs


def normal_net(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].split()[0]
    return re.sub(r'\s+', '', text)


# --------------------------------------------------------------------------
# Polarity of a state output
# --------------------------------------------------------------------------


def evaluate(expression, values):
    text = expression.replace("'", '')
    text = re.sub(r'[A-Za-z_]\w*', lambda name: str(values.get(name.group(0), 0)), text)
    text = text.replace('!', ' not ').replace('*', ' and ').replace('&', ' and ')
    text = text.replace('+', ' or ').replace('|', ' or ').replace('^', ' != ')
    return int(bool(eval(text)))


def polarity(cells, cell, pin):
    """'+' where the pin gives the value that D had at the last clock edge,
    '-' where it gives its complement, '?' where neither holds."""
    state = cells[cell].get('state')
    function = cells[cell]['pins'][pin][1]
    if not state or not function:
        return '?'
    first, second, next_state = state
    outputs = []
    for value in (0, 1):
        held = evaluate(next_state, {'D': value})
        outputs.append(evaluate(function, {first: held, second: 1 - held}))
    if outputs == [0, 1]:
        return '+'
    if outputs == [1, 0]:
        return '-'
    return '?'


# --------------------------------------------------------------------------
# Cone
# --------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('instance')
    parser.add_argument('pin')
    parser.add_argument('out')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--prefix', default='eco_')
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances, inputs = read_netlist(args.netlist)

    driver = {}
    for name, (cell, pins) in instances.items():
        if cell not in cells:
            continue
        for pin, net in pins.items():
            if cells[cell]['pins'].get(pin, ('input',))[0] == 'output':
                driver[net] = (name, pin)

    if args.instance not in instances:
        sys.exit(f'eco_cone: {args.instance} is not in {args.netlist}')
    root_net = instances[args.instance][1][args.pin]

    gates = []
    ends = {}
    seen = set()
    stack = [root_net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            ends[net] = ('port', net, '', '+')
            continue
        if net not in driver:
            sys.exit(f'eco_cone: net {net} has no driver')
        name, pin = driver[net]
        cell, pins = instances[name]
        if cells[cell]['sequential'] or cell.startswith('fake'):
            ends[net] = ('register' if not cell.startswith('fake') else 'macro', name, pin,
                         polarity(cells, cell, pin) if not cell.startswith('fake') else '+')
            continue
        gates.append(name)
        for input_pin, input_net in pins.items():
            if cells[cell]['pins'].get(input_pin, ('input',))[0] == 'input':
                stack.append(input_net)

    # Gates in order from the ends to the root, so that each net is made
    # before it is read
    order = []
    placed = set()
    gate_set = set(gates)

    def visit(name):
        if name in placed:
            return
        placed.add(name)
        cell, pins = instances[name]
        for input_pin, input_net in pins.items():
            if cells[cell]['pins'].get(input_pin, ('input',))[0] == 'input' and input_net in driver \
                    and driver[input_net][0] in gate_set:
                visit(driver[input_net][0])
        order.append(name)

    for name in sorted(gates):
        visit(name)

    net_names = {}
    for index, name in enumerate(order):
        cell, pins = instances[name]
        for pin, net in pins.items():
            if cells[cell]['pins'][pin][0] == 'output':
                net_names[net] = f'{args.prefix}n{index}'

    with open(args.out, 'w') as out:
        out.write(f'# generated by flow/eco_cone.py from {args.netlist}: cone of {args.instance}/{args.pin}\n')
        out.write(f'set eco_cone_root {{{net_names.get(root_net, "")}}}\n')
        out.write('set eco_cone_ends {\n')
        for net in sorted(ends):
            kind, owner, pin, sense = ends[net]
            out.write(f'    {{{net}}} {{{kind} {{{owner}}} {pin} {sense}}}\n')
        out.write('}\n')
        out.write('set eco_cell_sense {\n')
        for cell in sorted(cells):
            for pin, (direction, _) in sorted(cells[cell]['pins'].items()):
                if cells[cell].get('state') and direction == 'output':
                    out.write(f'    {cell}/{pin} {polarity(cells, cell, pin)}\n')
        out.write('}\n')
        out.write('set eco_cone_gates {\n')
        for index, name in enumerate(order):
            cell, pins = instances[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if net in net_names:
                    connections.append(f'{pin} {{new {net_names[net]}}}')
                else:
                    connections.append(f'{pin} {{end {{{net}}}}}')
            out.write(f'    {{{args.prefix}g{index} {cell} {{{" ".join(connections)}}} {{{name}}}}}\n')
        out.write('}\n')

    kinds = defaultdict(int)
    for kind, *_ in ends.values():
        kinds[kind] += 1
    cell_count = defaultdict(int)
    for name in order:
        cell_count[instances[name][0]] += 1
    print(f'eco_cone: {len(order)} gates, ends: ' +
          ', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items())))
    print('eco_cone: ' + ', '.join(f'{count} {cell}' for cell, count in sorted(cell_count.items())))


if __name__ == '__main__':
    main()
