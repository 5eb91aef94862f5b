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
from fit_rc import (LAYERS, SIGNOFF_CORNER, SignoffRun, agreement, digest, layer_estimates,  # noqa: E402
                    measure, read_estimates, read_layer_rc, read_spef, run_openroad, signoff_runs)


# ----------------------------------------------------------------------------
# Capacitance per layer
# ----------------------------------------------------------------------------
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
        print(f'FAIL      extraction: the split extraction differs from {run.spef}')
        return len(faults)

    # The flow's estimate on the global routes, one layer at a time. The
    # routed database of a level without a global route has none to judge.
    if args.no_global_route:
        print(f'note      capacitance: not judged, {args.no_global_route}')
        return 0
    try:
        estimates = read_estimates(args.estimate_dir, [args.grt_odb, args.estimate_rc, args.rc])
    except (OSError, RuntimeError, ValueError) as error:
        print(f'FAIL      capacitance: {error}')
        return 1
    rows, whole, counted, lacking, beyond = layer_estimates(nets, estimates)
    print(f'estimate  {args.estimate_dir}: global routes of {args.grt_odb}, RC from {args.estimate_rc}')
    if not counted:
        print('FAIL      capacitance: no routed net is in the estimate')
        return 1
    count = 0

    # Each layer's estimate is linear in its own value only if the four add up
    parts = sum(estimate for _, estimate, _ in rows.values())
    linearity = 100.0 * (parts / whole - 1) if whole > 0 else float('inf')
    bad = not abs(linearity) <= args.linearity_limit
    count += bad
    print(f'{"FAIL" if bad else "pass":<9} linearity: the four layers give {parts:.3f} pF, the whole estimate '
          f'{whole:.3f} pF ({linearity:+.3f}%, limit {args.linearity_limit:g}%)')

    # A script without levels, such as the platform's, serves every level
    own = args.level if args.level in values else ''
    capacitance = values[own][0] if own in values else {}
    print(f'{"layer":<9} {"length_um":>11} {"C_pF/um":>11} {"estimated_pF":>13} {"extracted_pF":>13} '
          f'{"ratio":>7} {"error_%":>8}')
    for layer, (length, estimate, extracted) in rows.items():
        error = 100.0 * (estimate / extracted - 1) if extracted > 0 else float('inf')
        bad = not abs(error) <= args.capacitance_limit
        count += bad
        shown = f'{capacitance[layer]:.4e}' if layer in capacitance else 'n/a'
        print(f'{layer:<9} {length:>11.0f} {shown:>11} {estimate:>13.3f} {extracted:>13.3f} '
              f'{estimate / extracted if extracted > 0 else float("inf"):>7.3f} {error:>+8.2f}'
              f'{"  FAIL" if bad else ""}')
    extracted = sum(extracted for _, _, extracted in rows.values())
    print(f'{"met1-4":<9} {sum(length for length, _, _ in rows.values()):>11.0f} {"":>11} {parts:>13.3f} '
          f'{extracted:>13.3f} {parts / extracted:>7.3f} {100.0 * (parts / extracted - 1):>+8.2f}')

    # Nets on one side only
    unrouted = sum(net.total() for net in nets.values() if not net.routed())
    print(f'note      {len(nets) - len(routed)} nets without met1 to met4 wires, {unrouted:.3f} pF, left out')
    if lacking:
        missing = sum(nets[name].total() for name in lacking)
        print(f'note      {len(lacking)} routed nets not in the estimate, {missing:.3f} pF extracted, '
              f'left out, such as {" ".join(lacking[:3])}')
    if beyond:
        extra = sum(estimates['all'][name] for name in beyond)
        print(f'note      {len(beyond)} nets of the estimate not routed, {extra:.3f} pF estimated, left out')
    print(f'{"FAIL" if count else "pass":<9} capacitance: {count} faults against {args.capacitance_limit:g}% '
          f'a layer of sign-off\'s extraction and {args.linearity_limit:g}% linearity')
    return count


# ----------------------------------------------------------------------------
# Setup slack after global route against sign-off's parasitics
# ----------------------------------------------------------------------------
def report_figure(text, name, path, faults):
    """The figure of the line "summary NAME" of a flow report, or None."""
    match = re.search(rf'^summary\s+{name}\s+(\S+)\s*$', text, re.M)
    try:
        return float(match.group(1))
    except (AttributeError, ValueError):
        faults.append(f'no figure on a line "summary {name}" in {path}')
        return None


