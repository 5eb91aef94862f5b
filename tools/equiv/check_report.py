#!/usr/bin/env python3
# ============================================================================
# check_report.py
# Pass or fail one eqcheck report
# ============================================================================
"""Exit 0 only for an eqcheck report that proves the designs equivalent.

A missing or unreadable report, any other verdict, and a candidate whose
instances were dropped as undefined all fail. One summary line is printed
either way.
"""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_report.py JOB REPORT.json")
    job, path = sys.argv[1:]

    try:
        with open(path) as source:
            report = json.load(source)
        verdict = report["verdict"]
        exit_code = report["exit_code"]
        wall = report["resources"]["wall_s"]
        counted = report["counted"]
        dropped = counted["instances_dropped"]
        comparison = report["comparison"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit("%s: no usable report in %s (%s)" % (job, path, error))

    stores = counted.get("stores", ["-", "-"])
    print("%-16s %-14s %8.1f s  %6s registers  %5d outputs  %4d box pins"
          % (job, verdict, wall, stores[1], counted.get("outputs_compared", 0),
             counted.get("box_pins_compared", 0)))
    for assumption in report.get("assumes", []):
        print("%-16s   assumes %s" % ("", assumption))

    failures = []
    if verdict != "EQUIVALENT" or exit_code != 0:
        failures.append("%s (exit %s): %s" % (verdict, exit_code, report.get("why", "")))
    if any(dropped):
        failures.append("instances dropped as undefined: %s in the reference, %s in the netlist"
                        % tuple(dropped))
    if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
        failures.append("%s of %s compare points compared"
                        % (comparison.get("compare_points_compared"),
                           comparison.get("compare_points_comparable")))
    unpaired = report.get("registers", {}).get("unpaired", [0, 0])
    if any(unpaired):
        failures.append("unpaired registers: %s in the reference, %s in the netlist"
                        % tuple(unpaired))
    if failures:
        for failure in failures:
            print("%s: FAIL %s" % (job, failure), file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
