#!/usr/bin/env python3
"""Floorplan targets on a floorplan or placed DEF, its routed successor and the level's flow settings."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design as db
import scan

# The outline is sized from the synthesized cells with a 2% spare share. Scan
# flops, port buffers and repair then add about 1.5 points by placement, so
# the starting utilization is accepted within 2 points of the target.
UTILIZATION = 47.0
UTILIZATION_TOLERANCE = 2.0

ASPECT = 5.0
ASPECT_TOLERANCE = 0.02
TOP_SIGNAL_LAYER = 'M7'
BACKLOG = 'fakeram_256x64'
COUNTS = 'fakeregfile_64x64'

# A pin is on an edge when its centre is within half a micron of it. The
# central band is the middle quarter of the core's height.
EDGE_DISTANCE = 0.5
BAND_SHARE = 0.25

# Port groups by edge, and whether they stay in the central band
PIN_SIDES = [
    ('west', True, ['net_in_*', 'app_in_*', 'tmr_in_*']),
    ('east', True, ['fbk_in_*', '*_out_*']),
    ('south', False, ['s_axil_*', 'clk', 'ctl_clk', 'rst_n', 'ctl_rst_n', 'scan_*']),
]


# The 2:1 derivative's outline is held to width over height, and to the die
# area goal of its limits.
ROW_ASPECT = 2.0
ROW_ASPECT_TOLERANCE = 0.01
ROW_DIE_AREA = 30909.0
ROW_ORIENTATIONS = ('N', 'FN')
NORTH_CENTRE_DISTANCE = 10.0

ROW_PIN_SIDES = [
    ('south', ['net_in_*', 'app_in_*', 'tmr_in_*']),
    ('north', ['net_out_*', 'app_out_*', 'tmr_out_*', 'fbk_out_*', 'fbk_in_*']),
    ('west', ['clk', 'ctl_clk', 'rst_n', 'ctl_rst_n', 's_axil_*', 'scan_*']),
]

# Each backlog pin edge needs a channel for its register strip (ten rows),
# the strip's keep-out, and one vertical wire a macro pin at two tracks a
# wire, over the M3 and M5 tracks together.
STRIP_WIDTH = 2.7
STRIP_KEEP_OUT = 1.0
TRACKS_A_WIRE = 2
VERTICAL_PITCHES = {'M3': 0.036, 'M5': 0.048}

# What the floorplan's DEF can't answer yet
CHAIN_ITEMS = ['chains scan_in[i] to scan_out[i]', 'chain lengths within one flop', 'no chain ends on a first stage']


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def used_area(design, library, spares=()):
    """Area of cells with taps and spares, and of macros; fillers left out. Also the spares' own area."""
    used = spare = 0.0
    for component in design.components.values():
        master = library.master(component.master)
        if master.cls.startswith('CORE SPACER'):
            continue
        used += master.area
        if db.matches(component.name, spares):
            spare += master.area
    return used, spare


def central_band(core):
    middle = (core[1] + core[3]) / 2
    half = (core[3] - core[1]) * BAND_SHARE / 2
    return middle - half, middle + half


def check_utilization(report, design, library, stage):
    core = db.core_box(design, library)
    used, _ = used_area(design, library)
    share = 100.0 * used / area(core)
    report.item('utilization', abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE,
                f'{share:.1f}% ({used:.0f} of {area(core):.0f} um2), '
                f'target {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}'
                + (', no spares placed yet' if stage == 'floorplan' else ''))


def check_aspect(report, design, core, target=ASPECT, tolerance=ASPECT_TOLERANCE, wide=False):
    for name, box in (('die', design.die), ('core', core)):
        width, height = box[2] - box[0], box[3] - box[1]
        ratio = width / height if wide else height / width
        report.item(f'{name} aspect {"width/height" if wide else "height/width"}', abs(ratio / target - 1) <= tolerance,
                    f'{ratio:.3f} ({width:.3f} x {height:.3f} um), '
                    f'target {target:.0f} +- {100 * tolerance:.0f}%')