def signoff_margins(args, run, faults):
    """The worst setup slack apart from the latches and the least latch
    margin, on sign-off's layout and parasitics, timed as make lane-margins
    times them."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'lane_margins.tcl')
    base = os.path.join(args.work, 'margins')
    try:
        text = run_openroad(base, f'source {script}\n',
                            {'MARGINS_LEFS': args.timing_lefs, 'MARGINS_LIBS': args.timing_libs,
                             'MARGINS_DEF': run.layout, 'MARGINS_SDC': args.timing_sdc,
                             'MARGINS_SPEF': run.spef}, args.threads)
    except RuntimeError as error:
        faults.append(f'no margins on sign-off\'s parasitics: {error}')
        return None, None
    figures = dict(re.findall(r'^margins (registers|least)\s+(-?[0-9.]+)\s', text, re.M))
    if not re.search(r'^margins done$', text, re.M) or len(figures) != 2:
        faults.append(f'no margins on sign-off\'s parasitics in {base}.log')
        return None, None
    return float(figures['registers']), float(figures['least'])


def compare(args, label, estimate, extracted, source, faults):
    shown = [f'{value:+.3f} ns' if value is not None else 'unknown' for value in (estimate, extracted)]
    print(f'wns       {label}: global route {shown[0]} ({args.grt_report}), extracted {shown[1]} ({source})')
    if estimate is None or extracted is None:
        return
    gap = estimate - extracted
    if abs(gap) > args.wns_limit:
        faults.append(f'{label}: gap {gap:+.3f} ns beyond {args.wns_limit:g} ns')
    else:
        print(f'pass      wns: {label}: gap {gap:+.3f} ns within {args.wns_limit:g} ns')


def check_slack(args, run):
    """Returns the number of faults."""
    faults = []
    text = ''
    if not os.path.isfile(args.grt_report):
        faults.append(f'no report {args.grt_report}')
    else:
        with open(args.grt_report) as file:
            text = file.read()
        if os.path.getmtime(args.grt_report) < os.path.getmtime(args.grt_odb):
            faults.append(f'{args.grt_report} is older than {args.grt_odb}')
        elif os.path.getmtime(args.grt_odb) > os.path.getmtime(args.flow_def):
            faults.append(f'{args.grt_odb} is newer than the routed layout {args.flow_def}')
    latches = report_figure(text, 'latches_slow', args.grt_report, faults)

    if run is None:
        faults.append(f'no sign-off run in {args.signoff_dir} of {args.flow_def} as it is now')
    elif not run.of_layout(args.level, digest(args.flow_def)):
        faults.append(f'sign-off run {run.name} is not of {args.flow_def} as it is now')
    source = f'sign-off run {run.name if run else "none"}, func {SIGNOFF_CORNER}'

    # A latch that borrows reads exactly 0 ns at both ends, so a level with
    # latches is judged on its other endpoints and on the latches' margin
    if latches:
        registers = report_figure(text, 'register_wns_slow', args.grt_report, faults)
        margin = report_figure(text, 'latch_margin_slow', args.grt_report, faults)
        extracted = (None, None)
        if run is not None and run.extracted():
            extracted = signoff_margins(args, run, faults)
        elif run is not None:
            faults.append(f'sign-off run {run.name} has no {SIGNOFF_CORNER} extraction')
        print(f'note      wns: {latches:.0f} latches, judged apart from them and by their least margin; '
              f'sign-off\'s setup figure {run.setup_slack() if run else None}')
        compare(args, 'other endpoints', registers, extracted[0], f'{source}, timed again', faults)
        compare(args, 'latch margin', margin, extracted[1], f'{source}, timed again', faults)
    # The report's worst slack takes every late check, where sign-off's
    # setup figure leaves out recovery and output ports
    elif latches is not None:
        estimate = report_figure(text, 'wns_slow', args.grt_report, faults)
        extracted = None
        if run is not None:
            slacks = {'setup': run.setup_slack(), 'recovery': run.item_slack('recovery'),
                      'output_setup': run.item_slack('output_setup')}
            missing = [kind for kind, slack in slacks.items() if slack is None]
            if missing:
                faults.append(f'sign-off run {run.name} gives no {" ".join(missing)} slack at func '
                              f'{SIGNOFF_CORNER}')
            else:
                kind = min(slacks, key=slacks.get)
                extracted = slacks[kind]
                source += f', {kind}'
        compare(args, 'all endpoints', estimate, extracted, source, faults)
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
    parser.add_argument('--rc', required=True, help='layer values that the RC script sources')
    parser.add_argument('--estimate-rc', required=True, help="the flow's RC script of the level")
    parser.add_argument('--estimate-dir', required=True, help='the estimates of scripts/layer_estimate.tcl')
    parser.add_argument('--timing-lefs', required=True, help='LEFs of the level, to time it again')
    parser.add_argument('--timing-libs', required=True, help='slow Liberty files of the level')
    parser.add_argument('--timing-sdc', required=True, help='functional constraints of the level')
    parser.add_argument('--work', required=True)
    parser.add_argument('--threads', type=int, default=1)
    parser.add_argument('--examples', type=int, default=10)
    parser.add_argument('--capacitance-limit', type=float, default=5.0, help='percent per layer')
    parser.add_argument('--wns-limit', type=float, default=0.3, help='ns')
    parser.add_argument('--linearity-limit', type=float, default=0.5,
                        help='percent between the layers\' estimates added up and the whole')
    parser.add_argument('--no-global-route', metavar='REASON',
                        help='the level has no global route, such as an ECO level, for this reason')
    args = parser.parse_args()

    args.work = os.path.join(args.work, args.level)
    os.makedirs(args.work, exist_ok=True)
    inputs = [args.flow_def, args.rc, args.rules, *args.lefs.split()]
    if not args.no_global_route:
        inputs += [args.grt_odb, args.estimate_rc, args.timing_sdc, *args.timing_lefs.split(),
                   *args.timing_libs.split()]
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
