#!/usr/bin/env python3
# ============================================================================
# floorplan_sizes.py
# Lane regions and outline from the synthesized netlist
# ============================================================================

import argparse
import collections
import fnmatch
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_lists import read_liberty  # noqa: E402
from check_cells import read_netlist  # noqa: E402

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# Instance name patterns and their regions, tried in this order, as
# lane_regions.tcl sets them: the read capture and prefetch registers of
# u_aet against the SRAMs, its pointers and addresses with the matcher, and
# the lane control in the band. The reset synchronizer and the core clock
# gate stay free.
PATTERNS = (
    ('u_aet.capture_data*', 'aet'), ('u_aet.*', 'matcher'), ('u_matcher.*', 'matcher'),
    ('u_edge_port.*', 'band'), ('u_intake.*', 'band'), ('u_filter.*', 'band'),
    ('u_renderer.*', 'band'), ('u_pix_port.*', 'band'),
    ('u_ctrl.*', 'band'), ('u_store.*', 'store'),
)
# Gates whose loads lie in both regions of the pair join the matcher
FAMILIES = {frozenset(('matcher', 'aet')): 'matcher'}
NORTH_PORTS = ('edge_', 'pix_')
SRAM = 'sky130_sram_2kbyte_1rw1r_32x512_8'

UTILIZATION = 0.55
SITE = 0.46
ROW = 2.72
CORE_MARGIN_X = 12 * SITE
CORE_MARGIN_Y = ROW
HALO = 5.0
SRAM_WIDTH = 416.54
SRAM_HEIGHT = 683.1
EAST_STRIP = 45.3
# The SRAM column of lane_macros.tcl: its x steps by one gcell (6.9 um) from
# the old lane's 182.62 um, and it ends at the upper SRAM's top
COLUMN_X = 182.62
GCELL = 6.9
COLUMN_TOP = 21.85 + SRAM_HEIGHT + 62.1 + SRAM_HEIGHT
# Read data (dout1) of each SRAM on its west face, as placed there, the aet
# column's reach beyond the pins and its minimum width of 46 sites
DOUT1_SPANS = ((174.2, 561.5), (910.5, 1297.8))
DOUT1_REACH = 20.0
AET_MINIMUM = 46 * SITE
# Channel lattice of lane_regions.tcl: 10 sites every 217, 2 rows every 36
# and 2 rows along the north and south edges
CHANNEL_SHARE = 1 - (1 - 10 / 217) * (1 - 2 / 36)
EDGE_CHANNEL = 2 * ROW

# Growth after the scan netlist, measured on the routed lane of run R08:
# placement repair and port buffers 6.0%, the tree and its repair 2.7%, and
# one tap cell (0.46 um wide) per 28 um of row
GROWTH = {'buffers': 0.060, 'tree': 0.027}
TAP_SHARE = SITE / 28.0


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_library(paths):
    cells = {}
    for path in paths:
        for group in read_liberty(path).children('cell'):
            pins = {}
            for pin in group.children('pin'):
                for name in pin.names:
                    pins[name] = pin.attributes.get('direction', '')
            for bus in group.children('bus'):
                direction = bus.attributes.get('direction', '')
                pins[bus.names[0]] = direction
                for pin in bus.children('pin'):
                    for name in pin.names:
                        pins[name] = pin.attributes.get('direction', direction)
            cells[group.names[0]] = (float(group.attributes.get('area', 0)), pins)
    return cells


def pin_direction(pins, pin):
    return pins.get(pin) or pins.get(re.sub(r'\[\d+\]$', '', pin), '')


def region_of(name):
    return next((region for pattern, region in PATTERNS if fnmatch.fnmatchcase(name, pattern)), None)


def unit_of(name):
    """Module instance of the lane that holds a named cell, and its region."""
    region = region_of(name)
    return f'{name.split(".")[0]} ({region})' if region else None


