#!/usr/bin/env python3
# ============================================================================
# layout_figures.py
# Utilization, insertion delay and skew of both routed levels
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from bisect import bisect_right
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "layout_figures.tcl"


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME",
                        help="a level; its settings follow as NAME.def=, NAME.spef=, ...")
    parser.add_argument("--set", action="append", default=[], metavar="NAME.KEY=VALUE",
                        help="keys: def, spef, sdc, lefs, slow_libs, fast_libs")
    parser.add_argument("--block", default="ras_lane", help="the hardened block")
    parser.add_argument("--block-views", required=True, metavar="PATTERN",
                        help="the block's timing view, with {corner}")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=1200)
    return parser.parse_args()


# ----------------------------------------------------------------------------
# One session a level and corner
# ----------------------------------------------------------------------------
def run_session(args, level, settings, corner):
    out = Path(args.out) / f"{level}_{corner}.log"
    env = {
        "LAYOUT_LEFS": settings["lefs"],
        "LAYOUT_LIBS": settings[f"{corner}_libs"],
        "LAYOUT_DEF": settings["def"],
        "LAYOUT_SDC": settings["sdc"],
        "LAYOUT_SPEF": settings["spef"].format(corner=corner),
    }
    command = [args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads),
               "-exit", str(SCRIPT)]
    result = {"level": level, "corner": corner, "problems": [], "log": out,
              "ran": " ".join(f"{key}={shlex.quote(value)}" for key, value in env.items())
              + " " + " ".join(command) + f" > {out} 2>&1"}
    start = time.monotonic()
    with open(out, "w") as stream:
        try:
            process = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                     env={**os.environ, **env}, timeout=args.timeout)
            if process.returncode:
                result["problems"].append(f"openroad exit {process.returncode}")
        except subprocess.TimeoutExpired:
            result["problems"].append(f"stopped after {args.timeout:.0f} s")
    result["seconds"] = time.monotonic() - start

    text = out.read_text(errors="replace")
    result["registers"] = {}
    result["macros"] = []
    for line in text.splitlines():
        words = line.split()
        if line.startswith("layout utilization "):
            result["utilization"] = [float(word) for word in words[2:]]
        elif line.startswith("layout blockages "):
            result["blockages"] = (int(words[2]), int(words[3]))
        elif line.startswith("layout registers "):
            result["registers"][words[2]] = [int(words[3])] + [float(word) for word in words[4:]]
        elif re.match(r"layout (setup|hold)_(wns|tns) ", line):
            result.setdefault("slack", {})[words[1]] = words[2]
        elif line.startswith("layout latches "):
            result["latches"] = int(words[2])
        elif line.startswith("layout register_wns "):
            result["register_wns"] = words[2]
        elif line.startswith("layout latch_margin "):
            result["latch_margin"] = words[2]
        elif line.startswith("layout macro "):
            result["macros"].append((words[2], words[3], float(words[4]), float(words[5])))
        elif re.match(r"(\[ERROR|Error)", line):
            result["problems"].append(line.strip())
    if "layout done" not in text.splitlines():
        result["problems"].append("session did not finish")
    if len(result.get("slack", {})) != 4:
        result["problems"].append("no slack")
    if "latches" not in result:
        result["problems"].append("no latch count")
    elif result["latches"] and ("register_wns" not in result or "latch_margin" not in result):
        result["problems"].append("latches without their margin or the other endpoints' slack")
    if "utilization" not in result or "blockages" not in result:
        result["problems"].append("no utilization")
    if not any(figures[0] for figures in result["registers"].values()):
        result["problems"].append("no register has a clock latency")
    return result


# ----------------------------------------------------------------------------
# The block's own insertion delay, from its timing view
# ----------------------------------------------------------------------------
def numbers(text):
    return [float(value) for value in re.sub(r'[\s"\\]', "", text).split(",")]


