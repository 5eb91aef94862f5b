#!/usr/bin/env python3
# ============================================================================
# cell_lists.py
# Don't-use, clock and hold-fix cell lists from Liberty
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def read_liberty(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    position = 0

    def fail(message):
        raise ValueError(f'{path}: {message} near token {position}: '
                         f'{" ".join(tokens[position:position + 8])}')

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ')':
            if tokens[position] != ',':
                values.append(unquote(tokens[position]))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while position < len(tokens):
            name = tokens[position]
            if name == '}':
                position += 1
                return group
            following = tokens[position + 1] if position + 1 < len(tokens) else ''
            if following == ':':
                position += 2
                value = []
                while tokens[position] not in (';', '}') and \
                        not (tokens[position + 1] == ':' and value):
                    value.append(unquote(tokens[position]))
                    position += 1
                if tokens[position] == ';':
                    position += 1
                group.attributes[name] = ' '.join(value)
            elif following == '(':
                position += 1
                values = arguments()
                if position < len(tokens) and tokens[position] == '{':
                    position += 1
                    group.groups.append(body(Group(name, values)))
                else:
                    if position < len(tokens) and tokens[position] == ';':
                        position += 1
                    group.attributes.setdefault(name, values)
            else:
                fail('unexpected statement')
        if group.kind != 'file':
            fail(f'group {group.kind} {group.names} not closed')
        return group

    top = body(Group('file', []))
    libraries = top.children('library')
    if len(libraries) != 1:
        raise ValueError(f'{path}: {len(libraries)} library groups')
    return libraries[0]


# ----------------------------------------------------------------------------
# Cell model
# ----------------------------------------------------------------------------
class Pin:
    def __init__(self, group, name, bus=None):
        self.name = name
        inherited = bus.attributes.get('direction', '') if bus else ''
        self.direction = group.attributes.get('direction', inherited)
        self.function = group.attributes.get('function', '').replace(' ', '')
        self.clock = group.attributes.get('clock', 'false') == 'true'
        self.gate_clock = group.attributes.get('clock_gate_clock_pin', 'false') == 'true'


class Cell:
    def __init__(self, group):
        self.name = group.names[0]
        self.dont_use = group.attributes.get('dont_use', 'false') == 'true'
        self.clock_gate = group.attributes.get('clock_gating_integrated_cell', '')
        self.sequential = any(group.children(kind) for kind in ('ff', 'latch', 'ff_bank', 'latch_bank'))
        self.pins = {}
        for pin in group.children('pin'):
            for name in pin.names:
                self.pins[name] = Pin(pin, name)
        for bus in group.children('bus') + group.children('bundle'):
            for pin in bus.children('pin'):
                for name in pin.names:
                    self.pins[name] = Pin(pin, name, bus)
            if not bus.children('pin'):
                self.pins[bus.names[0]] = Pin(bus, bus.names[0])

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == 'input']

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction in ('output', 'inout')]

    def single_stage(self):
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or self.sequential or self.clock_gate:
            return None, None
        return inputs[0].name, outputs[0].function.strip('()')

    def is_buffer(self):
        source, function = self.single_stage()
        return source is not None and function == source

    def is_inverter(self):
        source, function = self.single_stage()
        return source is not None and function in (f'!{source}', f"{source}'", f'!({source})')


def read_cells(path):
    return {cell.names[0]: Cell(cell) for cell in read_liberty(path).children('cell')}


def base_name(cell):
    return cell.split('__', 1)[-1]


# ----------------------------------------------------------------------------
# Make variables
# ----------------------------------------------------------------------------
ASSIGNMENT = re.compile(r'^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\+=|\?=|:=|=)\s*(.*)$')


def make_variable(path, variable):
    """Words of VARIABLE as the plain assignments in a makefile leave it."""
    with open(path) as file:
        text = re.sub(r'\\\n', ' ', file.read())
    words = None
    for line in text.splitlines():
        line = line.split('#', 1)[0]
        match = ASSIGNMENT.match(line)
        if not match or match.group(1) != variable:
            continue
        operator, value = match.group(2), match.group(3).split()
        if any('$' in word for word in value):
            raise ValueError(f'{path}: {variable} refers to other variables: {" ".join(value)}')
        if operator == '+=':
            words = (words or []) + value
        elif operator == '?=':
            words = value if words is None else words
        else:
            words = value
    if words is None:
        raise ValueError(f'{path}: no assignment to {variable}')
    return words


