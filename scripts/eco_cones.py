#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Functional ECO plan from two synthesized netlists
# ============================================================================
"""Compares the netlist of the released RTL with the netlist of the changed
RTL, register by register, and writes the gates that a routed database of
the release needs for the change as a Tcl plan.

Every register, latch, clock gate, macro and output port is an endpoint. An
endpoint input is changed where the structure of its fan-in cone differs,
compared down to register outputs, input ports and tie cells by name, with
buffers skipped and drive strengths ignored. Each changed cone is copied
from the new netlist, except for the nets whose cone the release's layout
also has, which are joined as they are. A layout net takes a new net's
place only where both cones agree on every combination of their leaves, at
most 12 of them.
"""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
STATE = re.compile(r"^sky130_fd_sc_hd__(s?e?df|s?dl|sdlclkp|dlclkp)")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv)_\d+$")
TIE = "sky130_fd_sc_hd__conb_1"
TREE_PINS = {"CLK", "GATE", "RESET_B", "SET_B"}


class NetlistError(Exception):
    pass


def family(master):
    return re.sub(r"_\d+$", "", master)


# ----------------------------------------------------------------------------
# LEF pin directions
# ----------------------------------------------------------------------------
def read_lef_pins(paths):
    pins = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "CLASS" and macro and len(words) > 1 and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].rstrip(";").lower()
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return pins, blocks


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-F]+|[(){},.;\[\]:]")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, lef_pins, aliases=False):
        self.path = path
        self.aliases = aliases
        self.cells = {}        # name -> (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.buses = {}
        self.parse(Path(path).read_text(), lef_pins)
        self.index()

    def parse(self, text, lef_pins):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statements = text.split(";")
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            head = words[0]
            if head in ("input", "output", "inout"):
                rest = statement.split(None, 1)[1]
                match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                names = match.group(3) if match else rest
                for name in [unescape(n.strip()) for n in names.split(",") if n.strip()]:
                    bits = [name]
                    if match:
                        high, low = int(match.group(1)), int(match.group(2))
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
                        self.buses[name] = bits
                    (self.inputs if head == "input" else self.outputs).update(bits)
                continue
            if head in ("module", "endmodule", "wire"):
                continue
            if head == "assign":
                if not self.aliases:
                    raise NetlistError(f"{self.path}: assign statements are not read")
                continue
            match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise NetlistError(f"{self.path}: unparsed statement: {statement.strip()[:120]}")
            master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
            if master not in lef_pins:
                raise NetlistError(f"{self.path}: {name}: no LEF for {master}")
            pins = {}
            for pin, expr in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body, re.S):
                expr = expr.strip()
                if not expr:
                    continue
                if expr.startswith("{"):
                    nets = [unescape(n.strip()) for n in expr[1:-1].split(",")]
                    width = len(nets)
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{width - 1 - offset}]"] = net
                else:
                    net = unescape(expr)
                    if pin not in lef_pins[master] and net in self.buses:
                        for offset, bit in enumerate(self.buses[net]):
                            pins[f"{pin}[{len(self.buses[net]) - 1 - offset}]"] = bit
                    else:
                        pins[pin] = net
            for pin, net in pins.items():
                if re.match(r"\d+'", net):
                    raise NetlistError(f"{self.path}: {name}/{pin}: constant {net} is not read")
                if lef_pins[master].get(pin) is None:
                    raise NetlistError(f"{self.path}: {name}: {master} has no pin {pin}")
            self.cells[name] = (master, pins)
        if not self.cells:
            raise NetlistError(f"{self.path}: no cells")

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if LEF_PINS[master][pin] == "output":
                    if net in self.driver:
                        raise NetlistError(f"{self.path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_state(self, name):
        master = self.cells[name][0]
        return bool(STATE.match(master)) or master in BLOCKS

    def input_pins(self, name):
        master, pins = self.cells[name]
        return sorted(p for p in pins if LEF_PINS[master][p] != "output")


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
def read_functions(path):
    """Output functions of the Liberty's combinational cells, as Python"""
    functions = defaultdict(dict)
    cell = None
    pin = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1)
            expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda m: f"v[{m.group(0)!r}]", text)
            expression = expression.replace("!", "~").replace("+", "|")
            functions[cell][pin] = compile(f"({expression}) & mask", f"{cell}/{pin}", "eval")
    return functions


# ----------------------------------------------------------------------------
# Cone values
# ----------------------------------------------------------------------------
# Each endpoint, port and tie output gets the same pseudo-random patterns in
# both netlists, in segments where a bit is 1 with a probability of 1/2,
# 9/10, 1/10, 31/32 and 1/32, so that wide AND terms and equality compares
# are also seen both ways. Nets whose patterns hold too few ones or zeros
# are never taken as equal to another net.
SEGMENT = 1024
BIASES = (0.5, 0.9, 0.1, 31 / 32, 1 / 32)
WIDTH = SEGMENT * len(BIASES)
MASK = (1 << WIDTH) - 1
DEGENERATE = 24

