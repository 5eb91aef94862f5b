#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan shift stimulus and its check against the chains
# ============================================================================
"""Stimulus for a scan shift simulation, and the check of its trace.

At the top, chains 2k and 2k + 1 are lane k's chains 0 and 1, so their
length and order come from the lane's netlist and order file.
"""

import argparse
import json
import random
import re
import sys
from pathlib import Path

PATTERN_BITS = 256
RANDOM_BITS  = 768
SCAN_CELL    = re.compile(r"sky130_fd_sc_hd__s(e)?df\w+$")
BUFFER_CELL  = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER     = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
OUTPUT_PINS  = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK", "COUT", "SUM"}
NAME         = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
STATEMENT    = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(%s)\s*\((.*?)\)\s*;" % NAME, re.S | re.M)
PIN          = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN       = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    """Chain order file: {chain: [instance, ...]} in shift order."""
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    positions = {}
    seen = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        chain, position, name = int(fields[0]), int(fields[1]), unescape(fields[2])
        if name in seen:
            raise CheckError(f"{path}:{number}: {name} is listed twice")
        seen.add(name)
        slots = positions.setdefault(chain, {})
        if position in slots:
            raise CheckError(f"{path}:{number}: chain {chain} position {position} is listed twice")
        slots[position] = name
    if not positions:
        raise CheckError(f"{path}: no chain listed")
    chains = {}
    for chain, slots in sorted(positions.items()):
        if sorted(slots) != list(range(len(slots))):
            raise CheckError(f"{path}: chain {chain} has gaps in its positions")
        chains[chain] = [slots[position] for position in range(len(slots))]
    return chains


def plain(name):
    return name.strip().lstrip("\\")


class Netlist:
    """Scan flops, lane instances and the drivers of every net."""

    def __init__(self, path):
        if not path.is_file():
            raise CheckError(f"{path}: missing")
        text = path.read_text()
        self.flops = set()
        self.lanes = set()
        self.drivers = {}
        for match in STATEMENT.finditer(text):
            cell, name = match.group(1), plain(match.group(2))
            if cell in ("module", "assign"):
                continue
            if SCAN_CELL.match(cell):
                self.flops.add(name)
            elif cell == "ras_lane":
                self.lanes.add(name)
                continue
            pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.drivers[net] = (cell, name, pin, pins)
        self.assigns = {plain(left): plain(right) for left, right in ASSIGN.findall(text)}

    def chain_order(self, chain):
        """Flops from scan_in[chain] to scan_out[chain], walked back through
        Q to SCD, buffers and pairs of inverters, or an error text."""
        order = []
        inverted = False
        net = f"scan_out[{chain}]"
        for _ in range(8 * len(self.flops) + 64):
            net = self.assigns.get(net, net)
            if net == f"scan_in[{chain}]":
                break
            if net not in self.drivers:
                return f"net {net} has no driver"
            cell, name, pin, pins = self.drivers[net]
            if SCAN_CELL.match(cell) and pin == "Q":
                if inverted:
                    return f"odd inversion behind {name}"
                order.append(name)
                net = pins.get("SCD", "")
            elif BUFFER_CELL.match(cell) and pin == "X":
                net = pins.get("A", "")
            elif INVERTER.match(cell) and pin == "Y":
                inverted = not inverted
                net = pins.get("A", "")
            else:
                return f"net {net} is driven by {cell} {name}"
        else:
            return "the walk does not end at scan_in"
        if inverted:
            return "odd inversion behind scan_in"
        return list(reversed(order))


def order_result(netlist, chain, members):
    walked = netlist.chain_order(chain)
    if isinstance(walked, str):
        return walked
    for position, (listed, found) in enumerate(zip(members, walked)):
        if listed != found:
            return f"differs at position {position}"
    if len(walked) != len(members):
        return f"{len(walked)} flops in the netlist"
    return "same"


