#!/usr/bin/env python3
# ============================================================================
# check_rc.py
# Layer RC against sign-off: capacitance and slack
# ============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fit_rc import (LAYERS, SIGNOFF_CORNER, SignoffRun, agreement, digest, measure,  # noqa: E402
                    read_layer_rc, read_spef, signoff_runs)


# ----------------------------------------------------------------------------
# Capacitance per layer
# ----------------------------------------------------------------------------
def layer_errors(nets, capacitance):
    """Routed length, estimate and extraction per layer, over routed nets."""
    rows = {}
    for layer in LAYERS:
        length = sum(net.length[layer] for net in nets)
        extracted = sum(net.capacitance[layer] for net in nets)
        estimate = capacitance[layer] * length
        error = 100.0 * (estimate / extracted - 1) if extracted > 0 else float('inf')
        rows[layer] = (length, estimate, extracted, error)
    return rows


def check_capacitance(args, run, values):
    """Returns the number of faults."""
    print(f'layout    {run.layout}, sign-off run {run.name}')
    nets = measure(args.work, args.level, args.lefs.split(), run.layout, args.rules, args.threads)
    faults, largest = agreement(nets, read_spef(run.spef))
    routed = [net for net in nets.values() if net.routed()]
    print(f'extract   {len(routed)} routed nets, {sum(net.total() for net in routed):.3f} pF; '
          f'largest net difference to sign-off\'s SPEF {largest * 1e3:.4f} fF')
    for fault in faults[:args.examples]:
        print(f'FAIL      extraction: {fault}')
    if faults:
        print(f'FAIL      extraction: {len(faults)} nets differ from {run.spef}')
        return len(faults)

    # A script without levels, such as the platform's, serves every level
    own = args.level if args.level in values else ''
    if own not in values:
        print(f'FAIL      capacitance: {args.rc} has no values for {args.level}')
        return 1
    capacitance, resistance = values[own]
    rows = layer_errors(routed, capacitance)
    count = 0
    print(f'{"layer":<9} {"length_um":>11} {"C_pF/um":>11} {"R_kohm/um":>11} {"estimated_pF":>13} '
          f'{"extracted_pF":>13} {"error_%":>8}')
    for layer, (length, estimate, extracted, error) in rows.items():
        bad = not abs(error) <= args.capacitance_limit
        count += bad
        print(f'{layer:<9} {length:>11.0f} {capacitance[layer]:>11.4e} {resistance[layer]:>11.4e} '
              f'{estimate:>13.3f} {extracted:>13.3f} {error:>+8.2f}{"  FAIL" if bad else ""}')
    unrouted = sum(net.total() for net in nets.values() if not net.routed())
    print(f'note      {len(nets) - len(routed)} nets without met1 to met4 wires, {unrouted:.3f} pF, left out')

    # The other levels' values on this layout, as a cross-check
    for level, (other, _) in sorted(values.items()):
        if level == own:
            continue
        errors = ' '.join(f'{layer} {error:+.1f}%' for layer, (_, _, _, error) in layer_errors(routed, other).items())
        print(f'cross     values of {level or "any level"} on this layout: {errors}')
    print(f'{"FAIL" if count else "pass":<9} capacitance: {count} layers beyond {args.capacitance_limit:g}% '
          f'of sign-off\'s extraction')
    return count


