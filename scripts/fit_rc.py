#!/usr/bin/env python3
# ============================================================================
# fit_rc.py
# Wire RC per layer fitted to sign-off's extraction
# ============================================================================

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

LAYERS = ['met1', 'met2', 'met3', 'met4']
ALL_LAYERS = ['li1', 'met1', 'met2', 'met3', 'met4', 'met5']
CUTS = ['mcon', 'via', 'via2', 'via3', 'via4']

# Cut resistances in ohm, as sign-off extracts
SIGNOFF_CUTS = {'mcon': 9.3, 'via': 4.5, 'via2': 3.41, 'via3': 3.41, 'via4': 0.38}
SIGNOFF_CORNER = 'ss_100C_1v60'

# ----------------------------------------------------------------------------
# Routed length, capacitance and resistance per layer of every net
# ----------------------------------------------------------------------------
# Sign-off's rules and cuts, with no merging of RC segments, so that each
# segment lies on one layer. Merging moves capacitance between nodes but
# leaves every net's total as sign-off's, which main() verifies.
EXTRACT_TCL = r'''
foreach lef $::env(RC_LEFS) {
    read_lef $lef
}
read_def $::env(RC_DEF)

set block  [ord::get_db_block]
set dbu    [expr {double([$block getDefUnits])}]
set layers {%(layers)s}
set cuts   {%(cuts)s}

# Decoder codes: 0 path, 1 junction, 2 short, 3 virtual wire, 4 point,
# 5 point with extension, 6 block via, 7 technology via, 12 end
proc wire_lengths {wire} {
    global layers cuts
    foreach name [concat $layers $cuts] {
        set length($name) 0
    }
    set previous {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != 12} {
        switch $op {
            0 - 2 - 3 {
                set previous {}
            }
            1 {
                set previous $points([$decoder getJunctionValue])
            }
            4 - 5 {
                lassign [$decoder getPoint] x y
                set layer [[$decoder getLayer] getName]
                if {[llength $previous] == 3 && [lindex $previous 2] eq $layer} {
                    set length($layer) [expr {$length($layer) + abs($x - [lindex $previous 0]) \
                        + abs($y - [lindex $previous 1])}]
                }
                set previous [list $x $y $layer]
                set points([$decoder getJunctionId]) $previous
            }
            6 - 7 {
                set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                incr length([[[$via getBottomLayer] getUpperLayer] getName])
                if {[llength $previous] == 3} {
                    lset previous 2 [[$decoder getLayer] getName]
                }
                set points([$decoder getJunctionId]) $previous
            }
        }
    }
    return [array get length]
}

foreach {cut ohms} $::env(RC_CUTS) {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES) -max_res 0 -no_merge_via_res

# Per net: length (um) and via count, capacitance (pF) and resistance (kohm)
set out [open $::env(RC_TABLE) w]
set columns {}
foreach kind {length capacitance resistance} {
    foreach name [concat $layers $cuts] {
        lappend columns ${kind}_$name
    }
}
puts $out "net\ttype\t[join $columns \t]"
set written 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    array set length [wire_lengths $wire]
    foreach name [concat $layers $cuts] {
        set capacitance($name) 0.0
        set resistance($name) 0.0
    }
    foreach segment [$net getRSegs] {
        set shape [$wire getShape [$segment getShapeId]]
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set name [[[$via getBottomLayer] getUpperLayer] getName]
        } else {
            set name [[$shape getTechLayer] getName]
        }
        # Coupling to other nets is counted in full, as in the SPEF's totals
        set capacitance($name) [expr {$capacitance($name) + 1e-3 * [$segment getCapacitance 0 1.0]}]
        set resistance($name) [expr {$resistance($name) + 1e-3 * [$segment getResistance 0]}]
    }
    set row [list [$net getName] [$net getSigType]]
    foreach name [concat $layers $cuts] {
        lappend row [expr {$name in $layers ? [format %%.3f [expr {$length($name) / $dbu}]] : $length($name)}]
    }
    foreach name [concat $layers $cuts] {
        lappend row [format %%.6e $capacitance($name)]
    }
    foreach name [concat $layers $cuts] {
        lappend row [format %%.6e $resistance($name)]
    }
    puts $out [join $row \t]
    incr written
}
close $out
puts "nets_written $written"
''' % {'layers': ' '.join(ALL_LAYERS), 'cuts': ' '.join(CUTS)}