def check_die_area(report, design):
    size = area(design.die)
    report.item('die area', size <= ROW_DIE_AREA, f'{size:.1f} um2, at most {ROW_DIE_AREA:.0f}')


def flow_halo(settings, scripts):
    """Macro halo (x, y) from the flow's variables, or from its tap command."""
    value = settings.get('MACRO_PLACE_HALO') or settings.get('MACRO_HALO')
    if value:
        numbers = [float(v) for v in value.split()]
        return numbers[0], numbers[-1], 'config.mk'
    name, match_x = db.find_option(scripts, r'-halo_width_x\s+([\d.]+)')
    _, match_y = db.find_option(scripts, r'-halo_width_y\s+([\d.]+)')
    if match_x and match_y:
        return float(match_x.group(1)), float(match_y.group(1)), name
    return None


def check_halos(report, design, library, settings, scripts):
    halo = flow_halo(settings, scripts)
    if halo is None:
        report.item('macro halos', False, 'no MACRO_PLACE_HALO and no -halo_width_x/y in the flow')
        return
    halo_x, halo_y, source = halo
    rows = [(r[0], r[1], r[2], r[1] + design.row_height) for r in design.rows]
    cells = [c for c in design.components.values() if c.placed and not library.master(c.master).is_block]
    intruders = []
    for macro in db.macros(design, library):
        box = macro.box(library)
        keep_out = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        intruders += [f'row at y {r[1]:.2f} by {macro.name}' for r in rows if overlap(r, keep_out)]
        intruders += [f'{c.name} by {macro.name}' for c in cells if overlap(c.box(library), keep_out)]
    report.item('macro halos', not intruders,
                f'{halo_x} x {halo_y} um ({source}), {len(intruders)} rows or cells inside'
                + (f' ({intruders[0]})' if intruders else ''))


def edge_of(port, die):
    distances = {'west': port.x - die[0], 'east': die[2] - port.x, 'south': port.y - die[1], 'north': die[3] - port.y}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_DISTANCE else 'inside'


def check_pins(report, design, library, core):
    die = design.die
    band = central_band(core)
    column = [m.box(library) for m in db.macros(design, library) if m.master == BACKLOG]
    ports = {n: p for n, p in design.ports.items() if n not in ('VDD', 'VSS')}
    grouped = set()
    for side, central, patterns in PIN_SIDES:
        group = [p for n, p in sorted(ports.items()) if db.matches(n, patterns) and n not in grouped]
        grouped.update(p.name for p in group)
        wrong = []
        for port in group:
            if port.x is None:
                wrong.append(f'{port.name} unplaced')
                continue
            edge = edge_of(port, die)
            if edge != side:
                wrong.append(f'{port.name} on {edge}')
            elif central and not band[0] <= port.y <= band[1]:
                wrong.append(f'{port.name} at y {port.y:.1f}')
            elif side == 'west' and any(b[1] <= port.y <= b[3] for b in column):
                wrong.append(f'{port.name} beside a macro')
        placed = [p.y if side != 'south' else p.x for p in group if p.x is not None]
        span = f'{min(placed):.1f} to {max(placed):.1f} um' if placed else 'none placed'
        limit = f', band {band[0]:.1f} to {band[1]:.1f}' if central else ''
        report.item(f'pins {side}', bool(group) and not wrong,
                    f'{len(group) - len(wrong)} of {len(group)} right, {span}{limit}'
                    + (f' ({"; ".join(wrong[:2])})' if wrong else ''))
    others = sorted(set(ports) - grouped)
    report.item('pins of no group', not others, f'{len(others)}' + (f' ({others[0]})' if others else ''))


