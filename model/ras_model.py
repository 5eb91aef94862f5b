#!/usr/bin/env python3
# =============================================================================
# ras_model.py
# Reference model of the edge-smoothing rasterizer
# =============================================================================

import argparse
import sys
from collections import namedtuple
from fractions import Fraction

# -----------------------------------------------------------------------------
# Formats
# -----------------------------------------------------------------------------

FRACTION_BITS = 6
POSITION_MAX  = (1 << 18) - 1
PIXELS        = 4096
BEAT_PIXELS   = 8
BEATS         = PIXELS // BEAT_PIXELS
MAX_EDGES     = 256
AGE_MAX       = 7

X_MASK        = POSITION_MAX
POLARITY_BIT  = 1 << 18
EOL_BIT       = 1 << 19
NO_EDGE_BIT   = 1 << 20

Params = namedtuple("Params", "coefs window")
Entry  = namedtuple("Entry", "p1 p2 p3 p4 age polarity")
Edge   = namedtuple("Edge", "x polarity")

RESET_SET        = Params((16384, 8192, 4096, 2048, 2048), 64)
PASS_THROUGH_SET = Params((32767, 0, 0, 0, 0), 64)
EXACT_SET        = Params((16384, 16384, 0, 0, 0), 64)


def shorten(value, f, g):
    """R(v, f, g): round half up to g fractional bits, saturate to the field."""
    shift = f - g
    return min((value + (1 << (shift - 1))) >> shift, (1 << (12 + g)) - 1)


def record(x=0, polarity=0, eol=False, no_edge=False, reserved=0):
    word = (x & X_MASK) | (POLARITY_BIT if polarity else 0)
    word |= (EOL_BIT if eol else 0) | (NO_EDGE_BIT if no_edge else 0)
    return word | ((reserved & 0x7FF) << 21)


def edge_records(edges, eol=True):
    """Records of a line that holds just these edges; an empty line gets a no_edge record."""
    if not edges:
        return [record(eol=True, no_edge=True)] if eol else []
    words = [record(e.x, e.polarity) for e in edges]
    if eol:
        words[-1] |= EOL_BIT
    return words


def line_edges(records):
    """Drawn edges of one line: records without no_edge, the first 256 only."""
    edges = []
    for word in records:
        if not word & NO_EDGE_BIT:
            edges.append(Edge(word & X_MASK, 1 if word & POLARITY_BIT else 0))
    return edges[:MAX_EDGES]


def split_lines(records):
    lines, current = [], []
    for word in records:
        current.append(word)
        if word & EOL_BIT:
            lines.append(current)
            current = []
    return lines, current

# -----------------------------------------------------------------------------
# Matcher
# -----------------------------------------------------------------------------

def match(edges, table, window):
    """Decisions in order: ('continue', n, o), ('new', n, None), ('ended', None, o)."""
    decisions = []
    n = o = 0
    while n < len(edges) or o < len(table):
        if n < len(edges) and o < len(table):
            edge, entry = edges[n], table[o]
            if edge.polarity == entry.polarity and abs(edge.x - entry.p1) <= window:
                decisions.append(("continue", n, o))
                n += 1
                o += 1
            elif edge.x < entry.p1:
                decisions.append(("new", n, None))
                n += 1
            else:
                decisions.append(("ended", None, o))
                o += 1
        elif n < len(edges):
            decisions.append(("new", n, None))
            n += 1
        else:
            decisions.append(("ended", None, o))
            o += 1
    return decisions


def new_entry(edge):
    x = edge.x
    return Entry(x, shorten(x, 6, 4), shorten(x, 6, 2), shorten(x, 6, 0), 0, edge.polarity)


def continued_entry(edge, old):
    return Entry(edge.x, shorten(old.p1, 6, 4), shorten(old.p2, 4, 2), shorten(old.p3, 2, 0),
                 min(old.age + 1, AGE_MAX), edge.polarity)

# -----------------------------------------------------------------------------
# Filter
# -----------------------------------------------------------------------------

def taps(edge, old):
    x = edge.x
    if old is None:
        return (x, x, shorten(x, 6, 4) * 4, shorten(x, 6, 2) * 16, shorten(x, 6, 0) * 64)
    return (x, old.p1, old.p2 * 4, old.p3 * 16, old.p4 * 64)


def smooth(tap_values, coefs):
    total = sum(c * t for c, t in zip(coefs, tap_values))
    return min(max((total + (1 << 14)) >> 15, 0), POSITION_MAX)