def run_openroad(base, script, environment, threads=1):
    """Runs SCRIPT as BASE.tcl in a fresh openroad session, logged to BASE.log."""
    with open(base + '.tcl', 'w') as file:
        file.write(script)
    command = [os.environ.get('OPENROAD', 'openroad'), '-no_init', '-no_splash',
               '-threads', str(threads), '-exit', base + '.tcl']
    with open(base + '.log', 'w') as output:
        status = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT,
                                 env={**os.environ, **environment})
    with open(base + '.log') as file:
        text = file.read()
    if status != 0:
        raise RuntimeError(f'openroad exited {status}, see {base}.log')
    if re.search(r'^\[ERROR|^Error', text, re.M):
        raise RuntimeError(f'openroad reported an error, see {base}.log')
    return text


class Net:
    def __init__(self, kind, values):
        self.kind = kind
        names = ALL_LAYERS + CUTS
        self.length = {name: values[f'length_{name}'] for name in names}
        self.capacitance = {name: values[f'capacitance_{name}'] for name in names}
        self.resistance = {name: values[f'resistance_{name}'] for name in names}

    def total(self):
        return sum(self.capacitance.values())

    def routed(self):
        return sum(self.length[layer] for layer in LAYERS) > 0


def measure(work, name, lefs, def_file, rules, threads=1):
    """Length, capacitance and resistance per layer of each net of DEF_FILE."""
    table = os.path.join(work, f'{name}_layers.tsv')
    cuts = ' '.join(f'{cut} {ohms}' for cut, ohms in SIGNOFF_CUTS.items())
    text = run_openroad(os.path.join(work, f'{name}_layers'), EXTRACT_TCL,
                        {'RC_LEFS': ' '.join(lefs), 'RC_DEF': def_file, 'RC_RULES': rules,
                         'RC_CUTS': cuts, 'RC_TABLE': table}, threads)
    if not re.search(r'^nets_written \d+', text, re.M):
        raise RuntimeError(f'no per-layer table from {work}/{name}_layers.log')
    return read_table(table)


def read_table(path):
    nets = {}
    with open(path) as file:
        header = file.readline().rstrip('\n').split('\t')
        expected = [f'{kind}_{name}' for kind in ('length', 'capacitance', 'resistance')
                    for name in ALL_LAYERS + CUTS]
        if header[2:] != expected:
            raise ValueError(f'{path}: unexpected columns {header}')
        for line in file:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                raise ValueError(f'{path}: short row {fields[0]}')
            nets[fields[0].replace('\\', '')] = Net(fields[1], dict(zip(header[2:], map(float, fields[2:]))))
    if not nets:
        raise ValueError(f'{path}: no routed nets')
    return nets


# ----------------------------------------------------------------------------
# Sign-off's extraction: total capacitance (pF) per net
# ----------------------------------------------------------------------------
UNITS = {'PF': 1.0, 'FF': 1e-3, 'NF': 1e3}


def read_spef(path):
    names, capacitance, scale = {}, {}, None
    in_map = False
    with open(path) as file:
        for line in file:
            if line.startswith('*C_UNIT'):
                _, value, unit = line.split()
                scale = float(value) * UNITS[unit.upper()]
            elif line.startswith('*NAME_MAP'):
                in_map = True
            elif in_map and line.startswith('*') and not line.startswith('*PORTS'):
                if line.strip():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
            elif line.startswith('*D_NET'):
                in_map = False
                if scale is None:
                    raise ValueError(f'{path}: *D_NET before *C_UNIT')
                _, key, total = line.split()[:3]
                capacitance[names.get(key, key).replace('\\', '')] = float(total) * scale
            elif in_map and line.strip():
                in_map = False
    if not capacitance:
        raise ValueError(f'{path}: no *D_NET')
    return capacitance