def pins_face(master, orient):
    """Edge that a macro's signal pins face after its orientation."""
    xs = [(r[0] + r[2]) / 2 for p in master.pins.values() if p.use == 'SIGNAL' for r in p.rects]
    if not xs:
        raise db.CheckError(f'{master.name} has no pin shapes')
    west = sum(xs) / len(xs) < master.width / 2
    if orient not in ('N', 'FS', 'S', 'FN'):
        return 'north or south'
    flipped = orient in ('FN', 'S')
    return 'west' if west != flipped else 'east'


def check_macros(report, design, library, core):
    middle = (core[1] + core[3]) / 2
    backlog = sorted((c for c in design.components.values() if c.master == BACKLOG), key=lambda c: -c.y)
    report.item('backlog macro count', len(backlog) == 8, f'{len(backlog)} of 8 {BACKLOG}')
    turned = [f'{c.name} {c.orient} faces {pins_face(library.master(BACKLOG), c.orient)}'
              for c in backlog if pins_face(library.master(BACKLOG), c.orient) != 'east']
    report.item('backlog pins face east', bool(backlog) and not turned,
                f'orientations {",".join(sorted({c.orient for c in backlog}))}, {len(turned)} turned wrong'
                + (f' ({turned[0]})' if turned else ''))
    off = [f'{c.name} at x {c.x:.3f}' for c in backlog if abs(c.x - core[0]) > 0.01]
    report.item('backlog column at west edge', bool(backlog) and not off,
                f'{len(backlog) - len(off)} of {len(backlog)} at x {core[0]:.3f}' + (f' ({off[0]})' if off else ''))
    misplaced = []
    for component in backlog:
        match = re.search(r'bank\D*(\d+)', component.name)
        box = component.box(library)
        if not match:
            misplaced.append(f'{component.name} has no bank in its name')
        elif match.group(1) == '0' and box[1] < middle:
            misplaced.append(f'{component.name} south')
        elif match.group(1) == '1' and box[3] > middle:
            misplaced.append(f'{component.name} north')
    report.item('bank 0 north, bank 1 south', bool(backlog) and not misplaced,
                f'{len(backlog) - len(misplaced)} of {len(backlog)} in their half, middle {middle:.1f} um'
                + (f' ({misplaced[0]})' if misplaced else ''))
    band = central_band(core)
    counts = [c for c in design.components.values() if c.master == COUNTS]
    inside = [c for c in counts if band[0] <= c.box(library)[1] and c.box(library)[3] <= band[1]]
    spans = ', '.join(f'y {c.box(library)[1]:.1f} to {c.box(library)[3]:.1f}' for c in counts)
    report.item('counts macro in central band', len(counts) == 1 and len(inside) == 1,
                f'{len(counts)} found, {spans or "none"}, band {band[0]:.1f} to {band[1]:.1f} um')


# South row (2:1 derivative)

def row_macros(design, library):
    """Backlog macros from west to east."""
    return sorted((c for c in design.components.values() if c.master == BACKLOG), key=lambda c: c.x)


def on_south_edge(box, die):
    return abs(box[1] - die[1]) <= 0.01


def middle_channel(design, library):
    """Span between the south-edge macros nearest mid-width, one on each side of it."""
    die = design.die
    middle = (die[0] + die[2]) / 2
    boxes = [c.box(library) for c in db.macros(design, library) if on_south_edge(c.box(library), die)]
    low = max([b[2] for b in boxes if b[2] <= middle], default=die[0])
    high = min([b[0] for b in boxes if b[0] >= middle], default=die[2])
    return low, high


