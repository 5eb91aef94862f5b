#!/usr/bin/env python3
# =============================================================================
# make_cases.py
# Generator of the testbench's case files
# =============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ras_model as model
from ras_model import Edge, Params, record, edge_records, RESET_SET, PASS_THROUGH_SET, EXACT_SET

LANES   = 5
COMMAND = "python3 model/make_cases.py"
MAX_X   = model.POSITION_MAX
PX      = 64

# -----------------------------------------------------------------------------
# Case builder
# -----------------------------------------------------------------------------

class Case:
    """Sets, segments and lines of one run, with the model's expected values."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.sets = [RESET_SET]
        self.segments = []
        self.tables = [[[]] for _ in range(LANES)]
        self.conditions = []

    def add_set(self, params):
        if params not in self.sets:
            self.sets.append(params)
        return self.sets.index(params)

    def segment(self, ranks, fresh=False, aux=0):
        segment = {"flags": model.SEGMENT_FRESH if fresh else 0, "ranks": [self.add_set(p) for p in ranks],
                   "aux": aux, "lines": [[] for _ in range(LANES)]}
        if fresh:
            self.tables = [[[]] for _ in range(LANES)]
        self.segments.append(segment)
        return segment

    def line(self, segment, lane, records, ranks=(0,), unlike=()):
        """Adds a line; every rank must give one result whatever the earlier ranks left in the table,
        and every set in `unlike` must draw it differently."""
        variants, next_tables = [], []
        flags = None
        for params in unlike:
            for rank in ranks:
                own = self.sets[segment["ranks"][rank]]
                for table in self.tables[lane]:
                    if (model.process_line(table, records, params).checksum
                            == model.process_line(table, records, own).checksum):
                        raise ValueError("%s: line draws alike with two sets (segment %d lane %d)"
                                         % (self.name, len(self.segments) - 1, lane))
        for rank in ranks:
            params = self.sets[segment["ranks"][rank]]
            results = [model.process_line(table, records, params) for table in self.tables[lane]]
            for result in results[1:]:
                if result.drawn != results[0].drawn:
                    raise ValueError("%s: line depends on an earlier set (segment %d lane %d)"
                                     % (self.name, len(self.segments) - 1, lane))
            for result in results:
                if result.table not in next_tables:
                    next_tables.append(result.table)
            if flags is None:
                met, _ = model.rate_condition(records, params)
                crowded = model.beat_load(results[0]) > 4
                flags = (model.LINE_MEETS if met else 0) | (model.LINE_CROWDED if crowded else 0)
                self.conditions.append((met, crowded, len(results[0].decisions)))
            variants.append({"rank": rank, "checksum": results[0].checksum, "drawn": results[0].drawn})
        self.tables[lane] = next_tables
        segment["lines"][lane].append({"records": list(records), "flags": flags, "variants": variants})
        return variants

    def mixtures_differ(self, lane, records, first, second):
        """Every set that takes some coefficients from each of two sets draws the line unlike both."""
        table = self.tables[lane][0]
        whole = [model.process_line(table, records, params).checksum for params in (first, second)]
        if whole[0] == whole[1]:
            raise ValueError("%s: two sets draw the line alike (lane %d)" % (self.name, lane))
        for mask in range(1, 31):
            coefs = tuple(second.coefs[i] if mask >> i & 1 else first.coefs[i] for i in range(5))
            if coefs in (first.coefs, second.coefs):
                continue
            if model.process_line(table, records, Params(coefs, first.window)).checksum in whole:
                raise ValueError("%s: a mixture of two sets draws like one of them (lane %d, taps %s)"
                                 % (self.name, lane, bin(mask)))

    def write(self, folder):
        path = os.path.join(folder, self.name + ".hex")
        words = model.write_case(path, COMMAND, self.sets, self.segments, LANES)
        return path, words

# -----------------------------------------------------------------------------
# Line shapes
# -----------------------------------------------------------------------------

def alternating(positions, first=1):
    return [Edge(x, (first + i) & 1) for i, x in enumerate(positions)]


def clamp(x):
    return min(max(x, 0), MAX_X)


class Shape:
    """Edges that drift from line to line, so most of them continue with a history."""

    def __init__(self, rng, count, low=8 * PX, high=4088 * PX, step=40):
        self.rng = rng
        self.step = step
        gap = (high - low) // max(count, 1)
        self.positions = sorted(low + i * gap + rng.randrange(0, max(gap // 2, 1)) for i in range(count))
        self.velocity = [rng.choice((-1, 1)) * rng.randrange(4, step) for _ in range(count)]
        self.first = rng.randrange(2)

    def next(self, jump=0.0):
        moved = []
        for i, x in enumerate(self.positions):
            if self.rng.random() < jump:
                x += self.rng.choice((-1, 1)) * self.rng.randrange(3 * PX, 6 * PX)
            else:
                x += self.velocity[i] + self.rng.randrange(-3, 4)
            moved.append(clamp(x))
        self.positions = sorted(moved)
        return alternating(self.positions, self.first)


def dense_lines(rng):
    """Lines beyond the rate condition."""
    lines = []

    def clustered(low, high, count):
        beats = sorted(rng.sample(range(low // 512, high // 512), 24))
        weights = [rng.choice((1, 2, 5, 8, 16, 32)) for _ in beats]
        total = sum(weights)
        positions = []
        for beat, weight in zip(beats, weights):
            n = max(1, weight * count // total)
            positions += [beat * 512 + rng.randrange(8, 504) for _ in range(n)]
        positions = sorted(positions)[:count]
        while len(positions) < count:
            positions.append(positions[-1])
        return sorted(positions)

    left = clustered(0, 1024 * PX, 256)
    lines.append(alternating(left))
    lines.append(alternating([clamp(x + rng.randrange(80, 200)) for x in left]))
    beat = rng.randrange(100, 400) * 512
    single = sorted(beat + rng.randrange(0, 512) for _ in range(256))
    single[10:20] = [single[10]] * 10
    lines.append(alternating(single))
    lines.append(alternating(sorted(min(x + 3 * PX, beat + 2047) for x in single)))
    same = rng.randrange(0, MAX_X)
    lines.append(alternating([same] * 256))
    lines.append([])
    lines.append(alternating(clustered(0, 1024 * PX, 256), first=0))
    lines.append(alternating([16 + i * 16 * PX for i in range(256)]))
    return lines


def random_line(rng, previous):
    """A random legal line and its records, with no_edge records and reserved bits."""
    choice = rng.random()
    if choice < 0.08:
        count = 0
    elif choice < 0.16:
        count = rng.randrange(1, 3)
    elif choice < 0.5:
        count = rng.randrange(3, 33)
    elif choice < 0.85:
        count = rng.randrange(33, 256)
    else:
        count = 256
    mode = rng.random()
    if previous and mode < 0.5:
        positions = []
        for x in previous[:count] + [rng.randrange(MAX_X) for _ in range(max(0, count - len(previous)))]:
            delta = rng.choice((0, rng.randrange(-64, 65), rng.randrange(-400, 400)))
            positions.append(clamp(x + delta))
        positions = sorted(positions)
    elif mode < 0.75:
        positions = sorted(rng.randrange(MAX_X + 1) for _ in range(count))
    else:
        centre = rng.randrange(MAX_X + 1)
        positions = sorted(clamp(centre + rng.randrange(-2000, 2000)) for _ in range(count))
    if count > 4 and rng.random() < 0.3:
        i = rng.randrange(count - 3)
        positions[i + 1:i + 3] = [positions[i]] * 2
    if rng.random() < 0.5:
        edges = alternating(positions, rng.randrange(2))
    else:
        edges = [Edge(x, rng.randrange(2)) for x in positions]
    records = []
    for edge in edges:
        while rng.random() < 0.04:
            records.append(record(rng.randrange(MAX_X + 1), rng.randrange(2), no_edge=True,
                                  reserved=rng.randrange(2048)))
        records.append(record(edge.x, edge.polarity, reserved=rng.randrange(2048) if rng.random() < 0.3 else 0))
    if not records or rng.random() < 0.2:
        records.append(record(rng.randrange(MAX_X + 1), rng.randrange(2), eol=True, no_edge=True,
                              reserved=rng.randrange(2048)))
    else:
        records[-1] |= model.EOL_BIT
    return records, positions


def random_set(rng, window=None):
    coefs = tuple(rng.randrange(-32768, 32768) for _ in range(5))
    return Params(coefs, rng.randrange(0, 256) if window is None else window)


def near_set(rng, window=64):
    """A set near the reset set, each coefficient far from its neighbours, summing close to 1.0."""
    coefs = [rng.randrange(2000, 14000) for _ in range(4)]
    coefs.insert(0, 32768 - sum(coefs) + rng.randrange(-200, 200))
    coefs[0] = min(max(coefs[0], -32768), 32767)
    return Params(tuple(coefs), window)


def reset_and_probe(rng, grid, count):
    """A line far from every earlier position (grid 0 or 1) and a probe line that moves it."""
    base = [(24 + 160 * i + 80 * grid) * PX + rng.randrange(0, PX) for i in range(count)]
    reset_line = alternating(base)
    probe = []
    for x in base:
        kind = rng.randrange(4)
        delta = (rng.randrange(-32, 33), rng.choice((-96, 96)), rng.choice((-200, 200)), 0)[kind]
        probe.append(clamp(x + delta))
    return reset_line, alternating(sorted(probe))

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

MIN_PITCH = 255


def pitched(first, pitch=MIN_PITCH, count=256, polarity=1):
    return alternating([first + pitch * i for i in range(count)], polarity)


def left_dense(offset, pitch=MIN_PITCH):
    return pitched(offset, pitch)


def right_dense(offset, pitch=MIN_PITCH):
    return pitched(MAX_X - offset - 255 * pitch, pitch)


def spread(offset, pitch=16 * PX):
    return pitched(offset, pitch)


def workload_phases(lane):
    """Edge lists of the four phases; the reset set and a window of 1 pixel give a minimum pitch of
    255/64 pixels, which most dense lines use exactly."""
    base = 3 * PX + 11 * lane
    spread_lines = [spread(base), spread(base + 64), spread(base + 128), spread(base + 64),
                    spread(base + 192), spread(base + 9, 16 * PX + 1)]
    left_lines = [left_dense(base), left_dense(base + 64), left_dense(base + 192), left_dense(base + 128),
                  left_dense(base + 100, 256), left_dense(base + 36)]
    right_lines = [right_dense(lane), right_dense(lane + 64), right_dense(lane + 192), right_dense(lane + 128),
                   right_dense(lane + 5, 257), right_dense(0)]
    alternate_lines = []
    for number in range(12):
        pitch = MIN_PITCH if number % 3 else MIN_PITCH + 2
        shift = 17 * number % 64
        alternate_lines.append(left_dense(base + shift, pitch) if number % 2 else right_dense(lane + shift, pitch))
    return [("spread", spread_lines), ("left", left_lines), ("right", right_lines),
            ("alternating", alternate_lines)]


def run_workload():
    """Every lane: spread, dense on the left, dense on the right and alternating between the two,
    each lane starting at another phase; every line meets the rate condition."""
    case = Case("workload", 101)
    segment = case.segment([RESET_SET], fresh=True)
    for lane in range(LANES):
        phases = workload_phases(lane)
        phases = phases[lane % 4:] + phases[:lane % 4]
        for name, lines in phases:
            for number, edges in enumerate(lines):
                case.line(segment, lane, edge_records(edges))
                met, crowded, decisions = case.conditions[-1]
                if not met or crowded:
                    raise ValueError("workload: lane %d %s line %d beyond the rate condition" % (lane, name, number))
                if name == "alternating" and number > 0 and decisions != 512:
                    raise ValueError("workload: lane %d alternating line %d has %d decisions"
                                     % (lane, number, decisions))
        case.line(segment, lane, edge_records(spread(5 * PX + lane)))
    return case


def run_dense():
    case = Case("dense", 202)
    segment = case.segment([RESET_SET], fresh=True)
    for lane in range(LANES):
        lines = dense_lines(case.rng)
        order = lines[:2] + case.rng.sample(lines[2:], len(lines) - 2)
        for edges in order:
            case.line(segment, lane, edge_records(edges))
    return case


def run_random():
    case = Case("random", 303)
    rng = case.rng
    sets = [RESET_SET, random_set(rng, 0), Params((32767, 32767, 24000, 30000, 32767), 64),
            Params((-32768, 12000, -20000, 6000, -9000), 100), random_set(rng, MAX_X)]
    for index, params in enumerate(sets):
        segment = case.segment([params], fresh=index == 0)
        for lane in range(LANES):
            previous = None
            for _ in range(4):
                records, previous = random_line(rng, previous)
                case.line(segment, lane, records)
    return case


def run_commit():
    """Trials of four lines; the commit lands near the second line's start."""
    case = Case("commit", 404)
    rng = case.rng
    segment = case.segment([RESET_SET], fresh=True)
    shapes = [Shape(rng, 40) for _ in range(LANES)]
    for lane in range(LANES):
        case.line(segment, lane, edge_records(shapes[lane].next()))
    current = RESET_SET
    for trial in range(16):
        window_trial = trial % 2 == 1
        if window_trial:
            following = near_set(rng, 128 if current.window == 64 else 64)
        else:
            following = near_set(rng, current.window)
        segment = case.segment([current, following], aux=trial)
        for lane in range(LANES):
            if window_trial:
                grid = trial // 2 % 2
                first, second = reset_and_probe(rng, grid, 24)
                third, fourth = reset_and_probe(rng, 1 - grid, 24)
                lines = [first, second, third, fourth]
            else:
                lines = [shapes[lane].next(0.1) for _ in range(4)]
            for number, edges in enumerate(lines):
                ranks = (0,) if number == 0 else (0, 1) if number < 3 else (1,)
                case.line(segment, lane, edge_records(edges), ranks)
            if window_trial:
                shapes[lane] = Shape(rng, 40)
                shapes[lane].positions = [e.x for e in lines[3]]
                shapes[lane].first = lines[3][0].polarity if lines[3] else 1
                shapes[lane].velocity = [rng.choice((-1, 1)) * rng.randrange(4, 40) for _ in lines[3]]
        current = following

    # Two commits close together (aux 0x100 + trial): ranks P, A, B. A arrives inside line 1 and waits
    # as pending, line 2 starts near B's send and takes A or B whole, line 3 takes B. Every proper
    # mixture of A and B sums to other than 1.0, which moves the steady edges by many pixels.
    fifths = Params((6554, 6554, 6554, 6553, 6553), 64)
    first_heavy = Params((19661, 3277, 3277, 3277, 3276), 64)
    second_heavy = Params((3277, 19661, 3277, 3277, 3276), 64)
    rotation = [fifths, first_heavy, second_heavy]
    for trial in range(9):
        previous, first, second = (rotation[(2 * trial + i) % 3] for i in range(3))
        segment = case.segment([previous, first, second], aux=0x100 + trial)
        for lane in range(LANES):
            for number in range(4):
                step = 4 * trial + number
                steady = (1000 + 40 * lane) * PX + 17
                ramp = (2000 + 40 * lane) * PX + 32 * step
                records = edge_records([Edge(steady, 1), Edge(steady + 200 * PX, 0),
                                        Edge(ramp, 1), Edge(ramp + 300 * PX - 64 * step, 0)])
                if number < 2:
                    case.line(segment, lane, records, (0,), unlike=(first, second))
                elif number == 2:
                    case.mixtures_differ(lane, records, first, second)
                    case.line(segment, lane, records, (1, 2), unlike=(previous,))
                else:
                    case.line(segment, lane, records, (2,), unlike=(previous, first))
    return case