def monotone(positions):
    drawn, last = [], None
    for y in positions:
        last = y if last is None else max(y, last)
        drawn.append(last)
    return drawn

# -----------------------------------------------------------------------------
# Renderer
# -----------------------------------------------------------------------------

def coverage(drawn_edges):
    """Inside points of every pixel on the 1/64 grid, 0 to 64."""
    cover = [0] * PIXELS
    inside, start = 0, 0

    def add(a, b):
        while a < b:
            pixel = a >> FRACTION_BITS
            stop = min(b, (pixel + 1) << FRACTION_BITS)
            cover[pixel] += stop - a
            a = stop

    for position, polarity in drawn_edges:
        if inside:
            add(start, position)
        inside, start = polarity, position
    if inside:
        add(start, PIXELS << FRACTION_BITS)
    return cover


def gray(points):
    return (255 * points + 32) >> 6


def render(drawn_edges):
    return [gray(c) for c in coverage(drawn_edges)]


def beats(pixels):
    words = []
    for g in range(BEATS):
        word = 0
        for i in range(BEAT_PIXELS):
            word |= pixels[BEAT_PIXELS * g + i] << (8 * i)
        words.append(word)
    return words


def checksum(beat_words):
    """FNV-1a over 64-bit beats, kept to 64 bits."""
    value = 0xCBF29CE484222325
    for word in beat_words:
        value = ((value ^ word) * 0x100000001B3) & 0xFFFFFFFFFFFFFFFF
    return value

# -----------------------------------------------------------------------------
# Lane
# -----------------------------------------------------------------------------

LineResult = namedtuple("LineResult", "edges decisions table smoothed drawn pixels beats checksum")


def process_line(table, records, params):
    """One line against the previous line's table; returns the result and the new table."""
    edges = line_edges(records)
    decisions = match(edges, table, params.window)
    new_table, smoothed = [], []
    for kind, n, o in decisions:
        if kind == "ended":
            continue
        edge = edges[n]
        old = table[o] if kind == "continue" else None
        new_table.append(continued_entry(edge, old) if old else new_entry(edge))
        smoothed.append(smooth(taps(edge, old), params.coefs))
    drawn = list(zip(monotone(smoothed), [e.polarity for e in edges]))
    pixels = render(drawn)
    words = beats(pixels)
    return LineResult(edges, decisions, new_table, smoothed, drawn, pixels, words, checksum(words))


class Lane:
    """Table state of one lane across lines; reset() empties both halves."""

    def __init__(self):
        self.table = []

    def reset(self):
        self.table = []

    def line(self, records, params):
        result = process_line(self.table, records, params)
        self.table = result.table
        return result

# -----------------------------------------------------------------------------
# Rate condition
# -----------------------------------------------------------------------------

def decision_positions(result, table):
    positions = []
    for kind, n, o in result.decisions:
        positions.append(table[o].p1 if kind == "ended" else result.edges[n].x)
    return positions


def condition_terms(params):
    """S and E of the rate condition, exact, E in pixels."""
    c = [Fraction(value, 32768) for value in params.coefs]
    w = Fraction(params.window, 1 << FRACTION_BITS)
    s = sum(c)
    e = (abs(c[1]) * w + abs(c[2]) * (2 * w + Fraction(1, 32)) + abs(c[3]) * (3 * w + Fraction(5, 32))
         + abs(c[4]) * (4 * w + Fraction(21, 32)))
    return s, e


def minimum_pitch(params):
    """(2 + 2E) / S in pixels, or None where S <= 0."""
    s, e = condition_terms(params)
    return (2 + 2 * e) / s if s > 0 else None


def rate_condition(records, params):
    """(met, narrowest pitch in pixels or None) of a line's records under the active set."""
    s, e = condition_terms(params)
    positions = [Fraction(word & X_MASK, 1 << FRACTION_BITS) for word in records if not word & NO_EDGE_BIT]
    gaps = [b - a for a, b in zip(positions, positions[1:])]
    narrowest = min(gaps) if gaps else None
    met = s > 0 and len(positions) <= MAX_EDGES
    if met and narrowest is not None:
        met = narrowest >= (2 + 2 * e) / s
    if met and s > 1 and positions:
        met = positions[-1] <= (Fraction(POSITION_MAX, 1 << FRACTION_BITS) - e) / s
    return met, narrowest


def beat_load(result):
    """Most drawn edges of the line in one beat."""
    per_beat = {}
    for position, _ in result.drawn:
        beat = position >> (FRACTION_BITS + 3)
        per_beat[beat] = per_beat.get(beat, 0) + 1
    return max(per_beat.values(), default=0)

# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------
# Words, 32 bits each, one per line of hex:
#   header   magic, version, set count, segment count, lane count
#   sets     c0 c1 c2 c3 c4 window, for each set
#   offsets  start word of each segment
#   segment  flags, rank count, set of each rank, aux, start word of each lane's lines
#   lines    line count, then per line: record count, flags, edge count, records,
#            and per variant: rank, checksum low, checksum high, drawn edges

CASE_MAGIC     = 0x52415343
CASE_VERSION   = 1
SEGMENT_FRESH  = 1
LINE_MEETS     = 1
LINE_CROWDED   = 2


def write_case(path, command, sets, segments, lanes):
    words = [CASE_MAGIC, CASE_VERSION, len(sets), len(segments), lanes]
    for params in sets:
        words += [c & 0xFFFF for c in params.coefs] + [params.window]
    offset_slot = len(words)
    words += [0] * len(segments)
    for index, segment in enumerate(segments):
        words[offset_slot + index] = len(words)
        words += [segment["flags"], len(segment["ranks"])] + list(segment["ranks"]) + [segment.get("aux", 0)]
        lane_slot = len(words)
        words += [0] * lanes
        for lane in range(lanes):
            words[lane_slot + lane] = len(words)
            lines = segment["lines"][lane]
            words.append(len(lines))
            for line in lines:
                variants = line["variants"]
                words += [len(line["records"]),
                          line["flags"] | (len(variants) << 8),
                          len(variants[0]["drawn"])]
                words += line["records"]
                for variant in variants:
                    value = variant["checksum"]
                    words += [variant["rank"], value & 0xFFFFFFFF, value >> 32]
                    words += [p | (POLARITY_BIT if s else 0) for p, s in variant["drawn"]]
    with open(path, "w") as handle:
        handle.write("// generated by %s; do not edit\n" % command)
        for word in words:
            handle.write("%08x\n" % word)
    return len(words)


def read_case(path):
    words = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    if words[0] != CASE_MAGIC or words[1] != CASE_VERSION:
        raise ValueError("%s: not a case file" % path)
    set_count, segment_count, lanes = words[2], words[3], words[4]
    sets, at = [], 5
    for _ in range(set_count):
        coefs = tuple(w - 0x10000 if w & 0x8000 else w for w in words[at:at + 5])
        sets.append(Params(coefs, words[at + 5]))
        at += 6
    segments = []
    for index in range(segment_count):
        at = words[5 + 6 * set_count + index]
        flags, rank_count = words[at], words[at + 1]
        ranks = words[at + 2:at + 2 + rank_count]
        aux = words[at + 2 + rank_count]
        lane_starts = words[at + 3 + rank_count:at + 3 + rank_count + lanes]
        segment = {"flags": flags, "ranks": ranks, "aux": aux, "lines": []}
        for start in lane_starts:
            lines, at = [], start + 1
            for _ in range(words[start]):
                record_count, flags_word, edge_count = words[at:at + 3]
                at += 3
                records = words[at:at + record_count]
                at += record_count
                variants = []
                for _ in range((flags_word >> 8) & 0xFF):
                    rank, low, high = words[at:at + 3]
                    at += 3
                    drawn = [(w & X_MASK, 1 if w & POLARITY_BIT else 0) for w in words[at:at + edge_count]]
                    at += edge_count
                    variants.append({"rank": rank, "checksum": low | (high << 32), "drawn": drawn})
                lines.append({"records": records, "flags": flags_word & 0xFF, "variants": variants})
            segment["lines"].append(lines)
        segments.append(segment)
    return sets, segments

# -----------------------------------------------------------------------------
# Stated facts
# -----------------------------------------------------------------------------

def straight_errors(params, base, lines=6, rounding=True):
    """Errors in 1/64 pixel of a straight edge at base + f/64 on each line, for f = 0..63."""
    errors = []
    for fraction in range(64):
        x = base + fraction
        table, line_errors = [], []
        for _ in range(lines):
            records = edge_records([Edge(x, 1)])
            if rounding:
                result = process_line(table, records, params)
            else:
                result = truncated_line(table, records, params)
            table = result.table
            line_errors.append(result.drawn[0][0] - x)
        errors.append(line_errors)
    return errors


def truncated_line(table, records, params):
    """The same line with every shortening truncated, for comparison only."""
    global shorten
    kept = shorten
    shorten = lambda v, f, g: min(v >> (f - g), (1 << (12 + g)) - 1)
    try:
        return process_line(table, records, params)
    finally:
        shorten = kept