def check_row_pins(report, design, library):
    die = design.die
    middle = (die[0] + die[2]) / 2
    channel = middle_channel(design, library)
    fronts = [c.box(library) for c in db.macros(design, library) if on_south_edge(c.box(library), die)]
    ports = {n: p for n, p in design.ports.items() if n not in ('VDD', 'VSS')}
    grouped = set()
    for side, patterns in ROW_PIN_SIDES:
        group = [p for n, p in sorted(ports.items()) if db.matches(n, patterns) and n not in grouped]
        grouped.update(p.name for p in group)
        wrong = []
        for port in group:
            if port.x is None:
                wrong.append(f'{port.name} unplaced')
                continue
            edge = edge_of(port, die)
            if edge != side:
                wrong.append(f'{port.name} on {edge}')
            elif side == 'south' and not channel[0] < port.x < channel[1]:
                wrong.append(f'{port.name} at x {port.x:.1f}')
            elif side == 'south' and any(b[0] <= port.x <= b[2] for b in fronts):
                wrong.append(f'{port.name} in front of a macro')
        placed = [p.y if side == 'west' else p.x for p in group if p.x is not None and edge_of(p, die) == side]
        span = f'{min(placed):.1f} to {max(placed):.1f} um' if placed else f'none on the {side} edge'
        right = len(group) - len(wrong)
        limit = ''
        if side == 'south':
            limit = f', middle channel {channel[0]:.1f} to {channel[1]:.1f}'
        elif side == 'north' and placed:
            offset = abs((min(placed) + max(placed)) / 2 - middle)
            limit = f', centre {offset:.1f} um off mid-width {middle:.1f}'
            if offset > NORTH_CENTRE_DISTANCE:
                wrong.append(f'centre over {NORTH_CENTRE_DISTANCE:.0f} um off')
        report.item(f'pins {side}', bool(group) and not wrong,
                    f'{right} of {len(group)} right, {span}{limit}' + (f' ({"; ".join(wrong[:2])})' if wrong else ''))
    east = sorted(n for n, p in ports.items() if p.x is not None and edge_of(p, die) == 'east')
    report.item('pins east', not east, f'{len(east)} on the east edge' + (f' ({east[0]})' if east else ''))
    others = sorted(set(ports) - grouped)
    report.item('pins of no group', not others, f'{len(others)}' + (f' ({others[0]})' if others else ''))


def channel_need(master):
    """Width that one macro pin edge needs beside it, with the macro's signal pin count."""
    wires = len([p for p in master.pins.values() if p.use == 'SIGNAL'])
    tracks_per_um = sum(1 / pitch for pitch in VERTICAL_PITCHES.values())
    return STRIP_WIDTH + STRIP_KEEP_OUT + wires * TRACKS_A_WIRE / tracks_per_um, wires


def check_row_channels(report, design, library, row):
    """Each pin edge takes its share of the channel it faces: the whole of an edge channel, half of one between two
    facing pin edges, and half of what the south pins leave of the middle channel."""
    die = design.die
    master = library.master(BACKLOG)
    need, wires = channel_need(master)
    boxes = [c.box(library) for c in row]
    edges = []
    for component, box in zip(row, boxes):
        if pins_face(master, component.orient) == 'west':
            edges.append((component, max([b[2] for b in boxes if b[2] <= box[0]], default=die[0]), box[0]))
        else:
            edges.append((component, box[2], min([b[0] for b in boxes if b[0] >= box[2]], default=die[2])))
    south = [p.x for n, p in design.ports.items()
             if p.x is not None and db.matches(n, ROW_PIN_SIDES[0][1]) and edge_of(p, die) == 'south']
    shares = []
    for component, low, high in edges:
        facing = len([e for e in edges if e[1:] == (low, high)])
        inside = [x for x in south if low <= x <= high]
        pins = max(inside) - min(inside) if inside else 0.0
        shares.append((component, (high - low - pins) / facing))
    narrow = [f'{c.name} {share:.1f} um' for c, share in shares if share < need]
    least = min(shares, key=lambda s: s[1]) if shares else None
    report.item('backlog pin edge channels', bool(shares) and not narrow,
                (f'{len(shares) - len(narrow)} of {len(shares)} wide enough, least {least[1]:.1f} um, '
                 if least else 'no pin edges, ')
                + f'need {need:.1f} (strip {STRIP_WIDTH}, keep-out {STRIP_KEEP_OUT}, {wires} wires {need - STRIP_WIDTH - STRIP_KEEP_OUT:.1f})'
                + (f' ({narrow[0]})' if narrow else ''))


