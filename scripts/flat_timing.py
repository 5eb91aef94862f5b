#!/usr/bin/env python3
# ============================================================================
# flat_timing.py
# Flat timing of the top by mode and corner
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"

# SPEF names that the netlists leave out on purpose: the antenna diodes,
# which the flow's final netlist drops
ABSENT_IN_NETLIST = re.compile(r"(ANTENNA_\d+|lane_clk_diode_\d+)(:DIODE)?$")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="ras")
    parser.add_argument("--block", default="ras_lane")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--block-paths", required=True,
                        help="instances that get the block's SPEF, space separated")
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--typical-cells", default="",
                        help="Liberty cells with a typical view only")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--reports", action="append", default=[], metavar="LEVEL=DIR",
                        help="the flow's reports of a level, for comparison")
    parser.add_argument("--sdc-root", default=str(ROOT),
                        help="folder the SDCs' own source commands count from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--max-memory-gb", type=float, default=10)
    return parser.parse_args()


# ----------------------------------------------------------------------------
# One sta session
# ----------------------------------------------------------------------------
def rss_kb(pid):
    try:
        with open(f"/proc/{pid}/status") as status:
            for line in status:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def run_session(args, mode, sdc, corner, libs):
    out = Path(args.out) / f"{mode}_{corner}"
    env = {
        "FLAT_OUT": str(out),
        "FLAT_LIBS": libs,
        "FLAT_TOP": args.top,
        "FLAT_BLOCK": args.block,
        "FLAT_TOP_NETLIST": args.top_netlist,
        "FLAT_TOP_SPEF": args.top_spef.format(corner=corner),
        "FLAT_BLOCK_NETLIST": args.block_netlist,
        "FLAT_BLOCK_SPEF": args.block_spef.format(corner=corner),
        "FLAT_BLOCK_PATHS": args.block_paths,
        "FLAT_SDC": sdc,
        "FLAT_TYPICAL_CELLS": args.typical_cells,
    }
    command = [args.sta, "-no_init", "-no_splash", "-threads", str(args.threads),
               "-exit", str(SCRIPT)]
    log = Path(f"{out}.log")
    result = {"mode": mode, "corner": corner, "log": log, "problems": [],
              "ran": " ".join(f"{key}={shlex.quote(value)}" for key, value in env.items())
              + " " + " ".join(command) + f" > {log} 2>&1"}

    start = time.monotonic()
    peak = 0
    with open(log, "w") as stream:
        process = subprocess.Popen(command, cwd=args.sdc_root, stdout=stream,
                                   stderr=subprocess.STDOUT, env={**os.environ, **env})
        while process.poll() is None:
            peak = max(peak, rss_kb(process.pid))
            if time.monotonic() - start > args.timeout:
                process.kill()
                result["problems"].append(f"stopped after {args.timeout:.0f} s")
            elif peak > args.max_memory_gb * 1024 * 1024:
                process.kill()
                result["problems"].append(f"stopped at {peak / 1024 / 1024:.1f} GB")
            time.sleep(1)
    result["seconds"] = time.monotonic() - start
    result["peak_gb"] = peak / 1024 / 1024
    if process.returncode:
        result["problems"].append(f"sta exit {process.returncode}")
    judge(result, log.read_text(errors="replace"))
    return result