def agreement(nets, signoff):
    """Faults of the split extraction against sign-off's SPEF, and the
    largest difference of one net in pF. The differences summed over every
    net bound the error that the split carries into any layer's figure, so
    that sum must stay within 0.1% of the smallest layer's extracted sum.
    The unmerged extraction breaks each wire at every node, which moved one
    lane net's ground capacitance by 0.25 fF, and it may keep a coupling
    under 0.1 fF that the merged extraction drops."""
    faults, largest, spread = [], 0.0, 0.0
    for name, total in signoff.items():
        if name not in nets:
            if total > 1e-5:
                faults.append(f'{name} is not in the layout')
            continue
        difference = abs(nets[name].total() - total)
        largest = max(largest, difference)
        spread += difference
    routed = [net for name, net in nets.items() if name in signoff and net.routed()]
    smallest = min(sum(net.capacitance[layer] for net in routed) for layer in LAYERS)
    if not spread <= 1e-3 * smallest:
        faults.append(f'the nets differ by {spread * 1e3:.3f} fF in sum, over 0.1% of the smallest '
                      f'layer\'s {smallest:.3f} pF')
    return faults, largest


# ----------------------------------------------------------------------------
# The flow's global-route estimate by layer
# ----------------------------------------------------------------------------
# scripts/layer_estimate.tcl writes the whole estimate and one estimate a
# layer, with every other layer's capacitance at 0, each as a SPEF
ESTIMATES = ['all'] + LAYERS


def read_estimates(folder, inputs):
    """Capacitance (pF) of each net in each estimate of FOLDER, which must be
    newer than every file of INPUTS."""
    log = os.path.join(folder, 'estimate.log')
    with open(log) as file:
        text = file.read()
    if not re.search(r'^estimate done$', text, re.M):
        raise RuntimeError(f'the estimate did not finish, see {log}')
    estimates = {}
    for part in ESTIMATES:
        path = os.path.join(folder, f'{part}.spef')
        if not re.search(rf'^estimate {part} ', text, re.M) or not os.path.isfile(path):
            raise RuntimeError(f'no estimate {part} in {folder}')
        for source in inputs:
            if os.path.getmtime(path) < os.path.getmtime(source):
                raise RuntimeError(f'{path} is older than {source}')
        estimates[part] = read_spef(path)
    for part in LAYERS:
        if estimates[part].keys() != estimates['all'].keys():
            raise RuntimeError(f'the estimates of {folder} differ in their nets')
    return estimates


def layer_estimates(nets, estimates):
    """Per layer, the estimate and the extraction summed over the routed nets
    of NETS that the estimate has, with the whole estimate of those nets, the
    routed nets that it lacks and the nets that it has beyond them."""
    routed = {name: net for name, net in nets.items() if net.routed()}
    counted = [name for name in routed if name in estimates['all']]
    rows = {}
    for layer in LAYERS:
        estimate = sum(estimates[layer][name] for name in counted)
        extracted = sum(routed[name].capacitance[layer] for name in counted)
        length = sum(routed[name].length[layer] for name in counted)
        rows[layer] = (length, estimate, extracted)
    whole = sum(estimates['all'][name] for name in counted)
    lacking = [name for name in routed if name not in estimates['all']]
    beyond = [name for name in estimates['all'] if name not in routed]
    return rows, whole, counted, lacking, beyond


# ----------------------------------------------------------------------------
# Sign-off runs of a layout
# ----------------------------------------------------------------------------
def digest(path):
    hasher = hashlib.sha256()
    with open(path, 'rb') as file:
        for block in iter(lambda: file.read(1 << 20), b''):
            hasher.update(block)
    return hasher.hexdigest()


class SignoffRun:
    def __init__(self, folder):
        self.folder = folder
        self.name = os.path.basename(folder.rstrip('/'))
        with open(os.path.join(folder, 'report.json')) as file:
            self.report = json.load(file)
        self.time = os.path.getmtime(os.path.join(folder, 'report.json'))
        self.layout = os.path.join(folder, 'layout', 'final.def')
        self.spef = os.path.join(folder, 'parasitics', f'{SIGNOFF_CORNER}.spef')

    def of_layout(self, level, flow_def_digest):
        return self.report.get('top') == level and any(
            path.endswith(f'/{level}/results/final.def') and value == flow_def_digest
            for path, value in self.report.get('inputs', {}).items())

    def setup_slack(self):
        figure = self.report.get('checks', {}).get('slack', {}).get('figures', {}) \
            .get(f'setup_slack_func_{SIGNOFF_CORNER}_ns')
        value = figure.get('value') if isinstance(figure, dict) else figure
        return float(value) if isinstance(value, (int, float)) else None

    def item_slack(self, kind):
        """The slack of the slack check's item KIND/func/corner, in ns."""
        for item in self.report.get('checks', {}).get('slack', {}).get('items', []):
            if item.get('name') == f'{kind}/func/{SIGNOFF_CORNER}':
                match = re.match(r'(-?[0-9.]+(?:e-?[0-9]+)?) ns', item.get('text', ''))
                return float(match.group(1)) if match else None
        return None

    def extracted(self):
        return os.path.isfile(self.spef) and os.path.isfile(self.layout)


