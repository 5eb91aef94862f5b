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


def summary_wns(text, path):
    found = re.findall(r"^summary wns_slow\s+(-?\d+\.\d+)\s*$", text, re.MULTILINE)
    if len(found) != 1:
        raise Unparsed(f"{path}: {len(found)} lines 'summary wns_slow'")
    return float(found[0])


# The setup repair after the tree prints a table whose last row, "final",
# gives the WNS the stage leaves. The hold repair's table comes after it.
def repair_wns(text, path):
    lines = text.splitlines()
    header = [number for number, line in enumerate(lines)
              if re.match(r"^\s*Iter\s*\|.*\|\s*WNS\s*\|", line)]
    if len(header) != 1:
        raise Unparsed(f"{path}: {len(header)} setup repair tables")
    columns = [column.strip() for column in lines[header[0]].split("|")]
    wns = columns.index("WNS")
    for line in lines[header[0] + 1:]:
        cells = [cell.strip() for cell in line.split("|")]
        if cells[0] == "final":
            try:
                return float(cells[wns])
            except (IndexError, ValueError):
                raise Unparsed(f"{path}: unreadable row '{line.strip()}'")
        if not line.strip() or line.startswith("["):
            break
    raise Unparsed(f"{path}: setup repair table has no final row")


def layout_wns(text, path):
    found = re.findall(r"^layout setup_wns\s+(-?\d+\.\d+)\s*$", text, re.MULTILINE)
    if len(found) != 1:
        raise Unparsed(f"{path}: {len(found)} lines 'layout setup_wns'")
    return float(found[0])


def level_slacks(directory, extracted):
    slacks = {}
    wireless = set()
    for stage, name, kind in STAGES:
        path = Path(extracted) if kind == "layout" else Path(directory) / name
        if not path.is_file():
            raise Unparsed(f"missing {path}")
        text = path.read_text(errors="replace")
        reader = {"summary": summary_wns, "repair": repair_wns, "layout": layout_wns}[kind]
        slacks[stage] = reader(text, path)
        if NO_WIRES in text:
            wireless.add(stage)
    return slacks, wireless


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
    args = parser.parse_args()

    extracted = dict(item.split("=", 1) for item in args.extracted)
    slacks = {}
    wireless = set()
    failures = []
    for item in args.levels:
        level, directory = item.split("=", 1)
        if level not in extracted:
            failures.append(f"no extracted figure for {level}")
            continue
        try:
            slacks[level], stages = level_slacks(directory, extracted[level])
            wireless |= stages
        except Unparsed as problem:
            failures.append(str(problem))
    if failures:
        for failure in failures:
            print(f"FAIL {failure}", file=sys.stderr)
        return 1

    levels = list(slacks)
    names = [stage for stage, _, _ in STAGES]
    final = names[-1]
    rows = []
    for index, stage in enumerate(names):
        row = [stage, "none, the timer saw no wires" if stage in wireless else ESTIMATES[stage]]
        drops = []
        for level in levels:
            wns = slacks[level][stage]
            following = slacks[level][names[index + 1]] if index + 1 < len(names) else None
            row += [f"{wns:.3f}", "" if following is None else f"{wns - following:.3f}"]
            drops.append(wns - slacks[level][final])
        largest = max(0.0, *drops)
        row += [f"{largest:.3f}", f"{largest + args.reserve:.3f}"]
        rows.append(row)

    header = ["Stage", "Parasitics"]
    for level in levels:
        header += [f"{level} WNS", f"{level} drop"]
    header += ["Largest drop", "Margin"]

    print(".. Generated by scripts/stage_margins.py from the flow's reports; do not edit.")
    print()
    print(f"The table gives the setup WNS at the slow corner after each stage of "
          f"{' and '.join(levels)}, in ns, and its drop to the next stage. The margin that a "
          f"stage must keep is the largest drop from it to the extracted figure at either "
          f"level, where slack was lost, plus a reserve of {args.reserve:.2f} ns.")
    print()
    print(table(header, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