def attribute(module, cells):
    """Region of every instance: named registers and gates by their unit's
    prefix, and a gate without a name of its own when all the loads of its
    output are in one region, as lane_regions.tcl finds them. Other gates
    stay free (None)."""
    drivers, pending, seen = {}, collections.Counter(), collections.defaultdict(list)
    for name, (cell, connections) in module.instances.items():
        for pin, nets in connections.items():
            if pin_direction(cells[cell][1], pin) == 'output':
                for net in nets:
                    drivers[net] = name
    aliases = collections.defaultdict(list)
    for left, right in module.aliases:
        for target, source in zip(left, right):
            aliases[target].append(source)

    def settle(regions):
        regions = frozenset(regions)
        if len(regions) == 1:
            return next(iter(regions))
        return FAMILIES.get(regions, '')

    def driver_of(net):
        for candidate in [net] + aliases.get(net, []):
            if candidate in drivers:
                return drivers[candidate]
        return None

    units = {name: region_of(name) for name in module.instances}
    for name, (cell, connections) in module.instances.items():
        for pin, nets in connections.items():
            if pin_direction(cells[cell][1], pin) != 'input':
                continue
            for net in nets:
                driver = driver_of(net)
                if driver and not units[driver]:
                    pending[driver] += 1
    for port, direction in module.ports.items():
        if direction != 'output':
            continue
        unit = 'band' if port.startswith(NORTH_PORTS) else ''
        for net in [port] + [f'{port}[{bit}]' for bit in range(256)]:
            driver = driver_of(net)
            if driver and not units[driver]:
                seen[driver].append(unit)

    settled = [name for name, unit in units.items() if unit]
    for name in list(seen):
        if not pending[name]:
            units[name] = settle(seen[name])
            settled.append(name)

    # Back through the input cones, settling a gate once all its loads have
    while settled:
        following = []
        for name in settled:
            cell, connections = module.instances[name]
            for pin, nets in connections.items():
                if pin_direction(cells[cell][1], pin) != 'input':
                    continue
                for net in nets:
                    driver = driver_of(net)
                    if not driver or units[driver] is not None or not pending[driver]:
                        continue
                    seen[driver].append(units[name])
                    pending[driver] -= 1
                    if not pending[driver]:
                        units[driver] = settle(seen[driver])
                        following.append(driver)
        settled = following
    return {name: unit or None for name, unit in units.items()}


def scan_area(cell, cells):
    """Area after scan_swap.tcl, which gives every df and edf flop its scan twin."""
    if re.match(r'^sky130_fd_sc_hd__e?df', cell):
        twin = cell.replace('__', '__s', 1)
        if twin in cells:
            return cells[twin][0]
    return cells[cell][0]


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def snap(value, step):
    return round(value / step) * step