def check_row_macros(report, design, library, core):
    die = design.die
    middle = (core[0] + core[2]) / 2
    master = library.master(BACKLOG)
    row = row_macros(design, library)
    report.item('backlog macro count', len(row) == 8, f'{len(row)} of 8 {BACKLOG}')
    turned = [f'{c.name} {c.orient}' for c in row if c.orient not in ROW_ORIENTATIONS]
    report.item('backlog orientations N or FN', bool(row) and not turned,
                f'orientations {",".join(sorted({c.orient for c in row}))}, {len(turned)} turned wrong'
                + (f' ({turned[0]})' if turned else ''))
    off = [f'{c.name} at y {c.y:.3f}' for c in row if not on_south_edge(c.box(library), die)]
    report.item('backlog row at south edge', bool(row) and not off,
                f'{len(row) - len(off)} of {len(row)} at y {die[1]:.3f}' + (f' ({off[0]})' if off else ''))

    # back to back: west one's pins face west, east one's face east, touching
    apart = []
    for west, east in zip(row[0::2], row[1::2]):
        faces = (pins_face(master, west.orient), pins_face(master, east.orient))
        gap = east.box(library)[0] - west.box(library)[2]
        if faces != ('west', 'east') or abs(gap) > 0.001:
            apart.append(f'{west.name} {west.orient} and {east.name} {east.orient}, gap {gap:.3f} um')
    pairs = len(row) // 2
    report.item('backlog back-to-back pairs', len(row) == 8 and not apart,
                f'{pairs - len(apart)} of {pairs} pairs with pins outward and touching' + (f' ({apart[0]})' if apart else ''))

    misplaced = []
    for component in row:
        match = re.search(r'bank\D*(\d+)', component.name)
        box = component.box(library)
        if not match:
            misplaced.append(f'{component.name} has no bank in its name')
        elif match.group(1) == '0' and box[2] > middle:
            misplaced.append(f'{component.name} east')
        elif match.group(1) == '1' and box[0] < middle:
            misplaced.append(f'{component.name} west')
    report.item('bank 0 west, bank 1 east', bool(row) and not misplaced,
                f'{len(row) - len(misplaced)} of {len(row)} in their half, middle {middle:.1f} um'
                + (f' ({misplaced[0]})' if misplaced else ''))
    check_row_channels(report, design, library, row)

    top = max((c.box(library)[3] for c in row), default=die[1])
    bottom = min((c.box(library)[1] for c in row), default=die[1])
    counts = [c for c in design.components.values() if c.master == COUNTS]
    clear = [c for c in counts if c.orient in ROW_ORIENTATIONS
             and (c.box(library)[1] >= top or c.box(library)[3] <= bottom)]
    spans = ', '.join(f'{c.orient} y {c.box(library)[1]:.1f} to {c.box(library)[3]:.1f}' for c in counts)
    report.item('counts macro N or FN, off the row', len(counts) == 1 and len(clear) == 1,
                f'{len(counts)} found, {spans or "none"}, row y {bottom:.1f} to {top:.1f} um')


def flow_layers(settings, scripts):
    """Layer ranges that the flow sets for signal and clock nets, as (lowest, highest, source)."""
    ranges = []
    if settings.get('MIN_ROUTING_LAYER') and settings.get('MAX_ROUTING_LAYER'):
        ranges.append((settings['MIN_ROUTING_LAYER'], settings['MAX_ROUTING_LAYER'], 'config.mk'))
    for option in ('signal', 'clock'):
        for name, match in db.find_options(scripts, r'set_routing_layers\b.*-' + option + r'\s+(\w+)-(\w+)'):
            ranges.append((match.group(1), match.group(2), name))
    return ranges