def signoff_runs(signoff_dir, level, flow_def):
    """Sign-off runs of LEVEL whose layout is FLOW_DEF, newest first."""
    wanted = digest(flow_def)
    runs = []
    for report in glob.glob(os.path.join(signoff_dir, '*', 'report.json')):
        try:
            run = SignoffRun(os.path.dirname(report))
        except (OSError, ValueError):
            continue
        if run.of_layout(level, wanted):
            runs.append(run)
    return sorted(runs, key=lambda run: run.time, reverse=True)


def extraction_run(signoff_dir, level, flow_def, name=None):
    """The named sign-off run, or the newest with an extraction of FLOW_DEF."""
    if name:
        run = SignoffRun(os.path.join(signoff_dir, name))
        if not run.extracted():
            raise OSError(f'sign-off run {name} has no {SIGNOFF_CORNER} extraction and layout')
        return run
    for run in signoff_runs(signoff_dir, level, flow_def):
        if run.extracted():
            return run
    raise OSError(f'no sign-off run in {signoff_dir} extracted {flow_def} as it is now')


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------
def per_length(nets, names, quantity):
    """Sum of QUANTITY over the routed length, per layer in NAMES."""
    values = {}
    for name in names:
        length = sum(net.length[name] for net in nets)
        if length <= 0:
            raise ValueError(f'no routed length on {name}')
        values[name] = sum(getattr(net, quantity)[name] for net in nets) / length
    return values


def mean_per_length(nets, quantity):
    length = sum(net.length[layer] for net in nets for layer in LAYERS)
    if length <= 0:
        raise ValueError('no routed length')
    return sum(getattr(net, quantity)[layer] for net in nets for layer in LAYERS) / length


def fit_level(nets):
    routed = [net for net in nets.values() if net.routed()]
    result = {'capacitance': per_length(routed, LAYERS, 'capacitance'),
              'resistance': per_length(routed, LAYERS, 'resistance')}
    for kind, sig_type in (('signal', 'SIGNAL'), ('clock', 'CLOCK')):
        chosen = [net for net in routed if net.kind == sig_type]
        if not chosen:
            raise ValueError(f'no routed {kind} nets')
        result[kind] = (mean_per_length(chosen, 'capacitance'), mean_per_length(chosen, 'resistance'))
    return result, len(routed)


def fit_estimate(nets, estimates, values, wires):
    """Each layer's capacitance in VALUES scaled by extraction over the
    flow's estimate, each summed over the routed nets. The estimate is linear
    in each layer's value, so the scaled values give extraction's sums.
    Resistance and wire values stay as they are."""
    capacitance, resistance = values
    rows, whole, counted, _, _ = layer_estimates(nets, estimates)
    parts = sum(estimate for _, estimate, _ in rows.values())
    if not counted or abs(parts / whole - 1) > 0.005:
        raise ValueError(f'the layers\' estimates give {parts:.3f} pF against {whole:.3f} pF in whole')
    scale = {layer: extracted / estimate for layer, (_, estimate, extracted) in rows.items()}
    result = {'capacitance': {layer: capacitance[layer] * scale[layer] for layer in LAYERS},
              'resistance': dict(resistance), 'signal': wires['signal'], 'clock': wires['clock']}
    return result, len(counted), scale


def platform_rc(path):
    """set_layer_rc lines of the platform, by layer."""
    values = {}
    with open(path) as file:
        for line in file:
            match = re.match(r'\s*set_layer_rc\s+-layer\s+(\S+)(.*)', line)
            if match:
                options = dict(re.findall(r'-(capacitance|resistance)\s+(\S+)', match.group(2)))
                values[match.group(1)] = {key: float(value) for key, value in options.items()}
    for layer in ('li1', 'met5'):
        if set(values.get(layer, {})) != {'capacitance', 'resistance'}:
            raise ValueError(f'{path}: no values for {layer}')
    return values


