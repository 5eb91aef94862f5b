#!/usr/bin/env python3
# ============================================================================
# stage_margins.py
# Setup slack and margins by flow stage
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Stage, where the flow leaves its slow-corner setup slack, and how
STAGES = [
    ("placement", "reports/place_slow.rpt", "summary"),
    ("clock tree", "logs/4_1_cts.log", "repair"),
    ("global route", "reports/5_1_grt_slow.rpt", "summary"),
    ("routed", "reports/6_final_slow.rpt", "summary"),
    ("extracted", None, "layout"),
]

ESTIMATES = {
    "placement": "placement estimate, ideal clocks",
    "clock tree": "placement estimate, after the tree's repair",
    "global route": "global-route estimate",
    "routed": "the flow's extraction",
    "extracted": "the flow's SPEF, read by OpenSTA",
}

# OpenSTA's warning where a placed design is timed without wire parasitics
NO_WIRES = "STA-9772"


class Unparsed(Exception):
    pass


def one_figure(text, path, line):
    found = re.findall(rf"^{line}\s+(-?\d+(?:\.\d+)?)\b", text, re.MULTILINE)
    if len(found) != 1:
        raise Unparsed(f"{path}: {len(found)} lines '{line}'")
    return float(found[0])


# A latch that borrows reads a setup slack of 0. Where a level has latches,
# its figure is the lower of its other endpoints' worst slack and the
# latches' least margin, the most that a latch may borrow less what it
# borrows; both are returned with it. A report that gives no latch count
# is read only for a level without latches.
def latch_figures(text, path, prefix, latched):
    if not re.search(rf"^{prefix} latches\S*\s", text, re.MULTILINE):
        if latched:
            raise Unparsed(f"{path}: no latch figures for a level with latches")
        return None
    latches = one_figure(text, path, rf"{prefix} latches\S*")
    if not latches:
        return None
    register = one_figure(text, path, rf"{prefix} register_wns\S*")
    margin = one_figure(text, path, rf"{prefix} latch_margin\S*")
    return min(register, margin), register, margin


def summary_wns(text, path, latched):
    wns = one_figure(text, path, "summary wns_slow")
    figures = latch_figures(text, path, "summary", latched)
    return (wns, None) if figures is None else (figures[0], figures[2])


# The setup repair after the tree prints a table whose last row, "final",
# gives the WNS the stage leaves. The repair may run again after the hold
# repair, and the last table's final row is the one that stands.
def repair_wns(text, path, latched):
    lines = text.splitlines()
    header = [number for number, line in enumerate(lines)
              if re.match(r"^\s*Iter\s*\|.*\|\s*WNS\s*\|", line)]
    if not header:
        raise Unparsed(f"{path}: no setup repair table")
    columns = [column.strip() for column in lines[header[-1]].split("|")]
    wns = columns.index("WNS")
    for line in lines[header[-1] + 1:]:
        cells = [cell.strip() for cell in line.split("|")]
        if cells[0] == "final":
            try:
                return float(cells[wns]), None
            except (IndexError, ValueError):
                raise Unparsed(f"{path}: unreadable row '{line.strip()}'")
        if not line.strip() or line.startswith("["):
            break
    raise Unparsed(f"{path}: setup repair table has no final row")


def layout_wns(text, path, latched):
    wns = one_figure(text, path, "layout setup_wns")
    figures = latch_figures(text, path, "layout", True)
    return (wns, None) if figures is None else (figures[0], figures[2])


# The extracted stage is read first: its latch count tells whether the
# other stages must give latch figures too
def level_slacks(directory, extracted, skipped=()):
    slacks = {}
    margins = {}
    wireless = set()
    latched = None
    for stage, name, kind in [STAGES[-1], *STAGES[:-1]]:
        if stage in skipped:
            continue
        path = Path(extracted) if kind == "layout" else Path(directory) / name
        if not path.is_file():
            raise Unparsed(f"missing {path}")
        text = path.read_text(errors="replace")
        reader = {"summary": summary_wns, "repair": repair_wns, "layout": layout_wns}[kind]
        slacks[stage], margins[stage] = reader(text, path, latched)
        if kind == "layout":
            latched = margins[stage] is not None
        if NO_WIRES in text:
            wireless.add(stage)
    return slacks, margins if latched else None, wireless


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in
                                   zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *map(line, rows), rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DIR",
                        help="a level and the folder that holds its reports/ and logs/")
    parser.add_argument("--extracted", action="append", default=[], metavar="LEVEL=LOG",
                        help="the level's slow-corner log of scripts/layout_figures.py")
    parser.add_argument("--reserve", type=float, default=0.10,
                        help="ns kept on top of the largest drop")
    parser.add_argument("--start", choices=[stage for stage, _, _ in STAGES],
                        help="first stage that the levels have, such as routed for an ECO level")
    args = parser.parse_args()

    # A level that starts later, such as an ECO on a routed database, has
    # no stages ahead of its start; their rows say so
    names = [stage for stage, _, _ in STAGES]
    skipped = names[:names.index(args.start)] if args.start else []

    extracted = dict(item.split("=", 1) for item in args.extracted)
    slacks = {}
    latch_margins = {}
    wireless = set()
    failures = []
    for item in args.levels:
        level, directory = item.split("=", 1)
        if level not in extracted:
            failures.append(f"no extracted figure for {level}")
            continue
        try:
            slacks[level], margins, stages = level_slacks(directory, extracted[level], skipped)
            wireless |= stages
            if margins is not None:
                latch_margins[level] = margins
        except Unparsed as problem:
            failures.append(str(problem))
    if failures:
        for failure in failures:
            print(f"FAIL {failure}", file=sys.stderr)
        return 1

    levels = list(slacks)
    final = names[-1]
    rows = []
    for index, stage in enumerate(names):
        if stage in skipped:
            columns = sum(3 if level in latch_margins else 2 for level in levels)
            rows.append([stage, f"none, the levels start at the {args.start} stage"] + ["-"] * (columns + 2))
            continue
        row = [stage, "none, the timer saw no wires" if stage in wireless else ESTIMATES[stage]]
        drops = []
        for level in levels:
            wns = slacks[level][stage]
            following = slacks[level][names[index + 1]] if index + 1 < len(names) else None
            row += [f"{wns:.3f}", "" if following is None else f"{wns - following:.3f}"]
            if level in latch_margins:
                margin = latch_margins[level][stage]
                row.append("" if margin is None else f"{margin:.3f}")
            drops.append(wns - slacks[level][final])
        largest = max(0.0, *drops)
        row += [f"{largest:.3f}", f"{largest + args.reserve:.3f}"]
        rows.append(row)

    header = ["Stage", "Parasitics"]
    for level in levels:
        header += [f"{level} WNS", f"{level} drop"]
        if level in latch_margins:
            header.append(f"{level} latches")
    header += ["Largest drop", "Margin"]

    print(".. Generated by scripts/stage_margins.py from the flow's reports; do not edit.")
    print()
    print(f"The table gives the setup WNS at the slow corner after each stage of "
          f"{' and '.join(levels)}, in ns, and its drop to the next stage. The margin that a "
          f"stage must keep is the largest drop from it to the extracted figure at either "
          f"level, where slack was lost, plus a reserve of {args.reserve:.2f} ns.")
    if latch_margins:
        print(f"A latch that borrows reads a setup slack of 0, so the WNS of "
              f"{' and '.join(latch_margins)} is the lower of the other endpoints' worst slack "
              f"and the latches' least margin, the most that a latch may borrow less what it "
              f"borrows, which the latches column gives. The clock tree's row is the repair's "
              f"own figure.")
    print()
    print(table(header, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