def check_layers(report, design, library, settings, scripts):
    order = library.layers
    ranges = flow_layers(settings, scripts)
    wrong = [f'{low}-{high} in {source}' for low, high, source in ranges
             if low not in order or order.index(low) < order.index('M1') or high != TOP_SIGNAL_LAYER]
    sources = sorted({source for _, _, source in ranges})
    report.item('signal layers in the flow', bool(ranges) and not wrong,
                f'{len(ranges)} settings ({", ".join(sources) or "none found"}), top allowed {TOP_SIGNAL_LAYER}'
                + (f' ({wrong[0]})' if wrong else ''))
    top = order.index(TOP_SIGNAL_LAYER)
    above = sorted(n for n, used in design.net_layers.items() if any(order.index(l) > top for l in used if l in order))
    high_pins = sorted(p.name for p in design.ports.values()
                       if p.layer in order and order.index(p.layer) > top and p.name not in ('VDD', 'VSS'))
    report.item(f'signal wires above {TOP_SIGNAL_LAYER}', not above and not high_pins,
                f'{len(design.net_layers)} nets routed, {len(above)} above, {len(high_pins)} pins above'
                + (f' ({(above + high_pins)[0]})' if above or high_pins else ''))


def check_settings(report, settings):
    utilization = settings.get('CORE_UTILIZATION')
    aspect = settings.get('CORE_ASPECT') or settings.get('CORE_ASPECT_RATIO')
    good = None not in (utilization, aspect) and float(utilization) == UTILIZATION and float(aspect) == ASPECT
    report.item('outline settings', good, f'CORE_UTILIZATION {utilization}, aspect {aspect}')


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def check_row_settings(report, settings):
    # the flow's aspect is height over width
    wanted = {'CORE_UTILIZATION': UTILIZATION, 'CORE_ASPECT': 1 / ROW_ASPECT,
              'CORE_ASPECT_TOLERANCE': 100 * ROW_ASPECT_TOLERANCE}
    good = all(number(settings.get(name)) == value for name, value in wanted.items())
    report.item('outline settings', good, ', '.join(f'{name} {settings.get(name)}' for name in wanted))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file', help='placed or routed DEF')
    parser.add_argument('--flow', required=True, help='folder of the flow settings (config.mk and scripts)')
    parser.add_argument('--settings', nargs='*', default=[], help="a level's settings files, read over config.mk")
    parser.add_argument('--stage', choices=['floorplan', 'placed'], default='placed',
                        help='floorplan: the floorplan stage DEF, whose scan chains are not stitched yet')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--spares', nargs='+', default=['spare_*'])
    parser.add_argument('--start', help='DEF before repair, for the starting utilization (default: the DEF above)')
    parser.add_argument('--routed', help='routed DEF, for the layers of its signal wires (default: the DEF above)')
    args = parser.parse_args()

    def body(report):
        library = db.read_library(args.lef)
        settings, scripts = db.read_settings(args.flow, args.settings)
        design = db.read_def(args.def_file)
        core = db.core_box(design, library)
        arrangement = settings.get('MACRO_ARRANGEMENT')
        if arrangement not in ('west_column', 'south_row'):
            report.item('macro arrangement', False, f'{arrangement}, where west_column or south_row is due')
            return
        row = arrangement == 'south_row'
        (check_row_settings if row else check_settings)(report, settings)
        check_utilization(report, db.read_def(args.start) if args.start else design, library, args.stage)
        if row:
            check_aspect(report, design, core, ROW_ASPECT, ROW_ASPECT_TOLERANCE, wide=True)
            check_die_area(report, design)
        else:
            check_aspect(report, design, core)
        check_halos(report, design, library, settings, scripts)
        if row:
            check_row_pins(report, design, library)
            check_row_macros(report, design, library, core)
        else:
            check_pins(report, design, library, core)
            check_macros(report, design, library, core)
        if args.stage == 'floorplan':
            report.note(f'left for the placed design, whose chains are stitched: {", ".join(CHAIN_ITEMS)}')
        else:
            scan.check_chains(report, design, library, args.spares, full=False)
        check_layers(report, db.read_def(args.routed) if args.routed else design, library, settings, scripts)

    db.run('floorplan', body)


if __name__ == '__main__':
    main()