# ----------------------------------------------------------------------------
# Lists
# ----------------------------------------------------------------------------
def dont_use_cells(cells, patterns):
    chosen, unmatched = set(), []
    for pattern in patterns:
        matches = fnmatch.filter(cells, pattern)
        if not matches:
            unmatched.append(pattern)
        chosen.update(matches)
    chosen.update(name for name, cell in cells.items() if cell.dont_use)
    return sorted(chosen), unmatched


def clock_cells(cells, dont_use):
    # Liberty has no clock-cell attribute; the kit marks its tree cells with
    # the clk prefix. The gates carry clock_gating_integrated_cell.
    chosen = []
    for name, cell in cells.items():
        if name in dont_use:
            continue
        tree_cell = base_name(name).startswith('clk') and (cell.is_buffer() or cell.is_inverter())
        if tree_cell or cell.clock_gate:
            chosen.append(name)
    return sorted(chosen)


def tree_cells(clock):
    # The kit's plain clock buffers and inverters, by drive. Its delay
    # (clkdlybuf) and low-power (clkinvlp) variants are slow per stage and
    # are left to hold repair.
    chosen = []
    for name in clock:
        match = re.fullmatch(r'clk(buf|inv)_(\d+)', base_name(name))
        if match:
            chosen.append((int(match.group(2)), match.group(1) != 'buf', name))
    return [name for _, _, name in sorted(chosen)]


def hold_cells(cells, dont_use):
    # Hold repair takes any buffer, the clock buffers and delay cells too
    return sorted(name for name, cell in cells.items() if name not in dont_use and cell.is_buffer())


def read_list(path):
    with open(path) as file:
        names = [line.strip() for line in file if line.strip() and not line.startswith('#')]
    if not names:
        raise ValueError(f'{path}: empty cell list')
    return set(names)


def write_list(path, title, source, names):
    with open(path + '.new', 'w') as file:
        file.write(f'# Generated by scripts/cell_lists.py from {source}: {title}\n')
        file.write(''.join(f'{name}\n' for name in names))
    os.replace(path + '.new', path)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--platform-config', required=True)
    parser.add_argument('--project-make', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    cells = read_cells(args.liberty)
    if not cells:
        sys.exit(f'{args.liberty}: no cells')
    patterns = make_variable(args.platform_config, 'DONT_USE_CELLS') + \
        make_variable(args.project_make, 'DONT_USE')

    dont_use, unmatched = dont_use_cells(cells, patterns)
    clock = clock_cells(cells, set(dont_use))
    tree = tree_cells(clock)
    hold = hold_cells(cells, set(dont_use))
    for name, members in (('clock', clock), ('tree', tree), ('hold', hold)):
        if not members:
            sys.exit(f'no {name} cells found in {args.liberty}')

    os.makedirs(args.out, exist_ok=True)
    source = os.path.basename(args.liberty)
    write_list(os.path.join(args.out, 'dont_use.txt'), "don't-use cells", source, dont_use)
    write_list(os.path.join(args.out, 'clock.txt'), 'clock buffers, inverters and gates', source, clock)
    write_list(os.path.join(args.out, 'tree.txt'), 'clock-tree buffers and inverters by drive', source, tree)
    write_list(os.path.join(args.out, 'hold.txt'), 'hold-fix buffers and delay cells', source, hold)

    print(f'liberty   {args.liberty}: {len(cells)} cells')
    print(f"dont_use  {len(dont_use)} cells from {len(patterns)} patterns")
    for pattern in unmatched:
        print(f'note      pattern {pattern} matches no cell')
    print(f'clock     {len(clock)}: {" ".join(base_name(name) for name in clock)}')
    print(f'tree      {len(tree)}: {" ".join(base_name(name) for name in tree)}')
    print(f'hold      {len(hold)}: {" ".join(base_name(name) for name in hold)}')


if __name__ == '__main__':
    try:
        main()
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f'cell_lists: {error}')