# Patterns can miss a difference in a corner of a wide cone, so a layout
# net stands in for a new one only where its cone has at most this many
# leaves and every combination of them gives the same value
EXHAUSTIVE = 12


def truth_columns(leaves):
    """A pattern for each leaf that together run through every combination"""
    rows = 1 << len(leaves)
    columns = {}
    for index, leaf in enumerate(leaves):
        block = (1 << (1 << index)) - 1
        column = 0
        for start in range(1 << index, rows, 2 << index):
            column |= block << start
        columns[leaf] = column
    return columns, (1 << rows) - 1


def leaf_pattern(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    for index, bias in enumerate(BIASES):
        bits = 0
        for position in range(SEGMENT):
            if generator.random() < bias:
                bits |= 1 << position
        value |= bits << (index * SEGMENT)
    return value


class Values:
    """Simulated patterns and support of each net's cone"""

    def __init__(self, netlist, patterns):
        self.netlist = netlist
        self.patterns = patterns
        self.memo = {}
        self.support = {}

    def leaf(self, net):
        netlist = self.netlist
        if net in netlist.inputs:
            return f"port:{net}"
        driver = netlist.driver.get(net)
        if driver is None:
            return f"undriven:{net}"
        name, pin = driver
        master = netlist.cells[name][0]
        if master == TIE:
            return f"tie:{pin}"
        if netlist.is_state(name):
            return f"state:{name}/{pin}"
        return None

    def pattern(self, leaf):
        if leaf not in self.patterns:
            if leaf == "tie:HI":
                self.patterns[leaf] = MASK
            elif leaf == "tie:LO":
                self.patterns[leaf] = 0
            else:
                self.patterns[leaf] = leaf_pattern(leaf)
        return self.patterns[leaf]

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf.startswith("undriven:"):
                    raise NetlistError(f"{self.netlist.path}: {current} has no driver")
                self.memo[current] = self.pattern(leaf)
                self.support[current] = frozenset([leaf]) if not leaf.startswith("tie:") else frozenset()
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = [pins[p] for p in self.netlist.input_pins(name)]
            missing = [n for n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = FUNCTIONS.get(master, {}).get(pin)
            if function is None:
                raise NetlistError(f"{self.netlist.path}: no function for {master}/{pin}")
            values = {p: self.memo[pins[p]] for p in self.netlist.input_pins(name)}
            self.memo[current] = eval(function, {"v": values, "mask": MASK})
            support = frozenset()
            for source in inputs:
                support |= self.support[source]
            self.support[current] = support
            stack.pop()
        return self.memo[net]

    def key(self, net):
        """Patterns and support, where the patterns tell nets apart"""
        value = self.of(net)
        ones = bin(value).count("1")
        if ones < DEGENERATE or WIDTH - ones < DEGENERATE:
            return None
        return (value, self.support[net])


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def tcl_quote(text):
    return "{" + text + "}"


class Plan:
    def __init__(self, old, new, layout):
        self.old = old
        self.new = new
        self.layout = layout
        self.layout_nets = set(layout.driver) | layout.inputs | layout.outputs
        self.layout_cells = set(layout.cells)
        patterns = {}
        self.old_values = Values(old, patterns)
        self.new_values = Values(new, patterns)
        self.layout_values = Values(layout, patterns)

        # Nets are joined by their function in the layout, since the
        # layout's own restructuring may leave a name on another function
        self.by_key = {}
        for net in layout.driver:
            if self.layout_values.leaf(net) is not None:
                continue
            key = self.layout_values.key(net)
            if key is not None:
                self.by_key.setdefault(key, net)
        self.copies = {}       # new-netlist cell -> ECO cell name
        self.cells = []        # (ECO name, master, unit, {pin: reference})
        self.nets = {}         # new-netlist net -> reference
        self.count = 0

    def unit_of(self, name):
        return name.split(".", 1)[0] if "." in name else ""

    def endpoints(self):
        """Changed endpoint inputs, and the endpoints that are new or gone"""
        changed = []
        added = []
        for name in sorted(self.new.cells):
            if not self.new.is_state(name):
                continue
            if name not in self.old.cells:
                added.append(name)
                continue
            old_master = self.old.cells[name][0]
            new_master = self.new.cells[name][0]
            if family(old_master) != family(new_master):
                raise NetlistError(f"{name}: {old_master} becomes {new_master}")
            for pin in self.new.input_pins(name):
                new_net = self.new.cells[name][1][pin]
                old_net = self.old.cells[name][1].get(pin)
                if old_net is None or self.differs(new_net, old_net):
                    changed.append((name, pin))
        removed = sorted(n for n in self.old.cells if self.old.is_state(n) and n not in self.new.cells)
        ports = []
        for port in sorted(self.new.outputs):
            new_driver = self.new_port_net(self.new, port)
            old_driver = self.new_port_net(self.old, port)
            if self.differs(new_driver, old_driver):
                ports.append(port)
        return changed, added, removed, ports

    def differs(self, new_net, old_net):
        """A cone changes where its patterns or its support do. A new
        register or port in the support shows a change that the patterns
        may miss, such as a read of one address in a wide decoder."""
        if self.new_values.of(new_net) != self.old_values.of(old_net):
            return True
        return self.new_values.support[new_net] != self.old_values.support[old_net]

    @staticmethod
    def new_port_net(netlist, port):
        return port

    def same_function(self, new_net, layout_net):
        """Whether two cones agree on every combination of their leaves"""
        leaves = self.new_values.support[new_net]
        if leaves != self.layout_values.support[layout_net] or len(leaves) > EXHAUSTIVE:
            return False
        columns, rows = truth_columns(sorted(leaves))
        new_value = Values(self.new, dict(columns)).of(new_net)
        layout_value = Values(self.layout, dict(columns)).of(layout_net)
        return (new_value ^ layout_value) & rows == 0

    def reference(self, net, unit):
        """How the layout reaches a net of the new netlist"""
        if net in self.nets:
            return self.nets[net]
        self.new_values.of(net)
        leaf = self.new_values.leaf(net) or ""
        key = self.new_values.key(net) if not leaf else None
        if leaf.startswith("port:"):
            reference = self.port_reference(leaf[5:])
        elif leaf.startswith("tie:"):
            reference = ["tie", "1" if leaf.endswith("HI") else "0"]
        elif leaf.startswith("state:"):
            name, pin = leaf[6:].rsplit("/", 1)
            if name in self.old.cells and name in self.layout_cells:
                reference = ["pin", name, pin]
            else:
                reference = ["new", self.new_net_name(net)]
        elif leaf.startswith("undriven:"):
            raise NetlistError(f"{net} has no driver in the new netlist")
        elif key is not None and key in self.by_key and self.same_function(net, self.by_key[key]):
            reference = ["net", self.by_key[key]]
        else:
            reference = ["new", self.new_net_name(net)]
            self.nets[net] = reference
            self.copy(self.new.driver[net][0], unit)
        self.nets[net] = reference
        return reference

    def siblings(self, name, pin):
        """Registers of the release, of the new register's kind, whose pin
        shares its source"""
        source = self.source(self.new, self.new_values, self.new.cells[name][1][pin])
        if source is None:
            raise NetlistError(f"{name}/{pin}: a gate drives it")
        found = []
        kind = family(self.new.cells[name][0])[:len("sky130_fd_sc_hd__") + 2]
        for other, (master, pins) in self.old.cells.items():
            if other == name or pin not in pins or not self.old.is_state(other):
                continue
            # Only registers of the same kind: a clock gate's clock pin,
            # for one, stands early on the tree
            if not family(master).startswith(kind):
                continue
            if other in self.layout_cells and self.source(self.old, self.old_values, pins[pin]) == source:
                found.append(other)
        if not found:
            raise NetlistError(f"{name}/{pin}: no register of the release shares its source")
        return sorted(found)

    def port_reference(self, port):
        """An input port is joined behind the layout's input buffer, so
        that new loads see the port's own delay, as the release's do"""
        for name, pin in self.layout.loads.get(port, []):
            master, pins = self.layout.cells[name]
            if BUFFER.match(master):
                output = [net for p, net in pins.items() if LEF_PINS[master][p] == "output"]
                return ["net", output[0]]
        return ["port", port]

    def new_net_name(self, net):
        if net.startswith("_") or net in self.layout_nets:
            self.count += 1
            return f"eco_net_{self.count}"
        return net

    def copy(self, cell, unit):
        """Copy a gate of the new netlist, with its inputs, skipping buffers"""
        if cell in self.copies:
            return
        master, pins = self.new.cells[cell]
        self.count += 1
        name = f"eco_{self.count}"
        self.copies[cell] = name
        entry = {"name": name, "master": master, "unit": unit, "pins": {}}
        self.cells.append(entry)
        for pin, net in pins.items():
            if LEF_PINS[master][pin] == "output":
                entry["pins"][pin] = self.nets.setdefault(net, ["new", self.new_net_name(net)])
        for pin in self.new.input_pins(cell):
            entry["pins"][pin] = self.reference(pins[pin], unit)

    @staticmethod
    def source(netlist, values, net):
        """Endpoint, port or tie behind a net's buffers and inverters"""
        inverted = False
        while True:
            leaf = values.leaf(net)
            if leaf is not None:
                return (leaf, inverted)
            name = netlist.driver[net][0]
            master = netlist.cells[name][0]
            if INVERTER.match(master):
                inverted = not inverted
            elif not BUFFER.match(master):
                return (values.of(net), inverted)
            net = netlist.cells[name][1][netlist.input_pins(name)[0]]


def write_tcl(path, plan, changed, added, removed, ports):
    lines = [
        "# ECO plan, written by scripts/eco_cones.py; do not edit",
        f"# old netlist {plan.old.path}",
        f"# new netlist {plan.new.path}",
        "",
    ]
    reconnect = []
    for name, pin in changed:
        net = plan.new.cells[name][1][pin]
        reconnect.append([name, pin, plan.reference(net, plan.unit_of(name))])
    new_state = []
    for name in added:
        master, pins = plan.new.cells[name]
        entry = {"name": name, "master": master, "unit": plan.unit_of(name), "pins": {}}
        for pin, net in pins.items():
            if LEF_PINS[master][pin] == "output":
                entry["pins"][pin] = plan.nets.setdefault(net, ["new", plan.new_net_name(net)])
        for pin in plan.new.input_pins(name):
            if pin in TREE_PINS:
                reference = ["near", pin] + plan.siblings(name, pin)
            else:
                reference = plan.reference(pins[pin], entry["unit"])
            entry["pins"][pin] = reference
        new_state.append(entry)
    port_links = []
    for port in ports:
        port_links.append([port, plan.reference(port, "")])

    def ref(reference):
        return "{" + " ".join(tcl_quote(word) for word in reference) + "}"

    def cell(entry):
        pins = " ".join(f"{tcl_quote(pin)} {ref(reference)}" for pin, reference in sorted(entry["pins"].items()))
        return f"    {{{tcl_quote(entry['name'])} {entry['master']} {tcl_quote(entry['unit'])} {{{pins}}}}}"

    lines.append("set eco_gates {")
    lines += [cell(entry) for entry in plan.cells]
    lines.append("}")
    lines.append("set eco_state {")
    lines += [cell(entry) for entry in new_state]
    lines.append("}")
    lines.append("set eco_reconnect {")
    lines += [f"    {{{tcl_quote(name)} {pin} {ref(reference)}}}" for name, pin, reference in reconnect]
    lines.append("}")
    lines.append("set eco_ports {")
    lines += [f"    {{{tcl_quote(port)} {ref(reference)}}}" for port, reference in port_links]
    lines.append("}")
    lines.append("set eco_removed_state {")
    lines += [f"    {tcl_quote(name)}" for name in removed]
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")
    return reconnect, new_state


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="layout netlist of the release")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
    parser.add_argument("--liberty", required=True, help="Liberty with the cells' functions")
    parser.add_argument("--plan", required=True, help="Tcl plan to write")
    parser.add_argument("--summary", required=True, help="summary to write")
    args = parser.parse_args()

    global LEF_PINS, BLOCKS, FUNCTIONS
    LEF_PINS, BLOCKS = read_lef_pins(args.lef)
    FUNCTIONS = read_functions(args.liberty)
    try:
        old = Netlist(args.old, LEF_PINS)
        new = Netlist(args.new, LEF_PINS)
        layout = Netlist(args.layout, LEF_PINS, aliases=True)
        plan = Plan(old, new, layout)
        changed, added, removed, ports = plan.endpoints()
        reconnect, new_state = write_tcl(args.plan, plan, changed, added, removed, ports)
    except NetlistError as error:
        print(f"eco_cones: FAIL {error}", file=sys.stderr)
        return 1

    masters = defaultdict(int)
    for entry in plan.cells:
        masters[entry["master"]] += 1
    summary = [
        f"endpoint inputs changed {len(changed)}",
        f"endpoints added {len(added)}",
        f"endpoints removed {len(removed)}",
        f"output ports changed {len(ports)}",
        f"gates copied {len(plan.cells)}",
    ]
    summary += [f"  changed {name}/{pin}" for name, pin in changed]
    summary += [f"  added {entry['name']} {entry['master']}" for entry in new_state]
    summary += [f"  removed {name}" for name in removed]
    summary += [f"  port {port}" for port in ports]
    summary += [f"  master {master} {count}" for master, count in sorted(masters.items())]
    Path(args.summary).write_text("\n".join(summary) + "\n")
    print("\n".join(summary[:5]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
