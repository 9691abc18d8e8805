#!/usr/bin/env python3
"""Utilization with spares, SLVT share, spare areas and spare reach on a DEF."""

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design as db
import floorplan

SLVT_SHARE = 28.0
SPARE_SHARE = 2.0
SPARE_REACH = 20.0
GRID_STEP = 1.0


def utilization(report, design, library, spares):
    core_area = floorplan.area(db.core_box(design, library))
    used, spare = floorplan.used_area(design, library, spares)
    share = 100.0 * used / core_area
    target, tolerance = floorplan.UTILIZATION, floorplan.UTILIZATION_TOLERANCE
    report.item('utilization with spares', spare > 0 and abs(share - target) <= tolerance,
                f'{share:.1f}% (spares {100.0 * spare / core_area:.2f}%), target {target:.0f} +- {tolerance:.0f}')


def logic_cells(design, library):
    """Placed standard cells that carry logic: no macros, taps, end caps or fillers."""
    cells = []
    for component in design.components.values():
        master = library.master(component.master)
        if not master.is_block and not master.is_physical:
            cells.append((component, master))
    return cells


def slvt_share(report, cells):
    slvt = len([1 for _, master in cells if master.name.endswith('_SL')])
    share = 100.0 * slvt / len(cells) if cells else 100.0
    report.item('SLVT share of cells', bool(cells) and share <= SLVT_SHARE,
                f'{share:.1f}% ({slvt} of {len(cells)}), limit {SLVT_SHARE:.0f}%')


def spare_kinds(cells, spares):
    """Spare flops have a clock pin; spare gates are the other logic cells."""
    kinds = {'gates': [], 'flops': []}
    for component, master in cells:
        if not db.matches(component.name, spares):
            continue
        if master.clock_pins:
            kinds['flops'].append((component, master))
        elif master.cls == 'CORE':
            kinds['gates'].append((component, master))
    return kinds


def spare_areas(report, cells, kinds):
    total = sum(master.area for _, master in cells)
    for kind, spares in kinds.items():
        spare = sum(master.area for _, master in spares)
        share = 100.0 * spare / total if total else 100.0
        report.item(f'spare {kind} area', bool(spares) and share <= SPARE_SHARE,
                    f'{share:.2f}% ({len(spares)} cells, {spare:.1f} of {total:.0f} um2 of cells), '
                    f'limit {SPARE_SHARE:.0f}%')


def spare_reach(report, design, library, kinds, spares):
    """Distance from every core point (macros included) to the nearest free spare of each kind."""
    connected = design.pin_nets()
    kinds = {kind: [(c, m) for c, m in cells if not any((c.name, pin) in connected for pin in m.outputs())]
             for kind, cells in kinds.items()}
    core = db.core_box(design, library)
    xs = numpy.append(numpy.arange(core[0], core[2], GRID_STEP), core[2])
    ys = numpy.append(numpy.arange(core[1], core[3], GRID_STEP), core[3])
    for kind, cells in kinds.items():
        if not cells:
            report.item(f'spare {kind} reach', False, f'no spare {kind} ({", ".join(spares)})')
            continue
        centres = numpy.array([(c.x + m.width / 2, c.y + m.height / 2) for c, m in cells if c.placed])
        if len(centres) < len(cells):
            report.item(f'spare {kind} reach', False, f'{len(cells) - len(centres)} spare {kind} unplaced')
            continue
        worst = (-1.0, 0.0, 0.0)
        for y in ys:
            dx = xs[:, None] - centres[None, :, 0]
            dy = y - centres[None, :, 1]
            nearest = numpy.sqrt(dx * dx + dy * dy).min(axis=1)
            at = int(nearest.argmax())
            if nearest[at] > worst[0]:
                worst = (float(nearest[at]), float(xs[at]), float(y))
        report.item(f'spare {kind} reach', worst[0] <= SPARE_REACH,
                    f'worst {worst[0]:.1f} um at ({worst[1]:.0f}, {worst[2]:.0f}) over {len(xs) * len(ys)} points, '
                    f'{len(cells)} free, limit {SPARE_REACH:.0f}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file', help='placed or routed DEF')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--spares', nargs='+', default=['spare_*'], help='instance name patterns of spare cells')
    parser.add_argument('--start', help='DEF before repair, for the starting utilization (default: the DEF above)')
    args = parser.parse_args()

    def body(report):
        library = db.read_library(args.lef)
        design = db.read_def(args.def_file)
        utilization(report, db.read_def(args.start) if args.start else design, library, args.spares)
        cells = logic_cells(design, library)
        slvt_share(report, cells)
        kinds = spare_kinds(cells, args.spares)
        spare_areas(report, cells, kinds)
        spare_reach(report, design, library, kinds, args.spares)

    db.run('utilization', body)


if __name__ == '__main__':
    main()