def run_enable():
    case = Case("enable", 505)
    rng = case.rng
    segment = case.segment([RESET_SET], fresh=True)
    for lane in range(LANES):
        shape = Shape(rng, rng.randrange(16, 128))
        for _ in range(14):
            case.line(segment, lane, edge_records(shape.next(0.05)))
    return case


def straight_edges(lane):
    edges = [Edge(100 * PX + 63, 1), Edge(106 * PX + 63, 0)]
    for fraction in range(64):
        x = (200 + 56 * fraction + 5 * lane) * PX + fraction
        edges += [Edge(x, 1), Edge(x + 12 * PX, 0)]
    return edges


def run_straight():
    """Checks: aux 1 the reset set's bound, 2 the pass-through bound, 3 exact."""
    case = Case("straight", 606)
    for aux, (params, count) in enumerate(((RESET_SET, 6), (PASS_THROUGH_SET, 3), (EXACT_SET, 3)), 1):
        segment = case.segment([params], fresh=aux == 1, aux=aux)
        for lane in range(LANES):
            for _ in range(count):
                case.line(segment, lane, edge_records(straight_edges(lane)))
    return case


def run_core_reset():
    """aux 0: normal; 1: reset at a random point; 2: reset in a send; 3: reset at a line end."""
    case = Case("core_reset", 707)
    rng = case.rng
    committed = near_set(rng)
    other = Params(tuple(c * 3 // 4 for c in committed.coefs), 64)
    segment = case.segment([RESET_SET], fresh=True)
    shapes = [Shape(rng, rng.randrange(20, 100)) for _ in range(LANES)]
    for lane in range(LANES):
        case.line(segment, lane, edge_records(shapes[lane].next()))
    for trial in range(6):
        segment = case.segment([committed], fresh=trial > 0, aux=0 if trial == 5 else 1)
        for lane in range(LANES):
            if trial > 0:
                shapes[lane] = Shape(rng, rng.randrange(20, 100))
            for _ in range(4 if trial < 5 else 2):
                case.line(segment, lane, edge_records(shapes[lane].next(0.05)))
    for trial in range(20):
        params = other if trial % 2 == 0 else committed
        segment = case.segment([params], fresh=True, aux=2)
        for lane in range(LANES):
            case.line(segment, lane, edge_records(Shape(rng, 30).next()))
    # Each of these resets at its own first line end, so the first follows
    # the last send trial without a reset.
    for trial in range(9):
        segment = case.segment([committed], fresh=trial > 0, aux=3)
        for lane in range(LANES):
            shape = Shape(rng, 30)
            for _ in range(2):
                case.line(segment, lane, edge_records(shape.next()))
    segment = case.segment([committed], fresh=True, aux=0)
    for lane in range(LANES):
        shape = Shape(rng, 60)
        for _ in range(2):
            case.line(segment, lane, edge_records(shape.next()))

    # aux 4: a set unlike the reset set in coefficients and window, then a core reset of minimum
    # length; aux 5: the lines after it. Edges step by 1.25 pixels, which continue only with the
    # wider window. aux 6: a set committed while the core reset is asserted.
    own = Params((17000, 8600, 4300, 2100, 1900), 96)
    held = [Params((15000, 9500, 4500, 2500, 1500), 40), Params((19000, 7000, 4000, 2000, 1000), 160)]

    def stepping(lane, count, number):
        return alternating([(300 + 110 * i + 7 * lane) * PX + 80 * number for i in range(count)])

    for aux, fresh, lines in ((4, False, 2), (5, True, 3)):
        segment = case.segment([own], fresh=fresh, aux=aux)
        for lane in range(LANES):
            for number in range(lines):
                case.line(segment, lane, edge_records(stepping(lane, 30, number)), unlike=(RESET_SET,))
    for params in held:
        segment = case.segment([params], fresh=True, aux=6)
        for lane in range(LANES):
            for number in range(2):
                case.line(segment, lane, edge_records(stepping(lane, 24, number)), unlike=(RESET_SET, own))
    return case


def run_ctrl_reset():
    """aux 1: reset in mid-traffic; 2: reset in a send; 3: reset at a line end; 0: normal."""
    case = Case("ctrl_reset", 808)
    rng = case.rng
    segment = case.segment([RESET_SET], fresh=True)
    shapes = [Shape(rng, rng.randrange(20, 100)) for _ in range(LANES)]
    for lane in range(LANES):
        case.line(segment, lane, edge_records(shapes[lane].next()))
    for trial in range(3):
        chosen = near_set(rng)
        segment = case.segment([chosen, RESET_SET], aux=1)
        for lane in range(LANES):
            for number in range(6):
                ranks = (0,) if number == 0 else (0, 1) if number < 5 else (1,)
                case.line(segment, lane, edge_records(shapes[lane].next(0.05)), ranks)
    for trial in range(20):
        chosen = near_set(rng)
        segment = case.segment([RESET_SET, chosen, RESET_SET], aux=2)
        for lane in range(LANES):
            case.line(segment, lane, edge_records(shapes[lane].next(0.05)), (0, 1, 2))
            case.line(segment, lane, edge_records(shapes[lane].next(0.05)), (2,))
    for trial in range(9):
        segment = case.segment([RESET_SET], aux=3)
        for lane in range(LANES):
            for _ in range(2):
                case.line(segment, lane, edge_records(shapes[lane].next(0.05)))

    # A committed set, then a control reset alone: aux 4 with the lanes idle at a line boundary, so
    # lines 2 on take the reset set; aux 5 in mid-traffic, where the testbench requires the reset
    # set from the first line accepted after the send.
    chosen = Params((17000, 8600, 4300, 2100, 1900), 64)
    for aux, count in ((4, 4), (5, 8)):
        segment = case.segment([chosen, RESET_SET], aux=aux)
        for lane in range(LANES):
            for number in range(count):
                if number < 2 or (aux == 5 and number == 0):
                    ranks, unlike = (0,), (RESET_SET,)
                elif aux == 4 or number >= 6:
                    ranks, unlike = (1,), (chosen,)
                else:
                    ranks, unlike = (0, 1), ()
                case.line(segment, lane, edge_records(shapes[lane].next(0.05)), ranks, unlike)
    return case


def run_resets():
    """Per order: random traffic with a random set, cut by both resets, then normal traffic."""
    case = Case("resets", 909)
    rng = case.rng
    for order in range(6):
        chosen = random_set(rng, rng.randrange(0, 300))
        segment = case.segment([chosen], fresh=order == 0, aux=1)
        for lane in range(LANES):
            previous = None
            for _ in range(3):
                records, previous = random_line(rng, previous)
                case.line(segment, lane, records)
        segment = case.segment([RESET_SET], fresh=True, aux=0)
        for lane in range(LANES):
            shape = Shape(rng, rng.randrange(20, 200))
            for _ in range(2):
                case.line(segment, lane, edge_records(shape.next()))
    return case


def run_regs():
    """Segment 1 has a dense line on lane 2; segments 2 and 3 follow the two commits."""
    case = Case("regs", 1010)
    rng = case.rng
    shapes = [Shape(rng, 64) for _ in range(LANES)]
    segment = case.segment([RESET_SET], fresh=True)
    for lane in range(LANES):
        for _ in range(2):
            case.line(segment, lane, edge_records(shapes[lane].next()))
    segment = case.segment([RESET_SET], aux=1)
    left = sorted(rng.randrange(0, 1000 * PX) for _ in range(256))
    for lane in range(LANES):
        if lane == 2:
            case.line(segment, lane, edge_records(alternating(left)))
            case.line(segment, lane, edge_records(alternating([x + 150 for x in left])))
            shapes[lane] = Shape(rng, 64)
        else:
            case.line(segment, lane, edge_records(shapes[lane].next()))
            case.line(segment, lane, edge_records(shapes[lane].next()))
    if not any(line["flags"] & model.LINE_CROWDED for line in case.segments[1]["lines"][2]):
        raise ValueError("regs: the dense lines of lane 2 hold no beat of more than four drawn edges")
    first = near_set(rng)
    second = Params((first.coefs[0] - 3000,) + first.coefs[1:], first.window)
    for aux, params in ((2, first), (3, second)):
        segment = case.segment([params], aux=aux)
        for lane in range(LANES):
            case.line(segment, lane, edge_records(shapes[lane].next()))
    return case


def run_limits():
    case = Case("limits", 1111)
    rng = case.rng
    zero_window = Params(RESET_SET.coefs, 0)
    full_window = Params((12000, 9000, 6000, 3000, 2768), MAX_X)
    wide_window = Params((13000, 8000, 5500, 3500, 2768), 34 * PX)
    segment = case.segment([RESET_SET], fresh=True)
    for lane in range(LANES):
        # more than 256 edges: the excess would fill the right part if drawn
        base = sorted(rng.randrange(0, 3000 * PX) for _ in range(256))
        excess = [3100 * PX + 7 * i for i in range(44 + lane)]
        over = alternating(base + excess)
        case.line(segment, lane, edge_records(over))
        case.line(segment, lane, edge_records(alternating([clamp(x + rng.randrange(-30, 30)) for x in base])))

        # no_edge records with and without eol, empty lines
        words = []
        for edge in alternating(sorted(rng.randrange(0, MAX_X) for _ in range(20))):
            words.append(record(rng.randrange(MAX_X), 1, no_edge=True))
            words.append(record(edge.x, edge.polarity, reserved=0x7FF))
        words.append(record(5, 1, eol=True, no_edge=True))
        case.line(segment, lane, words)
        case.line(segment, lane, [record(eol=True, no_edge=True)])
        case.line(segment, lane, [record(123, 1, eol=True, no_edge=True, reserved=0x555)])
        case.line(segment, lane, [record(no_edge=True)] * 5 + [record(eol=True, no_edge=True)])

        # both ends of the position range
        ends = [Edge(0, 1), Edge(0, 0), Edge(0, 1), Edge(40 * PX, 0), Edge(4000 * PX, 1),
                Edge(MAX_X - 1, 0), Edge(MAX_X, 1), Edge(MAX_X, 0), Edge(MAX_X, 1)]
        case.line(segment, lane, edge_records(ends))
        case.line(segment, lane, edge_records(ends))
        case.line(segment, lane, edge_records([Edge(0, 1)] + [Edge(MAX_X, 0)]))

        # ties and polarity mismatches: equal x without a match takes the old entry first
        tie = sorted(rng.sample(range(10 * PX, 4000 * PX, 3 * PX), 40))
        case.line(segment, lane, edge_records(alternating(tie, 1)))
        case.line(segment, lane, edge_records(alternating(tie, 0)))
        case.line(segment, lane, edge_records(alternating([x + 10 for x in tie], 0)))

        # pairs of equal lines, each pair 1/64 pixel beyond the window from the last
        for step in range(8):
            shifted = [64 * (100 + 300 * (i // 2)) + 64 * (20 + 3 * (i // 2)) * (i % 2) + 65 * (step // 2)
                       for i in range(16)]
            case.line(segment, lane, edge_records(alternating(shifted)))

        # inside state at the start of a line: a lone rising edge to the border, then an empty line;
        # an unclosed line, then a line with edges
        case.line(segment, lane, edge_records([Edge(4000 * PX, 1)]))
        case.line(segment, lane, [record(eol=True, no_edge=True)])
        unclosed = [Edge((100 + lane) * PX, 1), Edge(200 * PX, 0), Edge(3000 * PX + 9, 1)]
        case.line(segment, lane, edge_records(unclosed))
        case.line(segment, lane, edge_records([Edge(500 * PX, 1), Edge(600 * PX + 33, 0)]))

    # the wide window (34 pixels) has bit 11 set, so edges that move by 14 to
    # 20 pixels continue only if every window bit is used
    for params in (zero_window, full_window, wide_window):
        segment = case.segment([params])
        for lane in range(LANES):
            points = sorted(rng.sample(range(10 * PX, 4000 * PX, 5 * PX), 60))
            case.line(segment, lane, edge_records(alternating(points)))
            case.line(segment, lane, edge_records(alternating([x + (i % 3 == 0) for i, x in enumerate(points)])))
            case.line(segment, lane, edge_records(alternating([x + rng.randrange(-900, 900) for x in points])))
            case.line(segment, lane, edge_records([Edge(x, rng.randrange(2)) for x in points]))
            if params is wide_window:
                points = sorted(set(clamp(x + 20 * PX) for x in points))
                case.line(segment, lane, edge_records(alternating(points)))
                points = sorted(set(clamp(x - 14 * PX) for x in points))
                case.line(segment, lane, edge_records(alternating(points)))

    # window bits 17 and 16: a pair of edges that jumps by 1,100, 2,100 and
    # 3,100 pixels continues only with the windows that cover the jump
    top_window = Params(full_window.coefs, MAX_X)
    narrower = [Params(full_window.coefs, high | 0xFFFF) for high in (0x00000, 0x10000, 0x20000)]
    segment = case.segment([top_window])
    for lane in range(LANES):
        for number, start in enumerate((100 + 3 * lane, 1200 + 3 * lane, 3300 + 3 * lane, 200 + 3 * lane)):
            edges = [Edge(start * PX + 5, 1), Edge((start + 20) * PX + 9, 0)]
            case.line(segment, lane, edge_records(edges), unlike=narrower[:number])
    return case


def crowded_line(rng, beats=40, per_beat=6):
    """Edges six to a beat, far enough inside each beat that smoothing keeps them there."""
    chosen = sorted(rng.sample(range(512), beats))
    positions = sorted(beat * 512 + rng.randrange(16, 496) for beat in chosen for _ in range(per_beat))
    return alternating(positions)


def run_stall():
    """aux 0: pairs of a sparse line and a dense one, crowded where pair and lane have the same parity;
    2: a crowded pair after a core reset; 3: lines of 512 decisions with gaps in edge_valid before
    lines 5 and 8; 4: the same lines with the pixel stream held back at random; 1: beats of four edges."""
    case = Case("stall", 1212)
    rng = case.rng
    sparse = [Shape(rng, 64).next() for _ in range(LANES)]
    crowded = [crowded_line(rng) for _ in range(LANES)]
    pitched_line = [left_dense(7 * PX + 13 * lane) for lane in range(LANES)]
    for trial in range(7):
        segment = case.segment([RESET_SET], fresh=True, aux=0 if trial == 0 else 2)
        for lane in range(LANES):
            for pair in range(6 if trial == 0 else 1):
                dense = crowded[lane] if trial > 0 or (pair + lane) % 2 == 0 else pitched_line[lane]
                case.line(segment, lane, edge_records(sparse[lane]))
                case.line(segment, lane, edge_records(dense))
                if (dense is crowded[lane]) != case.conditions[-1][1]:
                    raise ValueError("stall: lane %d pair %d is not crowded as planned" % (lane, pair))
    for aux in (3, 4):
        segment = case.segment([RESET_SET], aux=aux)
        for lane in range(LANES):
            for number in range(10):
                shift = 23 * number % 64
                edges = left_dense(3 * PX + shift) if number % 2 else right_dense(lane + shift)
                case.line(segment, lane, edge_records(edges))
                if number > 0 and case.conditions[-1] != (True, False, 512):
                    raise ValueError("stall: sustained line %d is not of 512 decisions at the pitch" % number)
    segment = case.segment([RESET_SET], aux=1)
    for lane in range(LANES):
        for _ in range(3):
            beats = sorted(rng.sample(range(512), 64))
            positions = sorted(beat * 512 + rng.randrange(0, 512) for beat in beats for _ in range(4))
            case.line(segment, lane, edge_records(alternating(positions, rng.randrange(2))))
    return case


def second_round(lane, pitch, moved):
    """Edges eight to a group of eight pitches; the fifth of each group is moved left by `moved`."""
    base = 8 * PX * (13 * lane + 1)
    return alternating([base + pitch * i - (moved if i % 8 == 4 else 0) for i in range(256)])


def run_pitch():
    """aux 0: at a 2-pixel pitch, the fifth edge of each group continuing from 1 pixel to its left on
    the line before, so that five edges are drawn in one beat on every line; aux 1: the same at the
    minimum pitch, where the lines with the moved edges miss the pitch by the window and the others
    meet it, and no beat holds more than four drawn edges."""
    case = Case("pitch", 1414)
    for aux, pitch in ((0, 2 * PX), (1, MIN_PITCH)):
        segment = case.segment([RESET_SET], fresh=aux == 0, aux=aux)
        for lane in range(LANES):
            for number in range(6):
                moved = PX if number % 2 == 0 else 0
                case.line(segment, lane, edge_records(second_round(lane, pitch, moved)))
                met, crowded, _ = case.conditions[-1]
                limit_line = number % 2 == 1
                if aux == 0 and (met or (limit_line and not crowded)):
                    raise ValueError("pitch: lane %d line %d at 2 pixels not as planned" % (lane, number))
                if aux == 1 and (crowded or met != limit_line):
                    raise ValueError("pitch: lane %d line %d at the minimum pitch not as planned" % (lane, number))
    return case


def long_lines(rng, count, lane_shapes):
    return [[edge_records(shape.next(0.05)) for _ in range(count)] for shape in lane_shapes]


def run_store_resets():
    """aux 1: long lines held in the store and lost to a core reset; 2: short and empty lines after
    it, drawn with the committed set; 3: long lines held through a control reset, the first three
    decided with the committed set and the rest with the reset set."""
    case = Case("store_resets", 1313)
    rng = case.rng
    own = Params((17000, 8600, 4300, 2100, 1900), 96)
    shapes = [Shape(rng, 256, high=3800 * PX) for _ in range(LANES)]
    segment = case.segment([own], fresh=True, aux=1)
    for lane, lines in enumerate(long_lines(rng, 6, shapes)):
        for records in lines:
            case.line(segment, lane, records)
    segment = case.segment([own], fresh=True, aux=2)
    for lane in range(LANES):
        for count in (3, 0, 1, 5, 40, 2):
            edges = alternating(sorted(rng.randrange(0, 3800 * PX) for _ in range(count)))
            case.line(segment, lane, edge_records(edges), unlike=(RESET_SET,) if count else ())
    segment = case.segment([own, RESET_SET], aux=3)
    for lane in range(LANES):
        for number in range(7):
            ranks, unlike = ((0,), (RESET_SET,)) if number < 3 else ((1,), (own,))
            case.line(segment, lane, edge_records(shapes[lane].next(0.05)), ranks, unlike)
    return case


def run_backpressure():
    """aux 1: long lines, the pixel stream held back until the lanes stop taking records;
    2: short and empty lines followed by long ones, held back the same way."""
    case = Case("backpressure", 1515)
    rng = case.rng
    shapes = [Shape(rng, 256) for _ in range(LANES)]
    segment = case.segment([RESET_SET], fresh=True, aux=1)
    for lane, lines in enumerate(long_lines(rng, 7, shapes)):
        for records in lines:
            case.line(segment, lane, records)
    segment = case.segment([RESET_SET], aux=2)
    for lane in range(LANES):
        for count in (2, 0, 0, 4, 1, 3, 0, 6, 2, 5):
            case.line(segment, lane, edge_records(alternating(sorted(rng.randrange(0, MAX_X) for _ in range(count)))))
        for _ in range(3):
            case.line(segment, lane, edge_records(shapes[lane].next(0.05)))
    return case


def run_store_disable():
    """Long lines; lanes 0, 2 and 4 are disabled with the store full and enabled again once drained."""
    case = Case("store_disable", 1616)
    rng = case.rng
    segment = case.segment([RESET_SET], fresh=True)
    for lane, lines in enumerate(long_lines(rng, 9, [Shape(rng, 256) for _ in range(LANES)])):
        for records in lines:
            case.line(segment, lane, records)
    return case


def run_store_commit():
    """aux 1: a commit with the store full from the first line, so lines 0 to 2 keep the old set;
    aux 2: the same with the pixel stream held back from line 3, so lines 0 to 5 keep it."""
    case = Case("store_commit", 1717)
    rng = case.rng
    shapes = [Shape(rng, 256) for _ in range(LANES)]
    current = RESET_SET
    for aux, kept, count in ((1, 3, 6), (2, 6, 9)):
        following = near_set(rng, 96 if current.window == 64 else 64)
        segment = case.segment([current, following], fresh=aux == 1, aux=aux)
        for lane in range(LANES):
            for number in range(count):
                ranks, unlike = ((0,), (following,)) if number < kept else ((1,), (current,))
                case.line(segment, lane, edge_records(shapes[lane].next(0.05)), ranks, unlike)
        current = following
    return case


def moving_pairs(offset, line=0, step=0, jump_line=None):
    """Eight pairs of a rising and a falling edge, moved by `step` (1/64 pixel) each line; from
    `jump_line` on, every third pair jumps 40 pixels to the right."""
    edges = []
    for pair in range(8):
        left = (100 + 300 * pair) * PX + 7 * pair + line * step + offset
        if jump_line is not None and line >= jump_line and pair % 3 == 1:
            left += 40 * PX
        edges += [Edge(left, 1), Edge(left + (20 + 3 * pair) * PX + 19, 0)]
    return edges


def run_window_edge():
    """Pairs of equal lines, each pair moved from the last by the window (64), then by the window
    and 1/64 pixel; aux 1 offers each line only once the lane has drained, aux 2 offers them with
    gaps in both streams after a core reset."""
    case = Case("window_edge", 1818)
    narrower = Params(RESET_SET.coefs, RESET_SET.window - 1)
    wider = Params(RESET_SET.coefs, RESET_SET.window + 1)
    for aux in (1, 2):
        segment = case.segment([RESET_SET], fresh=True, aux=aux)
        for lane in range(LANES):
            offset, unlike = 0, ()
            for number in range(8):
                if number > 0 and number % 2 == 0:
                    by_window = number % 4 == 2
                    offset += 64 if by_window else 65
                    unlike = (narrower,) if by_window else (wider,)
                else:
                    unlike = ()
                case.line(segment, lane, edge_records(moving_pairs(offset + 5 * lane)), unlike=unlike)
    return case


def run_disable_line():
    """Lines whose pairs move 2.5 pixels a line. Lanes are disabled inside line 2 (lane 0 at its
    start), a set with a 4-pixel window is committed while they are drained, and the lines after
    the enable continue the edges of the last line before the disable."""
    case = Case("disable_line", 1919)
    wide = Params((13000, 9000, 5500, 3000, 2268), 4 * PX)
    segment = case.segment([RESET_SET, wide], fresh=True)
    for lane in range(LANES):
        for number in range(6):
            records = edge_records(moving_pairs(11 * lane, number, 160, jump_line=4))
            later = number > 2 or (number == 2 and lane == 0)
            if number == 3:
                table = case.tables[lane][0]
                if model.process_line([], records, wide).checksum == model.process_line(table, records, wide).checksum:
                    raise ValueError("disable_line: lane %d line 3 draws alike without the table" % lane)
            case.line(segment, lane, records, (1,) if later else (0,), unlike=(RESET_SET,) if later else ())
    return case


def run_window_commit():
    """A commit with the store full from the first beat, as in store_commit. Lines 0 to 2 continue
    every edge with one old entry left at the last decision, and the first edge of line 3 moves by
    2 pixels, more than the held set's window of 1 pixel and within the committed set's 3 pixels,
    so it continues only if its first comparison already takes the committed window."""
    case = Case("window_commit", 2525)
    held = RESET_SET
    following = Params((18000, 8000, 4000, 2000, 2000), 3 * PX)
    segment = case.segment([held, following], fresh=True, aux=1)
    for lane in range(LANES):
        positions = [(100 + 7 * lane + 60 * i) * PX + 13 * lane for i in range(32)]
        moved = [positions[0] + 2 * PX] + positions[1:]
        if not held.window < moved[0] - positions[0] <= following.window:
            raise ValueError("window_commit: lane %d first edge not between the two windows" % lane)
        for number in range(4):
            edges = alternating(positions if number < 3 else moved)
            ranks, unlike = ((0,), (following,)) if number < 3 else ((1,), (held,))
            case.line(segment, lane, edge_records(edges), ranks, unlike)
    return case


def run_window_bits():
    """Windows with many bits set. Each line continues edges that moved by exactly the window, after
    an ended decision, after a new decision and with both heads moving, so that every set bit of
    the window changes the line."""
    case = Case("window_bits", 2626)
    for window in (0x2EF, 0xD10):
        params = Params(RESET_SET.coefs, window)
        narrower = tuple(Params(params.coefs, window & ~(1 << bit)) for bit in range(18) if window >> bit & 1)
        segment = case.segment([params], fresh=window == 0x2EF)
        for lane in range(LANES):
            base = (40 + 23 * lane) * PX
            gap = 2 * window + 40 * PX
            start, step = base + gap, 3 * gap
            old = [Edge(base, 1), Edge(start, 1), Edge(start + window + 4 * PX, 0),
                   Edge(start + step, 1), Edge(start + step + window + 4 * PX, 0)]
            new = [Edge(base, 1), Edge(start + 4 * PX, 0), Edge(start + step - 2 * PX, 0),
                   Edge(start + step + window, 1), Edge(start + step + 2 * window + 4 * PX, 0)]
            case.line(segment, lane, edge_records(old))
            case.line(segment, lane, edge_records(new), unlike=narrower)
    return case


# The recorded case of a line whose first decision follows an ended last
# decision of the line before, in the cycle that makes set B active. The
# testbench reproduces its timing from the core reset.
FIRST_WINDOW_LINES = [
    "78a0166d 8e002464 00054395 46a55646 14616c94 00060de7 9da69ac7 00071cfa 18c332a2 0003f100 32a3ffae 559bc61f",
    "18a00763 0000162d 000016ae 000424a5 000025c8 0004ddec 000543d6 00055605 6c460e27 00069664 d1469b07 eec2be80"
    " 27e31d3a 3c431d3b 000332f2 0003f0c0 6447ff56 78391c2b",
    "c8e00001 00040036 000003f6 000016ef 00002587 0000d989 48e4ddab ff60ddac 2be55605 8222823d 82c696be 0006a818"
    " 0002be3f 0002bec1 00031d3a 5a031d7a 320332e2 00073333 cac783aa 00078d80 0003f0c0 9563f101 4b07ff56 ea3cabcf",
]


def run_first_window():
    """Set A, a core reset, and set B committed straight after it, which reaches the pending bank
    while line 1 is decided. Lines 0 and 1 take A, lines 2 and 3 take B. Line 1 ends with an ended
    decision, and line 2's first edge continues the old entry at 0x00763 only under B's window.
    Line 3 repeats line 2, so that line 2's entries reach the filter."""
    case = Case("first_window", 2727)
    held = Params((0, 8192, 4096, 0, 2048), 64)
    following = Params((21565, 8192, 4096, 894, 2048), 0x1E684)
    lines = [[int(word, 16) for word in text.split()] for text in FIRST_WINDOW_LINES]
    lines.append(lines[2])
    segment = case.segment([held, following], fresh=True)
    for lane in range(LANES):
        for number, records in enumerate(lines):
            if number < 2:
                case.line(segment, lane, records, (0,))
            else:
                variants = case.line(segment, lane, records, (1,), unlike=(held,))
                if number == 2 and model.render(variants[0]["drawn"])[:8] != [0] * 8:
                    raise ValueError("first_window: beat 0 of line 2 is not blank under set B")
    return case


def run_idle_burst():
    """Line R (256 edges from 3075 + 23/64 pixels at a 4-pixel pitch) alone, then L (256 edges from
    2 pixels), R, L, R after an idle lane, and the same burst again after a disable and an enable.
    L's last 256 decisions end R's entries."""
    case = Case("idle_burst", 2828)
    right = edge_records(pitched(3075 * PX + 23, 4 * PX))
    left = edge_records(pitched(2 * PX, 4 * PX))
    segment = case.segment([RESET_SET], fresh=True)
    for lane in range(LANES):
        for number in range(9):
            case.line(segment, lane, left if number % 2 else right)
            met, crowded, decisions = case.conditions[-1]
            if not met or crowded or decisions != (256 if number == 0 else 512):
                raise ValueError("idle_burst: lane %d line %d not as planned" % (lane, number))
    return case


# One more than a lane holds with its pixel stream held back
SHORT_LINES = 29


def run_short_lines():
    """17 lines of one edge each, offered back to back, then one-record lines, some of them empty,
    offered with the pixel stream held back until the lane stops taking records."""
    case = Case("short_lines", 2929)
    segment = case.segment([RESET_SET], fresh=True)
    for lane in range(LANES):
        for number in range(SHORT_LINES):
            if number < 17:
                edges = [Edge((100 + number) * PX, 1)]
            else:
                edges = [] if number % 5 == 3 else [Edge((300 + 2 * number + lane) * PX + 5, number & 1)]
            case.line(segment, lane, edge_records(edges))
    return case

RUNS = {
    "workload": run_workload, "dense": run_dense, "random": run_random, "commit": run_commit,
    "enable": run_enable, "straight": run_straight, "core_reset": run_core_reset,
    "ctrl_reset": run_ctrl_reset, "resets": run_resets, "regs": run_regs, "limits": run_limits,
    "stall": run_stall, "pitch": run_pitch, "store_resets": run_store_resets, "backpressure": run_backpressure,
    "store_disable": run_store_disable, "store_commit": run_store_commit, "window_edge": run_window_edge,
    "disable_line": run_disable_line, "window_commit": run_window_commit, "window_bits": run_window_bits,
    "first_window": run_first_window, "idle_burst": run_idle_burst, "short_lines": run_short_lines,
}


def main():
    parser = argparse.ArgumentParser(description="Writes the case files of the testbench")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    total = 0
    for name in arguments.runs:
        case = RUNS[name]()
        path, words = case.write(arguments.out)
        if words > 1 << 17:
            raise ValueError("%s: %d words, more than the testbench holds" % (name, words))
        met = sum(1 for line_met, _, _ in case.conditions if line_met)
        crowded = sum(1 for _, line_crowded, _ in case.conditions if line_crowded)
        lines = len(case.conditions)
        total += os.path.getsize(path)
        print("%-13s %6d words, %3d lines, %3d meet the rate condition, %3d crowded"
              % (name, words, lines, met, crowded))
    print("%d bytes in all" % total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
