#!/usr/bin/env python3
# ============================================================================
# check_cells.py
# Don't-use, clock and hold-fix cells of a final netlist
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_lists import base_name, read_cells, read_list  # noqa: E402


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{}.,;:=#]")
KEYWORDS = {'input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1'}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.aliases = []


def identifier(token):
    return token[1:] if token.startswith('\\') else token


def read_netlist(path, top):
    with open(path) as file:
        text = file.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = TOKEN.findall(text)
    leftover = TOKEN.sub(' ', text).split()
    if leftover:
        raise ValueError(f'{path}: cannot read {" ".join(leftover[:5])}')

    modules = {}
    module = None
    position = 0

    def statement():
        nonlocal position
        end = position
        while tokens[end] != ';':
            end += 1
        words = tokens[position:end]
        position = end + 1
        return words

    def bits(words):
        """Nets named by a connection or an assign side."""
        nets, index = [], 0
        while index < len(words):
            word = words[index]
            if word in '{},' or "'" in word or word.isdigit():
                index += 1
                continue
            name = identifier(word)
            if index + 1 < len(words) and words[index + 1] == '[':
                close = words.index(']', index)
                inner = words[index + 2:close]
                if ':' in inner:
                    high, low = int(inner[0]), int(inner[2])
                    step = 1 if high >= low else -1
                    nets += [f'{name}[{bit}]' for bit in range(high, low - step, -step)]
                else:
                    nets.append(f'{name}[{inner[0]}]')
                index = close + 1
            elif name in module.buses:
                high, low = module.buses[name]
                step = 1 if high >= low else -1
                nets += [f'{name}[{bit}]' for bit in range(high, low - step, -step)]
                index += 1
            else:
                nets.append(name)
                index += 1
        return nets

    while position < len(tokens):
        word = tokens[position]
        if word == 'module':
            words = statement()
            module = modules.setdefault(identifier(words[1]), Module(identifier(words[1])))
        elif word == 'endmodule':
            position += 1
            module = None
        elif module is None:
            raise ValueError(f'{path}: {word} outside a module')
        elif word in KEYWORDS:
            words = statement()
            span = None
            if len(words) > 5 and words[1] == '[':
                span = (int(words[2]), int(words[4]))
                names = words[6:]
            else:
                names = words[1:]
            for name in (identifier(name) for name in names if name != ','):
                if span:
                    module.buses[name] = span
                if word != 'wire':
                    module.ports[name] = word
        elif word == 'assign':
            words = statement()
            equal = words.index('=')
            module.aliases.append((bits(words[1:equal]), bits(words[equal + 1:])))
        else:
            words = statement()
            cell, name = identifier(words[0]), identifier(words[1])
            if words[2] != '(':
                raise ValueError(f'{path}: cannot read instance {cell} {name}')
            connections, index = {}, 3
            while index < len(words) and words[index] == '.':
                pin = identifier(words[index + 1])
                depth, start = 0, index + 2
                for close in range(start, len(words)):
                    depth += {'(': 1, ')': -1}.get(words[close], 0)
                    if depth == 0:
                        break
                connections[pin] = bits(words[start + 1:close])
                index = close + 1
                if index < len(words) and words[index] == ',':
                    index += 1
            module.instances[name] = (cell, connections)
    if top not in modules:
        raise ValueError(f'{path}: no module {top}')
    return modules[top]


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
def clock_ports(path):
    with open(path) as file:
        text = re.sub(r'\\\n', ' ', file.read())
    ports = []
    for line in text.splitlines():
        if not re.match(r'\s*create_(generated_)?clock\b', line):
            continue
        line = re.sub(r'-source\s+\[[^\]]*\]', '', line)
        for group in re.findall(r'\[get_ports\s+([^\]]*)\]', line):
            ports += group.replace('{', ' ').replace('}', ' ').split()
    return sorted(set(ports))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lists', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--macro-liberty', nargs='*', default=[])
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--examples', type=int, default=10)
    args = parser.parse_args()

    dont_use = read_list(os.path.join(args.lists, 'dont_use.txt'))
    clock_list = read_list(os.path.join(args.lists, 'clock.txt'))
    hold_list = read_list(os.path.join(args.lists, 'hold.txt'))
    cells = read_cells(args.liberty)
    macros = {}
    for path in args.macro_liberty:
        macros.update(read_cells(path))
    module = read_netlist(args.netlist, args.top)
    failures = collections.defaultdict(list)

    # Instances and their nets
    unknown = sorted({cell for cell, _ in module.instances.values()
                      if cell not in cells and cell not in macros})
    if unknown:
        failures['unknown'] = [f'no Liberty cell {cell}' for cell in unknown]
    loads = collections.defaultdict(list)
    for name, (cell, connections) in module.instances.items():
        library = cells.get(cell) or macros.get(cell)
        for pin, nets in connections.items():
            if library and cell in cells and pin not in library.pins:
                failures['unknown'].append(f'{name} ({base_name(cell)}) has no pin {pin}')
                continue
            direction = library.pins[pin].direction if library and pin in library.pins else ''
            if cell in macros or direction == 'input':
                for net in nets:
                    loads[net].append((name, pin))
    aliases = collections.defaultdict(set)
    for left, right in module.aliases:
        for target, source in zip(left, right):
            aliases[source].add(target)

    # Don't-use cells
    totals = collections.Counter(cell for cell, _ in module.instances.values())
    for name, (cell, _) in sorted(module.instances.items()):
        if cell in dont_use:
            failures['dont_use'].append(f'{name} is {base_name(cell)}')

    # Clock nets, from each clock port to the register and macro clock pins
    ports = clock_ports(args.sdc)
    if not ports:
        failures['clock'].append(f'{args.sdc} names no clock port')
    for port in ports:
        if port not in module.ports:
            failures['clock'].append(f'clock port {port} is not a port of {args.top}')
    tree = collections.Counter()
    sinks = collections.Counter()
    seen_nets, seen_instances = set(), set()
    pending = [port for port in ports if port in module.ports]
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        pending += aliases.get(net, ())
        for name, pin in loads.get(net, ()):
            cell, connections = module.instances[name]
            if cell in macros:
                sinks[f'{base_name(cell)} {pin}'] += 1
                continue
            library = cells[cell]
            if library.sequential and library.pins[pin].clock:
                sinks[f'register {pin}'] += 1
                continue
            if not library.outputs():
                sinks[f'{base_name(cell)} {pin}'] += 1
                continue
            if name in seen_instances:
                continue
            seen_instances.add(name)
            tree[cell] += 1
            if library.sequential:
                failures['clock'].append(f'{name} ({base_name(cell)}) has the clock on {pin}, not a clock pin')
                continue
            if library.clock_gate and not library.pins[pin].gate_clock:
                failures['clock'].append(f'{name} ({base_name(cell)}) has the clock on its enable {pin}')
            elif cell not in clock_list:
                failures['clock'].append(f'{name} ({base_name(cell)}) on clock net {net} is no clock cell')
            for output in library.outputs():
                pending += connections.get(output.name, [])
    if ports and not sinks:
        failures['clock'].append('no clock pin reached from the clock ports')

    # Hold-fix cells that the flow inserted. Repair names them hold1, hold2
    # and so on, but registers of the RTL may be called hold too.
    hold = collections.Counter()
    for name, (cell, _) in sorted(module.instances.items()):
        if not re.fullmatch(r'hold\d+', name):
            continue
        hold[cell] += 1
        if cell not in hold_list:
            failures['hold'].append(f'{name} is {base_name(cell)}, not a hold-fix cell')

    # Report
    print(f'netlist   {args.netlist}: {sum(totals.values())} instances, top {args.top}')
    print(f'clocks    ports {" ".join(ports)}: {len(seen_nets)} nets, {sum(tree.values())} cells, '
          f'{sum(sinks.values())} sink pins')
    for cell, count in sorted(tree.items()):
        print(f'clock     {base_name(cell):<22} {count:>6}{"" if cell in clock_list else "  not on the clock list"}')
    for sink, count in sorted(sinks.items()):
        print(f'sink      {sink:<22} {count:>6}')
    print(f'hold      {sum(hold.values())} cells named holdN')
    for cell, count in sorted(hold.items()):
        print(f'hold      {base_name(cell):<22} {count:>6}{"" if cell in hold_list else "  not on the hold list"}')
    used = collections.Counter({cell: count for cell, count in totals.items() if cell in dont_use})
    print(f"dont_use  {sum(used.values())} instances")
    for cell, count in sorted(used.items()):
        print(f'dont_use  {base_name(cell):<22} {count:>6}')
    for kind in ('unknown', 'dont_use', 'clock', 'hold'):
        items = failures.get(kind, [])
        for item in items[:args.examples]:
            print(f'FAIL      {kind}: {item}')
        if len(items) > args.examples:
            print(f'FAIL      {kind}: {len(items) - args.examples} more')
        print(f'{"FAIL" if items else "pass":<9} {kind}: {len(items)} faults')
    sys.exit(1 if any(failures.values()) else 0)


if __name__ == '__main__':
    try:
        main()
    except (OSError, ValueError, IndexError, KeyError) as error:
        sys.exit(f'check_cells: {error}')