def clock_tree_paths(view, pin="clk"):
    text = Path(view).read_text()
    templates = {name: numbers(index) for name, index in re.findall(
        r"lu_table_template\((\w+)\)\s*\{\s*variable_1\s*:\s*input_net_transition\s*;"
        r"\s*index_1\(([^)]*)\)", text)}
    start = text.find(f'pin("{pin}")')
    if start < 0:
        start = text.find(f"pin({pin})")
    if start < 0:
        raise ValueError(f"{view}: no pin {pin}")
    following = re.compile(r"\bpin\s*\(").search(text, start + 1)
    text = text[:following.start()] if following else text
    tables = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        table = re.compile(r"timing_type\s*:\s*" + kind + r"\s*;\s*cell_rise\((\w+)\)\s*\{"
                           r"\s*(?:index_1\(([^)]*)\)\s*;\s*)?values\(([^)]*)\)")
        match = table.search(text, start)
        if not match:
            raise ValueError(f"{view}: no {kind} on {pin}")
        template, index, values = match.groups()
        index = numbers(index) if index else templates.get(template)
        if index is None:
            raise ValueError(f"{view}: no template {template}")
        tables[kind] = (index, numbers(values))
    return tables


def insertion_table(view):
    """The block's mean insertion against clock pin slew, beside its view."""
    path = Path(str(view)[:-len(".lib")] + ".arrival") if str(view).endswith(".lib") else None
    if path is None or not path.is_file():
        raise ValueError(f"{view}: no insertion table beside it")
    rows = [[float(word) for word in line.split()] for line in path.read_text().splitlines() if line.strip()]
    if len(rows) < 2 or any(len(row) != 2 for row in rows):
        raise ValueError(f"{path}: not a table of slew and mean insertion")
    return [row[0] for row in rows], [row[1] for row in rows]