def up(value, step):
    return -(-value // step) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', default='ras_lane')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--width', type=float, default=800.0, help='planned lane width, um')
    args = parser.parse_args()

    cells = read_library(args.liberty)
    module = read_netlist(args.netlist, args.top)
    unknown = sorted({cell for cell, _ in module.instances.values() if cell not in cells})
    if unknown:
        sys.exit(f'no Liberty cell for {" ".join(unknown[:5])}')
    units = attribute(module, cells)

    # Registers that drive din0 of an SRAM go to the east strip
    drivers = {}
    for name, (cell, connections) in module.instances.items():
        for pin, nets in connections.items():
            if pin_direction(cells[cell][1], pin) == 'output':
                for net in nets:
                    drivers[net] = name
    east = set()
    for name, (cell, connections) in module.instances.items():
        if cell == SRAM:
            for pin, nets in connections.items():
                if pin.startswith('din0'):
                    east.update(drivers[net] for net in nets if net in drivers)

    count = collections.Counter()
    synth = collections.Counter()
    scan = collections.Counter()
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, ''])
    for name, (cell, _) in module.instances.items():
        if cell == SRAM:
            continue
        region = 'east' if name in east else units[name] or 'channels'
        unit = 'east write' if name in east else unit_of(name) or f'{region} gates'
        for table, value in ((count, 1), (synth, cells[cell][0]), (scan, scan_area(cell, cells))):
            table[region] += value
        row = by_unit[unit]
        row[0] += 1
        row[1] += cells[cell][0]
        row[2] += scan_area(cell, cells)
        row[3] = region

    print(f'netlist   {args.netlist}')
    print(f'{"unit":<14} {"region":<9} {"cells":>7} {"synth_um2":>10} {"scan_um2":>10}')
    for unit, (number, area, scanned, region) in sorted(by_unit.items(), key=lambda item: -item[1][2]):
        print(f'{unit:<14} {region:<9} {number:>7} {area:>10.0f} {scanned:>10.0f}')

    # Each region's outline holds its scan netlist at the starting
    # utilization in the boxes that the channel lattice leaves
    outline = {region: scan[region] / UTILIZATION / (1 - CHANNEL_SHARE) for region in scan}

    column_x = COLUMN_X + GCELL * round((args.width - COLUMN_X - SRAM_WIDTH - EAST_STRIP - CORE_MARGIN_X)
                                        / GCELL)
    width = column_x + SRAM_WIDTH + EAST_STRIP + CORE_MARGIN_X
    core_width = width - 2 * CORE_MARGIN_X
    strip_height = COLUMN_TOP + HALO - CORE_MARGIN_Y
    strip_width = column_x - HALO - CORE_MARGIN_X

    # The aet column stands against the SRAMs' read data, the store fills the
    # rest of the west strip up to the band, and the matcher the band's south
    # part over the SRAM column, and the larger of the two sets its height
    faces = sum(high - low + 2 * DOUT1_REACH for low, high in DOUT1_SPANS)
    aet_width = max(AET_MINIMUM, snap(outline['aet'] / faces, SITE))
    outer_width = strip_width - aet_width
    lower = strip_height - EDGE_CHANNEL
    gaps = aet_width * (lower - faces)
    matcher = core_width - outer_width
    under = up(max(outline['matcher'] / matcher, (outline['store'] - gaps) / outer_width - lower), ROW)
    band = up((outline['band'] + core_width * EDGE_CHANNEL) / core_width, ROW)
    height = up(COLUMN_TOP + HALO + under + band + CORE_MARGIN_Y, ROW)

    print()
    print(f'{"region":<9} {"cells":>7} {"synth_um2":>10} {"scan_um2":>10} {"free_um2":>10}  outline')
    shapes = {
        'band':     f'{core_width:.2f} x {band:.2f} um at the north edge',
        'store':    f'{outer_width:.2f} x {lower + under:.2f} um in the west strip, '
                    f'{gaps:.0f} um2 beside the aet column',
        'matcher':  f'{matcher:.2f} x {under:.2f} um over the SRAM column',
        'aet':      f'{aet_width:.2f} x {faces:.2f} um against the SRAMs\' dout1',
        'east':     f'{EAST_STRIP - HALO:.2f} x {strip_height:.2f} um beside din0',
        'channels': 'lattice between the regions',
    }
    for region in ('band', 'store', 'matcher', 'aet', 'east', 'channels'):
        if count[region]:
            print(f'{region:<9} {count[region]:>7} {synth[region]:>10.0f} {scan[region]:>10.0f} '
                  f'{scan[region] / UTILIZATION:>10.0f}  {shapes[region]}')
    print(f'{"lane":<9} {sum(count.values()):>7} {sum(synth.values()):>10.0f} {sum(scan.values()):>10.0f}')

    print()
    print(f'outline   {width:.2f} x {height:.2f} um ({round(width / SITE)} sites, '
          f'{round(height / ROW)} rows), {width * height / 1e6:.3f} mm2')
    print(f'column    SRAMs at x = {column_x:.2f} um, west strip {column_x - CORE_MARGIN_X:.2f} um')
    print(f'settings  LANE_COLUMN_X {column_x:.2f}  LANE_FACE_COLUMN {aet_width:.2f}  '
          f'LANE_BAND {band:.2f}')
    grown = 100 * UTILIZATION * (1 + sum(GROWTH.values())) + 100 * TAP_SHARE
    print(f'growth    buffers {100 * GROWTH["buffers"]:.1f}% and tree {100 * GROWTH["tree"]:.1f}% of the '
          f'scan netlist, taps {100 * TAP_SHARE:.2f}% of the rows: regions at about {grown:.0f}% '
          f'once placed, channels {100 * CHANNEL_SHARE:.1f}% of their outlines')


if __name__ == '__main__':
    main()