def judge(result, text):
    figures = {}
    arrivals = []
    unreached = []
    blocks = {}
    absent = 0
    problems = result["problems"]
    for line in text.splitlines():
        words = line.split()
        if line.startswith("flat arrival "):
            clock, group, count = words[2], words[3], int(words[4])
            arrivals.append((clock, group, count, *map(float, words[5:9])))
        elif line.startswith("flat unreached "):
            unreached.append((words[2], words[3], int(words[4])))
        elif line.startswith("flat block "):
            blocks[words[2]] = words[3]
        elif line.startswith("flat unannotated "):
            result.setdefault("bare", []).append(words[2])
        elif line.startswith("flat check_setup "):
            result.setdefault("check_setup", []).append(" ".join(words[2:]))
        elif line.startswith("flat ") and len(words) == 3:
            figures[words[1]] = words[2]
        elif missing := re.match(r"Warning 16(?:48|50): .* (instance|net) (\S+) not found", line):
            kind, name = missing.groups()
            if ABSENT_IN_NETLIST.match(name):
                absent += kind == "instance"
            else:
                problems.append(line.strip())
        elif line.startswith("Error") or "[ERROR" in line:
            problems.append(line.strip())
    result.update(figures=figures, arrivals=arrivals, unreached=unreached, absent=absent)

    if "flat done" not in text.splitlines():
        problems.append("session did not finish")
    for block, spef in blocks.items():
        if spef != "spef":
            problems.append(f"{block} has no SPEF")
    for key in ("setup_wns", "hold_wns"):
        value = figures.get(key)
        if value is None:
            problems.append(f"no {key}")
        elif float(value) < 0:
            problems.append(f"{key.replace('_', ' ')} {value} ns")
    if int(figures.get("unconstrained", "0")):
        problems.append(f"{figures['unconstrained']} unconstrained endpoints")
    if int(figures.get("unannotated_loaded", "0")):
        problems.append(f"{figures['unannotated_loaded']} loaded drivers without parasitics, "
                        f"such as {', '.join(result['bare'][:3])}")