def lookup(table, slew):
    index, values = table
    if len(index) != len(values):
        raise ValueError("table and index differ in length")
    at = min(max(bisect_right(index, slew) - 1, 0), len(index) - 2)
    share = (slew - index[at]) / (index[at + 1] - index[at])
    return values[at] + share * (values[at + 1] - values[at])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    args = arguments()
    settings = {level: {} for level in args.level}
    for item in args.set:
        key, value = item.split("=", 1)
        level, name = key.split(".", 1)
        settings[level][name] = value
    corners = args.corners.split()
    Path(args.out).mkdir(parents=True, exist_ok=True)

    failures = []
    needed = ["def", "spef", "sdc", "lefs"] + [f"{corner}_libs" for corner in corners]
    for level, values in settings.items():
        for key in needed:
            if key not in values:
                failures.append(f"{level}: no {key}")
                continue
            for name in values[key].split():
                for corner in (corners if "{corner}" in name else [None]):
                    if corner is not None and not (ROOT / name.format(corner=corner)).is_file():
                        failures.append(f"{level}: missing file {name.format(corner=corner)}")
                if "{corner}" in name:
                    continue
                if not (ROOT / name).is_file():
                    failures.append(f"{level}: missing file {name}")
    views = {corner: args.block_views.format(corner=corner) for corner in corners}
    for view in views.values():
        if not (ROOT / view).is_file():
            failures.append(f"missing file {view}")

    results = []
    if not failures:
        sessions = [(level, settings[level], corner) for level in args.level for corner in corners]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda session: run_session(args, *session), sessions))
    for result in results:
        print(f"ran {result['level']} {result['corner']} in {result['seconds']:.0f} s:\n"
              f"  {result['ran']}")
        failures += [f"{result['level']} {result['corner']}: {problem}"
                     for problem in result["problems"]]
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("layout figures: FAIL")
        return 1

    # Utilization
    print("\nCore utilization: cell area (taps and antenna diodes, no fill or decap) over the "
          "core less macros and placement blockages, um2\n")
    print(f"{'level':>9} {'core':>12} {'macros':>12} {'blockages':>10} {'free':>12} "
          f"{'cells':>11} {'util. %':>8}")
    shown = set()
    for result in results:
        if result["level"] in shown:
            continue
        shown.add(result["level"])
        core, macros, blockages, free, cells, percent = result["utilization"]
        count, soft = result["blockages"]
        note = f"  ({count} blockages, {soft} soft)" if count else ""
        print(f"{result['level']:>9} {core:12.0f} {macros:12.0f} {blockages:10.0f} {free:12.0f} "
              f"{cells:11.0f} {percent:8.2f}{note}")

    # Slack
    print("\nSlack of each level with its extracted SPEF, functional mode, ns (the top "
          "reads the block's timing view). A latch that borrows reads a setup slack of 0, so "
          "a level with latches also gives the worst setup slack of its other endpoints and "
          "the latches' least margin, the most that a latch may borrow less what it borrows\n")
    print(f"{'level':>9} {'corner':>6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} "
          f"{'hold TNS':>10} {'other WNS':>10} {'latches':>8}")
    for result in results:
        slack = result["slack"]
        print(f"{result['level']:>9} {result['corner']:>6} " + " ".join(
            f"{slack[key]:>10}" for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"))
            + f" {result.get('register_wns', '-'):>10} {result.get('latch_margin', '-'):>8}")

    # Insertion delay
    print("\nInsertion delay from the clock port to register clock pins, midway between early "
          "and late arrival, ns; skew is the spread\n")
    print(f"{'level':>9} {'corner':>6} {'clock':>9} {'registers':>9} {'min':>7} {'mean':>7} "
          f"{'max':>7} {'skew':>7}")
    for result in results:
        for clock, figures in result["registers"].items():
            if not figures[0]:
                print(f"{result['level']:>9} {result['corner']:>6} {clock:>9} {0:9d}")
                continue
            count, low, mean, high = figures
            print(f"{result['level']:>9} {result['corner']:>6} {clock:>9} {count:9d} {low:7.3f} "
                  f"{mean:7.3f} {high:7.3f} {high - low:7.3f}")
    for result in results:
        if result["level"] != args.block:
            continue
        for clock, pin, latency, slew in result["macros"]:
            print(f"{result['level']:>9} {result['corner']:>6} {clock:>9} "
                      f"{'macro':>9} {pin} {latency:.3f}")

    # The lanes' registers at the top, from the view and from the block's SPEF
    blocks = [(result, clock, pin, latency, slew) for result in results
              for clock, pin, latency, slew in result["macros"]
              if result["level"] != args.block]
    own_block = {result["corner"]: result["registers"] for result in results
                 if result["level"] == args.block}
    if blocks:
        print(f"\nAt the top: latency to each {args.block} clock pin; the block's own insertion "
              f"delay from its view at that pin's slew and from its SPEF; the arrival at its "
              f"registers that each gives, and its offset from the mean of the top's own "
              f"registers, ns\n")
        print(f"{'corner':>6} {'clock':>6} {'instance':<18} {'pin':>6} {'slew':>6} "
              f"{'view min':>8} {'view max':>8} {'SPEF':>6} {'by view':>8} {'by SPEF':>8} "
              f"{'by table':>8} {'top own':>8} {'offset':>7}")
    tables = {}
    insertions = {}
    for corner in {result["corner"] for result, *_ in blocks}:
        try:
            tables[corner] = clock_tree_paths(ROOT / views[corner])
            insertions[corner] = insertion_table(ROOT / views[corner])
        except ValueError as problem:
            failures.append(str(problem))
    by_tables = {}
    for result, clock, pin, latency, slew in blocks:
        if result["corner"] not in tables:
            continue
        try:
            early = lookup(tables[result["corner"]]["min_clock_tree_path"], slew)
            late = lookup(tables[result["corner"]]["max_clock_tree_path"], slew)
        except ValueError as problem:
            failures.append(str(problem))
            continue
        inside = own_block.get(result["corner"], {}).get(clock)
        if not inside or not inside[0]:
            failures.append(f"no registers of {args.block} on {clock} at {result['corner']}")
            continue
        own = [(figures[0], figures[2]) for figures in result["registers"].values() if figures[0]]
        if not own:
            failures.append(f"no registers of {result['level']} itself")
            continue
        mean = sum(count * value for count, value in own) / sum(count for count, _ in own)
        by_view = latency + (early + late) / 2
        by_spef = latency + inside[2]
        by_table = latency + lookup(insertions[result["corner"]], slew)
        by_tables.setdefault((result["corner"], clock), []).append(by_table)
        print(f"{result['corner']:>6} {clock:>6} {pin.split('/')[0]:<18} {latency:6.3f} "
              f"{slew:6.3f} {early:8.3f} {late:8.3f} {inside[2]:6.3f} {by_view:8.3f} "
              f"{by_spef:8.3f} {by_table:8.3f} {mean:8.3f} {by_spef - mean:7.3f}")

    # The mean over the blocks by their insertion tables is the figure from
    # which the top's clk port budgets count
    for (corner, clock), values in sorted(by_tables.items()):
        print(f"{corner:>6} {clock:>6} mean arrival at the {args.block} registers by table "
              f"{sum(values) / len(values):.3f}")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("layout figures: " + ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