# ----------------------------------------------------------------------------
# Fitted values as a flow script
# ----------------------------------------------------------------------------
def kept_blocks(path, levels):
    """The blocks of LEVELS in an existing layer RC script, verbatim, and the
    sign-off run that each was fitted to."""
    blocks, sources, current = {}, {}, None
    with open(path) as file:
        text = file.read()
    header = re.match(r'# Generated by scripts/fit_rc.py (?:--estimate )?from sign-off runs (.*); regenerate', text)
    if header:
        for item in header.group(1).split(', '):
            match = re.match(r'(\S+) \((\S+)\)$', item)
            if match:
                sources[match.group(2)] = match.group(1)
    for line in text.splitlines():
        match = re.match(r'    (\S+) \{$', line)
        if match:
            current = match.group(1) if match.group(1) in levels else None
            if current:
                blocks[current] = []
            continue
        if current and re.match(r'    \}$', line):
            current = None
            continue
        if current:
            blocks[current].append(line)
    for level in levels:
        if level not in blocks or level not in sources:
            raise ValueError(f'{path}: no fitted block and run for {level} to keep')
    return blocks, sources


def write_layer_rc(path, platform, results, sources, kept=None, estimate=False):
    lines = [
        f'# Generated by scripts/fit_rc.py {"--estimate " if estimate else ""}from sign-off runs {sources}; '
        'regenerate, do not edit',
        '# ' + '=' * 76,
        '# layer_rc.tcl',
        '# Wire RC per layer fitted to sign-off extraction',
        '# ' + '=' * 76,
        '# Units: pF/um, kohm/um and kohm a cut. li1 and met5 keep the platform\'s',
        '# values, since neither level routes on them.',
    ]
    if estimate:
        lines += [
            '# Each layer\'s capacitance is scaled so that the global-route estimate,',
            '# with the crowding factors at 1, equals extraction over the routed nets.',
        ]
    lines.append('')
    for layer in ('li1', 'met5'):
        values = platform[layer]
        lines.append(f'set_layer_rc -layer {layer:<4} -capacitance {values["capacitance"]:.4e} '
                     f'-resistance {values["resistance"]:.4e}')
    lines.append('')
    for cut in CUTS:
        lines.append(f'set_layer_rc -via {cut:<5} -resistance {SIGNOFF_CUTS[cut] * 1e-3:.4e}')
    lines += [
        '',
        '# Each level has its own values, because the dense lane couples more',
        '# per um than the top\'s channels. Sourced once the design is read.',
        'switch [[ord::get_db_block] getName] {',
    ]
    for level, block in (kept or {}).items():
        lines.append(f'    {level} {{')
        lines += block
        lines.append('    }')
    for level, result in results.items():
        lines.append(f'    {level} {{')
        for layer in LAYERS:
            lines.append(f'        set_layer_rc -layer {layer} -capacitance {result["capacitance"][layer]:.4e} '
                         f'-resistance {result["resistance"][layer]:.4e}')
        for kind in ('signal', 'clock'):
            capacitance, resistance = result[kind]
            lines.append(f'        set_wire_rc -{kind:<6} -capacitance {capacitance:.4e} -resistance {resistance:.4e}')
        lines.append('    }')
    lines += [
        '    default {',
        '        error "layer_rc.tcl: no fitted values for [[ord::get_db_block] getName]"',
        '    }',
        '}',
    ]
    with open(path + '.new', 'w') as file:
        file.write('\n'.join(lines) + '\n')
    os.replace(path + '.new', path)