def check_facts(verbose=True):
    failures = []

    def report(ok, text):
        if verbose or not ok:
            print("%-4s %s" % ("ok" if ok else "FAIL", text))
        if not ok:
            failures.append(text)

    # straight edge with the reset set, from the fourth line on
    for base in (100 * 64, 7 * 64, 2047 * 64, 4000 * 64):
        steady = [e for per_x in straight_errors(RESET_SET, base) for e in per_x[3:]]
        last = [per_x[5] for per_x in straight_errors(RESET_SET, base)]
        report(min(steady) == -2 and max(steady) == 4,
               "specification 4.3: straight edge at %d px, errors %d to %d /64 (stated -2 to +4)"
               % (base // 64, min(steady), max(steady)))
        report(sum(last) == 64,
               "specification 4.3: straight edge at %d px, mean error %d/4096 px (stated +1/64)"
               % (base // 64, sum(last)))
        bound = (RESET_SET.coefs[2] * 2 + RESET_SET.coefs[3] * 10 + RESET_SET.coefs[4] * 42
                 + 32768 // 2) / 32768.0
        report(max(abs(e) for e in steady) <= bound,
               "specification 4.3: |error| within the bound of %.2f/64" % bound)

    exact = straight_errors(RESET_SET, 100 * 64 + 63)[0]
    report(all(e == 0 for e in exact[3:]),
           "specification 4.3: edge at 100 + 63/64 drawn exactly from the fourth line on (errors %s)" % exact)

    truncated = [e for per_x in straight_errors(RESET_SET, 100 * 64, rounding=False) for e in per_x[5:]]
    report(min(truncated) == -5 and max(truncated) == 0 and sum(truncated) == -160,
           "specification 4.3: truncation gives %d to %d /64, mean %.2f/64 (stated -5 to 0, -2.5)"
           % (min(truncated), max(truncated), sum(truncated) / 64.0))

    # pass-through set, every x
    worst, differ = 0, []
    for x in range(POSITION_MAX + 1):
        y = smooth((x, x, 0, 0, 0), PASS_THROUGH_SET.coefs)
        worst = max(worst, x - y)
        if y != x + (16384 - x) // 32768:
            differ.append(x)
    report(worst == 8, "specification 4.4: pass-through draws at most %d/64 left (stated 8/64)" % worst)
    far = smooth((4095 * 64,) * 2 + (0, 0, 0), PASS_THROUGH_SET.coefs)
    report(far == 4094 * 64 + 56, "specification 4.4: x = 4095 drawn at %d + %d/64 (stated 4094 + 56/64)"
           % (far // 64, far % 64))
    report(not differ,
           "specification 4.4: y = x - ceil((x - 16384) / 32768) for every x (%d values differ, "
           "first at x = %s)" % (len(differ), differ[:3]))
    exact_set = [e for per_x in straight_errors(EXACT_SET, 100 * 64) for e in per_x]
    report(all(e == 0 for e in exact_set), "specification 4.4: (16384, 16384, 0, 0, 0) passes a straight edge exactly")

    # rate condition terms with the reset set and a window of 1 pixel
    s, e = condition_terms(RESET_SET)
    report(s == 1 and e == Fraction(127, 128),
           "specification 7.2: S = %s and E = %s px with the reset set (stated 1 and 127/128)" % (s, e))
    pitch = minimum_pitch(RESET_SET)
    report(pitch == 3 + Fraction(63, 64), "specification 7.2: minimum pitch %s px (stated 3 + 63/64)" % pitch)
    moved = [x for x in range(POSITION_MAX + 1)
             if smooth(taps(Edge(x, 1), None), RESET_SET.coefs) != x]
    report(not moved, "specification 7.2: edges new on every line drawn at S x exactly with the reset set "
           "(%d of %d positions differ, first at x = %s)" % (len(moved), POSITION_MAX + 1, moved[:3]))

    # rendering examples
    report(gray(32) == 128 and gray(64) == 255 and gray(0) == 0, "specification 5.1: gray of 0, 32 and 64")

    # inside state at the start of a line
    lane = Lane()
    rising = lane.line(edge_records([Edge(4000 * 64, 1)]), RESET_SET)
    empty = lane.line(edge_records([]), RESET_SET)
    report(rising.pixels[:4000] == [0] * 4000 and rising.pixels[4000:] == [255] * 96,
           "specification 5.1: a lone rising edge at 4000 px draws 255 from pixel 4000 to the border")
    report(empty.pixels == [0] * PIXELS, "specification 5.1: the empty line after it is 4,096 pixels of 0")
    lane.line(edge_records([Edge(100 * 64, 1), Edge(200 * 64, 0), Edge(3000 * 64, 1)]), RESET_SET)
    closed = lane.line(edge_records([Edge(500 * 64, 1), Edge(600 * 64, 0)]), RESET_SET)
    report(closed.pixels == [0] * 500 + [255] * 100 + [0] * (PIXELS - 600),
           "specification 5.1: a line after an unclosed line starts outside")
    return failures

# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def command_render(arguments):
    sets, segments = read_case(arguments.case)
    lanes = [Lane() for _ in segments[0]["lines"]] if segments else []
    mismatches = 0
    for index, segment in enumerate(segments):
        for lane_index, lines in enumerate(segment["lines"]):
            lane = lanes[lane_index]
            if segment["flags"] & SEGMENT_FRESH:
                lane.reset()
            tables = [lane.table]
            for line_index, line in enumerate(lines):
                next_tables = []
                for variant in line["variants"]:
                    params = sets[segment["ranks"][variant["rank"]]]
                    for table in tables:
                        result = process_line(table, line["records"], params)
                        next_tables.append(result.table)
                        ok = result.checksum == variant["checksum"] and result.drawn == variant["drawn"]
                        mismatches += not ok
                        show = (arguments.segment in (None, index) and arguments.lane in (None, lane_index)
                                and arguments.line in (None, line_index))
                        if show or not ok:
                            print("segment %d lane %d line %d rank %d: %d edges, checksum %016x %s"
                                  % (index, lane_index, line_index, variant["rank"], len(result.drawn),
                                     result.checksum, "ok" if ok else "DIFFERS FROM CASE FILE"))
                        if show and arguments.edges:
                            for (position, polarity), edge in zip(result.drawn, result.edges):
                                print("  x %6d  drawn %6d  polarity %d" % (edge.x, position, polarity))
                        if show and arguments.pixels:
                            for g in range(BEATS):
                                print("  beat %3d  %016x" % (g, result.beats[g]))
                unique = []
                for table in next_tables:
                    if table not in unique:
                        unique.append(table)
                tables = unique
            lane.table = tables[0]
    print("%d mismatches" % mismatches)
    return 1 if mismatches else 0


def command_condition(arguments):
    """Each line of a case file against the rate condition, on the first set it may use."""
    sets, segments = read_case(arguments.case)
    lanes = [Lane() for _ in segments[0]["lines"]] if segments else []
    for index, segment in enumerate(segments):
        for lane_index, lines in enumerate(segment["lines"]):
            lane = lanes[lane_index]
            if segment["flags"] & SEGMENT_FRESH:
                lane.reset()
            for line_index, line in enumerate(lines):
                params = sets[segment["ranks"][line["variants"][0]["rank"]]]
                result = lane.line(line["records"], params)
                met, narrowest = rate_condition(line["records"], params)
                pitch = minimum_pitch(params)
                show = (arguments.segment in (None, index) and arguments.lane in (None, lane_index)
                        and arguments.line in (None, line_index))
                if show:
                    print("segment %d lane %d line %2d: %3d edges, %3d decisions, narrowest pitch %s px "
                          "against %s px, condition %s, at most %d drawn edges a beat"
                          % (index, lane_index, line_index, len(result.edges), len(result.decisions),
                             "-" if narrowest is None else "%.4f" % narrowest,
                             "-" if pitch is None else "%.4f" % pitch,
                             "met" if met else "missed", beat_load(result)))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Rasterizer reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    render_parser = commands.add_parser("render", help="render a case file and compare it with its expected values")
    render_parser.add_argument("case")
    render_parser.add_argument("--segment", type=int)
    render_parser.add_argument("--lane", type=int)
    render_parser.add_argument("--line", type=int)
    render_parser.add_argument("--edges", action="store_true", help="list input and drawn edges")
    render_parser.add_argument("--pixels", action="store_true", help="list the output beats")
    condition_parser = commands.add_parser("condition", help="check every line of a case file against the rate condition")
    condition_parser.add_argument("case")
    condition_parser.add_argument("--segment", type=int)
    condition_parser.add_argument("--lane", type=int)
    condition_parser.add_argument("--line", type=int)
    commands.add_parser("check", help="check the facts that the specification states")
    arguments = parser.parse_args()
    if arguments.command == "render":
        return command_render(arguments)
    if arguments.command == "condition":
        return command_condition(arguments)
    failures = check_facts()
    print("%d failed" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