def compare_flops(label, chains, flops):
    listed = {name for members in chains.values() for name in members}
    unknown = sorted(listed - flops)
    unlisted = sorted(flops - listed)
    problems = []
    if unknown:
        problems.append(f"{label}: {len(unknown)} listed flops not in the netlist, first {unknown[0]}")
    if unlisted:
        problems.append(f"{label}: {len(unlisted)} scan flops of the netlist on no chain, first {unlisted[0]}")
    if problems:
        raise CheckError("; ".join(problems))


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("plan.json", "stimulus.mem", "cycles", "trace.txt", "result.txt"):
        (out / stale).unlink(missing_ok=True)

    lane_chains = read_chains(Path(arguments.lane_chains))
    lane_netlist = Netlist(Path(arguments.lane_netlist))
    compare_flops("ras_lane", lane_chains, lane_netlist.flops)
    if sorted(lane_chains) != [0, 1]:
        raise CheckError(f"ras_lane: chains {sorted(lane_chains)}, expected 0 and 1")

    # Order of each chain in its netlist against the stitcher's file
    lane_order = {chain: order_result(lane_netlist, chain, members) for chain, members in lane_chains.items()}

    plan = []
    if arguments.level == "ras_lane":
        for chain, members in lane_chains.items():
            plan.append({"chain": chain, "length": len(members), "order": lane_order[chain],
                         "source": f"ras_lane chain {chain}"})
    else:
        top_chains = read_chains(Path(arguments.top_chains))
        top_netlist = Netlist(Path(arguments.top_netlist))
        compare_flops("ras", top_chains, top_netlist.flops)
        lane_count = arguments.lanes
        wanted = {f"g_lane[{lane}].u_lane" for lane in range(lane_count)}
        if top_netlist.lanes != wanted:
            raise CheckError(f"ras: lane instances {sorted(top_netlist.lanes)}, expected {sorted(wanted)}")
        control = 2 * lane_count
        if sorted(top_chains) != [control]:
            raise CheckError(f"ras: chains {sorted(top_chains)} in the top's order, expected {control} alone")
        for lane in range(lane_count):
            for lane_chain in (0, 1):
                plan.append({"chain": 2 * lane + lane_chain, "length": len(lane_chains[lane_chain]),
                             "order": lane_order[lane_chain],
                             "source": f"g_lane[{lane}].u_lane chain {lane_chain}"})
        plan.append({"chain": control, "length": len(top_chains[control]),
                     "order": order_result(top_netlist, control, top_chains[control]),
                     "source": "ras control domain"})

    # 0011 repeated, then random bits of a seed of each chain
    cycles = max(entry["length"] for entry in plan) + PATTERN_BITS + RANDOM_BITS
    streams = []
    for entry in plan:
        generator = random.Random(arguments.seed * 1000 + entry["chain"])
        bits = ("0011" * (PATTERN_BITS // 4))[:PATTERN_BITS]
        bits += "".join(generator.choice("01") for _ in range(cycles - PATTERN_BITS))
        streams.append(bits)

    # One line a shift, chain 0 rightmost, as $readmemb reads a vector
    with open(out / "stimulus.mem", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(streams[index][cycle] for index in reversed(range(len(plan)))) + "\n")
    (out / "cycles").write_text(f"{cycles}\n")
    (out / "plan.json").write_text(json.dumps(
        {"level": arguments.level, "cycles": cycles, "seed": arguments.seed, "chains": plan}, indent=2) + "\n")
    print(f"{arguments.level}: {len(plan)} chains, {cycles} shifts")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def found_length(inputs, outputs, cycles):
    """Delay at which scan_out repeats scan_in from then on, or None.

    The compared stretch always holds 128 random bits or more, so that the
    period of the 0011 pattern cannot pass a wrong delay.
    """
    for delay in range(1, cycles - PATTERN_BITS - 127):
        if outputs[delay:cycles + 1] == inputs[:cycles + 1 - delay]:
            return delay
    return None


def check(arguments):
    out = Path(arguments.out)
    plan_file = out / "plan.json"
    if not plan_file.is_file():
        raise CheckError(f"{plan_file}: missing, so the stimulus was never written")
    plan = json.loads(plan_file.read_text())
    cycles = plan["cycles"]
    chains = plan["chains"]
    width = len(chains)

    if arguments.status != 0:
        raise CheckError(f"the simulator exited with {arguments.status} (see {arguments.log})")
    log = Path(arguments.log)
    if not log.is_file():
        raise CheckError(f"{log}: missing")
    finished = f"scan_tb: {cycles} shifts on {width} chains"
    if finished not in log.read_text(errors="replace"):
        raise CheckError(f"{log}: no line '{finished}'")

    stimulus = (out / "stimulus.mem").read_text().split()
    trace_file = out / "trace.txt"
    if not trace_file.is_file():
        raise CheckError(f"{trace_file}: missing")
    trace = trace_file.read_text().split()
    if len(stimulus) != cycles or len(trace) != cycles + 1:
        raise CheckError(f"{len(stimulus)} stimulus and {len(trace)} trace lines, expected {cycles} and {cycles + 1}")
    for number, line in enumerate(trace):
        if len(line) != width or not re.fullmatch(r"[01xzXZ]+", line):
            raise CheckError(f"{trace_file}:{number + 1}: unparsed line '{line}'")

    rows = []
    failed = 0
    for index, entry in enumerate(chains):
        column = width - 1 - index
        inputs = "".join(line[column] for line in stimulus)
        outputs = "".join(line[column] for line in trace).lower()
        length = entry["length"]
        errors = [shift for shift in range(length, cycles + 1) if outputs[shift] != inputs[shift - length]]
        found = found_length(inputs, outputs, cycles)
        defined = next((shift for shift, bit in enumerate(outputs) if bit in "01"), None)
        passed = not errors and found == length and entry["order"] == "same"
        failed += not passed
        rows.append((entry["chain"], length, "-" if found is None else found,
                     "-" if defined is None else defined, len(errors),
                     "-" if not errors else errors[0], entry["order"], "pass" if passed else "FAIL",
                     entry["source"]))

    header = ("chain", "length", "found", "known_from", "errors", "first_error", "order", "result", "source")
    table = [header] + [tuple(str(value) for value in row) for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines = ["  ".join(value.ljust(widths[column]) for column, value in enumerate(row)).rstrip() for row in table]
    lines.append(f"{plan['level']}: {len(chains) - failed} of {len(chains)} chains pass, {cycles} shifts, "
                 f"{arguments.seconds:.1f} s")
    lines.append("PASS" if not failed else "FAIL")
    (out / "result.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not failed else 1


def summary(arguments):
    """One line a level from its result, and the verdict of all."""
    failed = 0
    for level in arguments.levels:
        result = Path(arguments.out) / level / "result.txt"
        lines = result.read_text().splitlines() if result.is_file() else []
        if lines and lines[-1] == "PASS":
            print(lines[-2])
        else:
            failed += 1
            reason = lines[-2].removeprefix(f"{level}: ") if len(lines) > 1 else f"{result} missing"
            print(f"{level}: FAIL, {reason}")
    print("PASS" if not failed else "FAIL")
    return 0 if not failed else 1


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    stage = commands.add_parser("prepare")
    stage.add_argument("--level", choices=("ras_lane", "ras"), required=True)
    stage.add_argument("--lane-netlist", required=True)
    stage.add_argument("--lane-chains", required=True)
    stage.add_argument("--top-netlist")
    stage.add_argument("--top-chains")
    stage.add_argument("--lanes", type=int, default=5)
    stage.add_argument("--seed", type=int, default=1)
    stage.add_argument("--out", required=True)

    judge = commands.add_parser("check")
    judge.add_argument("--out", required=True)
    judge.add_argument("--log", required=True)
    judge.add_argument("--status", type=int, required=True)
    judge.add_argument("--seconds", type=float, default=0.0)

    report = commands.add_parser("summary")
    report.add_argument("--out", required=True)
    report.add_argument("levels", nargs="+")

    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            if arguments.level == "ras" and not (arguments.top_netlist and arguments.top_chains):
                raise CheckError("the top needs --top-netlist and --top-chains")
            prepare(arguments)
            return 0
        if arguments.command == "summary":
            return summary(arguments)
        return check(arguments)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"scan_chains: {error}")
        if arguments.command in ("prepare", "check"):
            Path(arguments.out).mkdir(parents=True, exist_ok=True)
            (Path(arguments.out) / "result.txt").write_text(f"{error}\nFAIL\n")
        print("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