# ----------------------------------------------------------------------------
# Setup slack after global route against sign-off's
# ----------------------------------------------------------------------------
def check_slack(args, run):
    """Returns the number of faults."""
    faults = []
    estimate = None
    if not os.path.isfile(args.grt_report):
        faults.append(f'no report {args.grt_report}')
    else:
        with open(args.grt_report) as file:
            match = re.search(r'^summary\s+wns_slow\s+(\S+)\s*$', file.read(), re.M)
        try:
            estimate = float(match.group(1)) if match else None
        except ValueError:
            estimate = None
        if estimate is None:
            faults.append(f'no figure on a line "summary wns_slow" in {args.grt_report}')
        elif os.path.getmtime(args.grt_report) < os.path.getmtime(args.grt_odb):
            faults.append(f'{args.grt_report} is older than {args.grt_odb}')
        elif os.path.getmtime(args.grt_odb) > os.path.getmtime(args.flow_def):
            faults.append(f'{args.grt_odb} is newer than the routed layout {args.flow_def}')

    extracted = None
    if run is None:
        faults.append(f'no sign-off run in {args.signoff_dir} of {args.flow_def} as it is now')
    else:
        extracted = run.setup_slack()
        if extracted is None:
            faults.append(f'sign-off run {run.name} has no setup_slack_func_{SIGNOFF_CORNER}_ns')
        if not run.of_layout(args.level, digest(args.flow_def)):
            faults.append(f'sign-off run {run.name} is not of {args.flow_def} as it is now')

    source = run.name if run else 'none'
    shown = [f'{value:+.3f} ns' if value is not None else 'unknown' for value in (estimate, extracted)]
    print(f'wns       global route {shown[0]} ({args.grt_report}), extracted {shown[1]} '
          f'(sign-off run {source}, func {SIGNOFF_CORNER})')
    if not faults:
        gap = estimate - extracted
        if abs(gap) > args.wns_limit:
            faults.append(f'gap {gap:+.3f} ns beyond {args.wns_limit:g} ns')
        else:
            print(f'pass      wns: gap {gap:+.3f} ns within {args.wns_limit:g} ns')
    for fault in faults:
        print(f'FAIL      wns: {fault}')
    return len(faults)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--flow-def', required=True, help="the flow's final.def, which sign-off reads")
    parser.add_argument('--grt-report', required=True, help="the flow's 5_1_grt_slow.rpt")
    parser.add_argument('--grt-odb', required=True, help='the database that the report timed')
    parser.add_argument('--signoff-dir', required=True)
    parser.add_argument('--signoff-run', help='instead of the newest run of the layout')
    parser.add_argument('--lefs', required=True, help='technology, cell and macro LEFs')
    parser.add_argument('--rules', required=True, help='extraction rules of the slow corner')
    parser.add_argument('--rc', required=True, help='layer RC script under test')
    parser.add_argument('--work', required=True)
    parser.add_argument('--threads', type=int, default=1)
    parser.add_argument('--examples', type=int, default=10)
    parser.add_argument('--capacitance-limit', type=float, default=5.0, help='percent per layer')
    parser.add_argument('--wns-limit', type=float, default=0.3, help='ns')
    parser.add_argument('--no-global-route', metavar='REASON',
                        help='the level has no global route, such as an ECO level, for this reason')
    args = parser.parse_args()

    args.work = os.path.join(args.work, args.level)
    os.makedirs(args.work, exist_ok=True)
    inputs = [args.flow_def, args.rc, args.rules, *args.lefs.split()]
    if not args.no_global_route:
        inputs.append(args.grt_odb)
    for path in inputs:
        if not os.path.isfile(path):
            raise OSError(f'missing input {path}')
    values = read_layer_rc(args.rc)

    # Sign-off run: the named one, else the newest of the flow's layout
    if args.signoff_run:
        run = SignoffRun(os.path.join(args.signoff_dir, args.signoff_run))
    else:
        runs = signoff_runs(args.signoff_dir, args.level, args.flow_def)
        run = next((one for one in runs if one.extracted() and one.setup_slack() is not None),
                   runs[0] if runs else None)
    print(f'level     {args.level}: RC from {args.rc}')

    faults = 0
    if run is None or not run.extracted():
        print(f'FAIL      capacitance: no {SIGNOFF_CORNER} extraction of {args.flow_def} by sign-off in '
              f'{args.signoff_dir}')
        faults += 1
    else:
        faults += check_capacitance(args, run, values)
    # The WNS row compares the global route's estimate with extraction, so
    # a level without a global route has no such row
    if args.no_global_route:
        print(f'note      wns: not judged, {args.no_global_route}')
    else:
        faults += check_slack(args, run)
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    try:
        main()
    except (OSError, ValueError, RuntimeError, KeyError, IndexError, ZeroDivisionError) as error:
        sys.exit(f'check_rc: {error}')