# ----------------------------------------------------------------------------
# The flow's level-by-level figures
# ----------------------------------------------------------------------------
def level_figures(reports, corner):
    path = Path(reports) / f"6_final_{corner}.rpt"
    if not path.is_file():
        return None, f"missing {path}"
    summary = {}
    text = path.read_text(errors="replace")
    summary["wires"] = "STA-9772" not in text
    for line in text.splitlines():
        match = re.match(r"summary (\w+?)_(slow|fast)\s+(-?[\d.]+)$", line)
        if match:
            summary[match.group(1)] = match.group(3)
    # A level with latches also gives its register and latch figures
    if not {"wires", "wns", "tns", "hold_wns", "hold_tns"} <= set(summary):
        return None, f"no summary lines in {path}"
    return summary, None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    args = arguments()
    absolute = lambda names: " ".join(str(ROOT / name) for name in names.split())
    for key in ("top_netlist", "top_spef", "block_netlist", "block_spef", "out", "sdc_root",
                "slow_libs", "fast_libs"):
        setattr(args, key, absolute(getattr(args, key)))
    args.sdc = [f"{mode}={ROOT / name}" for mode, name in
                (item.split("=", 1) for item in args.sdc)]
    corners = {"slow": args.slow_libs, "fast": args.fast_libs}
    modes = dict(item.split("=", 1) for item in args.sdc)
    wanted = args.corners.split()
    Path(args.out).mkdir(parents=True, exist_ok=True)

    failures = []
    spefs = [name.format(corner=corner) for name in (args.top_spef, args.block_spef)
             for corner in wanted]
    inputs = [args.top_netlist, args.block_netlist, *spefs,
              *modes.values(), *args.slow_libs.split(), *args.fast_libs.split()]
    for name in inputs:
        if not Path(name).is_file():
            failures.append(f"missing file {name}")
    for corner in wanted:
        if corner not in corners:
            failures.append(f"unknown corner {corner}")

    sessions = [(mode, sdc, corner, corners[corner]) for mode, sdc in modes.items()
                for corner in wanted if corner in corners]
    print(f"flat timing of {args.top} with {args.block} at {args.block_paths}")
    for name in inputs:
        print(f"  input {name}")
    print("  one SPEF a level and corner" if "{corner}" in args.top_spef
          else "  one SPEF a level, read at every corner")

    results = []
    if not failures:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda session: run_session(args, *session), sessions))

    for result in results:
        print(f"\nran {result['mode']} {result['corner']} in {result['seconds']:.0f} s, "
              f"peak {result['peak_gb']:.1f} GB:\n  {result['ran']}")

    # Slack
    print("\nFlat slack (ns)\n")
    header = ("mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS",
              "endpoints", "setup fail", "hold fail", "unconstr.")
    print("  ".join(f"{title:>10}" for title in header))
    for result in results:
        figures = result["figures"]
        row = [result["mode"], result["corner"]] + [figures.get(key, "-") for key in (
            "setup_wns", "setup_tns", "hold_wns", "hold_tns", "endpoints",
            "setup_failing", "hold_failing", "unconstrained")]
        print("  ".join(f"{value:>10}" for value in row))

    # Clock arrival
    print("\nClock arrival at register clock pins, midway between early and late, ns "
          "(offset: against the mean of the top's own registers; unreached: clock pins "
          "that the clock never reaches)\n")
    print(f"{'mode':>6} {'corner':>6} {'clock':>9} {'registers':<24} {'count':>6} "
          f"{'mean':>7} {'min':>7} {'max':>7} {'spread':>7} {'offset':>7} {'unreached':>9}")
    for result in results:
        own = [row for row in result["arrivals"] if row[1] == "top"]
        total = sum(row[2] for row in own)
        reference = sum(row[2] * row[3] for row in own) / total if total else None
        if reference is None:
            result["problems"].append("no register of the top's own")
        missed = {(clock, group): count for clock, group, count in result["unreached"]}
        for clock, group, count, mean, low, high, spread in result["arrivals"]:
            offset = f"{mean - reference:7.3f}" if reference is not None else "-"
            print(f"{result['mode']:>6} {result['corner']:>6} {clock:>9} {group:<24} "
                  f"{count:6d} {mean:7.3f} {low:7.3f} {high:7.3f} {spread:7.3f} {offset:>7} "
                  f"{missed.pop((clock, group), 0):9d}")
        for (clock, group), count in missed.items():
            print(f"{result['mode']:>6} {result['corner']:>6} {clock:>9} {group:<24} "
                  f"{0:6d} {'-':>7} {'-':>7} {'-':>7} {'-':>7} {'-':>7} {count:9d}  empty")
            result["problems"].append(f"{clock} reaches none of the {count} registers "
                                      f"of {group}")

    # Against the level-by-level figures
    print("\nFunctional mode, flat against the flow's level-by-level reports (ns)\n")
    print(f"{'level':>9} {'corner':>6} {'setup WNS':>10} {'setup TNS':>10} "
          f"{'hold WNS':>10} {'hold TNS':>10}")
    for level_reports in args.reports:
        level, directory = level_reports.split("=", 1)
        for corner in wanted:
            summary, problem = level_figures(directory, corner)
            if problem:
                failures.append(problem)
                continue
            print(f"{level:>9} {corner:>6} {summary['wns']:>10} {summary['tns']:>10} "
                  f"{summary['hold_wns']:>10} {summary['hold_tns']:>10}"
                  + ("" if summary["wires"] else "  timed without wire parasitics (STA-9772)"))
    for result in results:
        if result["mode"] == "func":
            figures = result["figures"]
            print(f"{'flat':>9} {result['corner']:>6} "
                  + " ".join(f"{figures.get(key, '-'):>10}" for key in (
                      "setup_wns", "setup_tns", "hold_wns", "hold_tns")))

    # Notes and verdict
    print()
    for result in results:
        for finding in result.get("check_setup", []):
            print(f"note: {result['mode']} {result['corner']}: check_setup: {finding}")
        timed = {(row[0], row[1]) for row in result["arrivals"]}
        for clock, group, count in result["unreached"]:
            if (clock, group) in timed:
                print(f"note: {result['mode']} {result['corner']}: {clock} never reaches "
                      f"{count} register clock pins of {group}")
        if result["absent"]:
            print(f"note: {result['mode']} {result['corner']}: {result['absent']} antenna "
                  f"diode pins in the SPEF are not in the netlists and are left out")
        failures += [f"{result['mode']} {result['corner']}: {problem}"
                     for problem in result["problems"]]
    for failure in failures:
        print(f"FAIL {failure}")
    print("flat timing: " + ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
