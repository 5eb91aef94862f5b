#!/usr/bin/env python3
# ============================================================================
# reset_report.py
# Verdict of the four-state reset runs
# ============================================================================
"""Table and verdict of the reset runs left in one folder.

A run passes only when the simulator exited 0 and the testbench's summary
lines are all there, with no unknown control output and a last verdict of
PASS. A missing folder, status or log, or a summary that cannot be read,
fails the run.
"""

import argparse
import re
import sys
from pathlib import Path

SAMPLES = re.compile(r"^reset_tb: (\w+) traffic, (\d+) cycles after release, (\d+) samples, (\d+) unknown$")
TRAFFIC = re.compile(r"^reset_tb: (\d+) records accepted, (\d+) beats rendered, (\d+) register operations$")


def judge(folder):
    """Row of one run: figures, result and the first complaint."""
    row = {"seconds": "-", "samples": "-", "unknown": "-", "records": "-", "beats": "-",
           "operations": "-", "result": "FAIL", "reason": ""}
    status_file = folder / "sim.status"
    log_file = folder / "sim.log"
    if not status_file.is_file() or not log_file.is_file():
        row["reason"] = f"no status or log in {folder}"
        return row
    row["seconds"] = (folder / "sim.seconds").read_text().strip() if (folder / "sim.seconds").is_file() else "-"
    status = status_file.read_text().strip()
    lines = log_file.read_text(errors="replace").splitlines()

    samples = traffic = None
    for line in lines:
        samples = SAMPLES.match(line) or samples
        traffic = TRAFFIC.match(line) or traffic
    if samples:
        row.update(samples=samples.group(3), unknown=samples.group(4))
    if traffic:
        row.update(records=traffic.group(1), beats=traffic.group(2), operations=traffic.group(3))
    verdicts = [line for line in lines if line in ("PASS", "FAIL")]
    errors = [line.strip() for line in lines if re.search(r"\berror\b|\$error|\bfatal\b", line, re.IGNORECASE)]

    if status == "124":
        row["reason"] = "time-out"
    elif errors:
        row["reason"] = errors[0]
    elif status != "0":
        row["reason"] = f"simulator exit {status}"
    elif not samples or not traffic:
        row["reason"] = "no summary from the testbench"
    elif not verdicts or verdicts[-1] != "PASS":
        row["reason"] = "testbench verdict FAIL"
    elif samples.group(4) != "0":
        row["reason"] = f"{samples.group(4)} unknown samples"
    else:
        row["result"] = "pass"
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True)
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()

    folder = Path(arguments.dir)
    columns = ("run", "seconds", "samples", "unknown", "records", "beats", "operations", "result")
    table = [columns]
    reasons = []
    for run in arguments.runs:
        row = judge(folder / run)
        table.append((run,) + tuple(row[column] for column in columns[1:]))
        if row["result"] != "pass":
            reasons.append(f"{run}: {row['reason']}")

    widths = [max(len(row[column]) for row in table) for column in range(len(columns))]
    lines = ["  ".join(value.ljust(widths[column]) for column, value in enumerate(row)).rstrip() for row in table]
    lines += reasons
    lines.append(f"{len(arguments.runs) - len(reasons)} of {len(arguments.runs)} runs pass")
    lines.append("PASS" if not reasons else "FAIL")
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not reasons else 1


if __name__ == "__main__":
    sys.exit(main())