def read_wire_rc(path):
    """The set_wire_rc values of each level's block, as (capacitance,
    resistance) by signal and clock."""
    blocks, current = {}, None
    with open(path) as file:
        for line in file:
            match = re.match(r'    (\S+) \{$', line)
            if match:
                current = blocks.setdefault(match.group(1), {})
                continue
            match = re.match(r'\s*set_wire_rc\s+-(signal|clock)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)', line)
            if match and current is not None:
                current[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return {level: values for level, values in blocks.items() if set(values) == {'signal', 'clock'}}


def read_layer_rc(path):
    """Capacitance and resistance per layer that a layer RC script gives each
    level: its own block over the lines outside any block."""
    common, blocks, current = {}, {}, None
    with open(path) as file:
        for line in file:
            match = re.match(r'    (\S+) \{$', line)
            if match:
                current = {} if match.group(1) == 'default' else blocks.setdefault(match.group(1), {})
                continue
            if line.startswith('}') or re.match(r'    \}', line):
                current = None
                continue
            match = re.match(r'\s*set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)', line)
            if match:
                target = common if current is None else current
                target[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    levels = {}
    for level, values in (blocks or {'': {}}).items():
        merged = {**common, **values}
        missing = [layer for layer in LAYERS if layer not in merged]
        if missing:
            raise ValueError(f'{path}: no values of {" ".join(missing)} for {level or "any level"}')
        levels[level] = ({layer: merged[layer][0] for layer in LAYERS},
                         {layer: merged[layer][1] for layer in LAYERS})
    return levels


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lefs', required=True, help='technology, cell and macro LEFs')
    parser.add_argument('--level', nargs=2, action='append', required=True, metavar=('NAME', 'FINAL_DEF'),
                        help="a level and the flow's final.def that sign-off read")
    parser.add_argument('--run', action='append', default=[], metavar='LEVEL=RUN',
                        help='sign-off run to fit to, instead of the newest of the layout')
    parser.add_argument('--signoff-dir', required=True)
    parser.add_argument('--rules', required=True, help='extraction rules of the slow corner')
    parser.add_argument('--platform-rc', required=True)
    parser.add_argument('--keep', action='append', default=[], metavar='LEVEL',
                        help='keep the values that --out holds for LEVEL, fitted to an earlier layout')
    parser.add_argument('--estimate', action='append', default=[], metavar='LEVEL=FOLDER',
                        help="scale the values to the flow's global-route estimate of LEVEL in FOLDER")
    parser.add_argument('--values', help='layer RC script that the estimates were made with, by default --out')
    parser.add_argument('--work', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    platform = platform_rc(args.platform_rc)
    chosen = dict(item.split('=', 1) for item in args.run)
    runs = {name: extraction_run(args.signoff_dir, name, def_file, chosen.get(name))
            for name, def_file in args.level}

    # One session a level, side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(runs)) as pool:
        jobs = {name: pool.submit(measure, args.work, name, args.lefs.split(), run.layout, args.rules)
                for name, run in runs.items()}
        measured = {name: job.result() for name, job in jobs.items()}

    # Estimate mode: the values that the estimates were made with
    folders = dict(item.split('=', 1) for item in args.estimate)
    if folders and set(folders) != set(runs):
        raise ValueError('--estimate must name each level that is fitted, and no other')
    if folders:
        used = args.values or args.out
        values, wires = read_layer_rc(used), read_wire_rc(used)

    results = {}
    for name, run in runs.items():
        nets = measured[name]
        faults, largest = agreement(nets, read_spef(run.spef))
        if faults:
            raise ValueError(f'{name}: the split extraction differs from {run.spef}: {faults[0]}')
        if folders:
            if name not in values or name not in wires:
                raise ValueError(f'{used}: no block of values for {name}')
            result, count, scale = fit_estimate(nets, read_estimates(folders[name], [used]), values[name],
                                                wires[name])
            print(f'{name}: scale ' + ' '.join(f'{layer} {scale[layer]:.4f}' for layer in LAYERS))
        else:
            result, count = fit_level(nets)
        results[name] = result
        print(f'{name}: {count} routed nets of sign-off run {run.name}, '
              f'largest net difference to its SPEF {largest * 1e3:.4f} fF')
        for layer in LAYERS:
            print(f'  {layer:<6} C {result["capacitance"][layer]:.4e} pF/um  '
                  f'R {result["resistance"][layer]:.4e} kohm/um')
        for kind in ('signal', 'clock'):
            print(f'  {kind:<6} C {result[kind][0]:.4e} pF/um  R {result[kind][1]:.4e} kohm/um')
    kept, kept_sources = kept_blocks(args.out, args.keep) if args.keep else ({}, {})
    sources = ', '.join([f'{kept_sources[name]} ({name})' for name in kept] +
                        [f'{run.name} ({name})' for name, run in runs.items()])
    write_layer_rc(args.out, platform, results, sources, kept, estimate=bool(folders))
    print(f'wrote {args.out}')


if __name__ == '__main__':
    try:
        main()
    except (OSError, ValueError, RuntimeError, KeyError, IndexError) as error:
        sys.exit(f'fit_rc: {error}')
