#!/usr/bin/env python3
"""Power, clock gating, repair buffers and hold buffers of one layout, as tables."""

import argparse
import collections
import re
import struct
import sys
import tomllib
import zlib

sys.path.insert(0, __file__.rsplit('/', 1)[0])
import cell_classes  # noqa: E402

MACROS = ('fakeram_256x64', 'fakeregfile_64x64')
CLOCK_HZ = {'clk': 800e6, 'ctl_clk': 400e6}
LENGTH_BINS = (10, 20, 40, 80, 175)


def rows(path):
    with open(path) as file:
        header = file.readline().rstrip('\n').split('\t')
        for line in file:
            yield dict(zip(header, line.rstrip('\n').split('\t')))


def table(title, header, body, out):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    out.write(f'{title}\n\n')
    for line in [header] + body:
        out.write('  '.join(str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                            for i, (cell, width) in enumerate(zip(line, widths))).rstrip() + '\n')
    out.write('\n')


def group_name(name):
    """RTL register group: indices of generate loops and bits as [*], without the cell kind."""
    name = name.replace('\\', '').split('$')[0]
    return re.sub(r'\[\d+\]', '[*]', name)


def unit_name(name):
    """RTL unit: the instance path down to its first u_ level, indices as [*]."""
    parts = group_name(name).split('.')
    for i, part in enumerate(parts[:-1]):
        if part.startswith('u_'):
            return '.'.join(parts[:i + 1])
    return 'top' if len(parts) > 1 or not name.startswith('_') else ''


def write_classes(args):
    synth = cell_classes.synthesized(args.synth)
    stages = []
    for item in args.lists:
        stage, _, path = item.partition('=')
        stages.append((stage, cell_classes.listing(path)))
    with open(args.out, 'w') as out:
        out.write('instance\tcell\tclass\n')
        for name, (master, label) in cell_classes.classify(synth, stages).items():
            out.write(f'{name}\t{master}\t{label}\n')
    return 0


def activity(path):
    values = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                values[match.group(1).replace('\\', '')] = (float(match.group(2)), float(match.group(3)))
    if not values:
        raise SystemExit(f'{path}: no activity read')
    return values


def power(args, classes, out):
    limits = tomllib.load(open(args.limits, 'rb'))
    estimates = limits['power']['macro_mw']
    registers = {row['instance']: row for row in rows(args.register_power)}

    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    leakage = collections.Counter()
    macro_count = collections.Counter()
    total = 0.0
    for row in rows(args.instances):
        name, cell = row['instance'], row['cell']
        internal, switching, leak = (float(row[key]) for key in ('internal_w', 'switching_w', 'leakage_w'))
        total += float(row['total_w'])
        label = classes.get(name, (cell, ''))[1]
        if cell in MACROS:
            group = 'macros, Liberty view (clock pins)'
            macro_count[cell] += 1
        elif label.startswith('spares'):
            group = 'spares'
        elif cell.startswith('ICG') or label == 'clock tree buffers and inverters':
            group = 'clock tree cells and clock gates'
        elif re.match(r'(SDF|DFF|DHL|DLL)', cell):
            clock = float(registers[name]['clock_internal_w'])
            groups['register clock pins'][0] += clock
            groups['register clock pins'][3] += 1
            internal -= clock
            group = 'registers, data and output'
            groups[group][3] += 1
        elif label.startswith('hold buffers'):
            group = 'hold buffers'
        elif label.startswith('repair buffers, place'):
            group = 'repair buffers, placement'
        elif label.startswith('repair buffers'):
            group = 'repair buffers, later stages'
        elif label == 'port buffers':
            group = 'port buffers'
        elif label == 'scan enable tree':
            group = 'scan enable tree'
        elif label:
            group = 'combinational logic'
        elif cell.startswith(('TAPCELL', 'FILLER', 'DECAP')):
            group = 'taps and fillers'
        else:
            group = 'other'
        entry = groups[group]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leak
        if not group.startswith('registers'):
            entry[3] += 1
        suffix = re.search(r'_(R|L|SL)$', cell)
        leakage[suffix.group(1) if suffix else 'macros and others'] += leak

    estimate = sum(estimates[cell] * count for cell, count in macro_count.items())
    body = []
    summed = 0.0
    order = ['clock tree cells and clock gates', 'register clock pins', 'registers, data and output',
             'combinational logic', 'hold buffers', 'repair buffers, placement', 'repair buffers, later stages',
             'scan enable tree', 'port buffers', 'spares', 'macros, Liberty view (clock pins)', 'taps and fillers',
             'other']
    for group in order + sorted(set(groups) - set(order)):
        if group not in groups:
            continue
        internal, switching, leak, count = groups[group]
        watts = internal + switching + leak
        summed += watts
        body.append([group, count, f'{internal * 1e3:.3f}', f'{switching * 1e3:.3f}', f'{leak * 1e3:.4f}',
                     f'{watts * 1e3:.3f}'])
    body.append(['macros, specification estimate', sum(macro_count.values()), '', '', '', f'{estimate:.3f}'])
    body.append(['sum of groups', '', '', '', '', f'{summed * 1e3 + estimate:.3f}'])
    body.append(['sign-off cells and Liberty macros + estimate', '', '', '', '', f'{total * 1e3 + estimate:.3f}'])
    body.append(['remainder', '', '', '', '', f'{(total - summed) * 1e3:.4f}'])
    table('Power of the workload by group (mW)',
          ['group', 'cells', 'internal', 'switching', 'leakage', 'total'], body, out)

    leak_total = sum(leakage.values())
    table('Leakage by threshold voltage (mW)', ['class', 'leakage', 'share'],
          [[vt, f'{watts * 1e3:.4f}', f'{watts / leak_total:.1%}'] for vt, watts in sorted(leakage.items())], out)

    ours = sum(float(row['internal_w']) + float(row['switching_w']) for row in registers.values())
    theirs = 0.0
    for row in rows(args.instances):
        if row['instance'] in registers:
            theirs += float(row['internal_w']) + float(row['switching_w'])
    out.write(f'Registers, internal and switching, in this session {ours * 1e3:.3f} mW '
              f'and in the sign-off table {theirs * 1e3:.3f} mW.\n\n')
    if abs(ours - theirs) > 0.01 * theirs:
        raise SystemExit('the power session does not reproduce the registers of the sign-off table')


def domains(registers):
    """Clock port of every register and gate, through the gates above it."""
    gate_of = {row['instance']: row['gate'] for row in registers}
    result = {}
    for name in gate_of:
        gate = gate_of[name]
        for _ in range(10):
            if gate not in gate_of:
                break
            gate = gate_of[gate]
        result[name] = gate
    return result


def gating(args, classes, toggles, out):
    clock_power = {row['instance']: float(row['clock_internal_w']) for row in rows(args.register_power)}
    registers = [row for row in rows(args.registers)
                 if not row['cell'].startswith('ICG') and not classes.get(row['instance'], ('', ''))[1].startswith('spares')]
    gates = {row['instance'] for row in rows(args.registers) if row['cell'].startswith('ICG')}
    domain = domains(list(rows(args.registers)))

    behind = collections.defaultdict(list)
    for row in registers:
        behind[row['gate']].append(row['instance'])
    gated = sum(len(names) for gate, names in behind.items() if gate in gates)
    table('Registers by clock source', ['source', 'registers', 'share'],
          [['behind a clock gate', gated, f'{gated / len(registers):.1%}']] +
          [[f'clock root {gate}', len(names), f'{len(names) / len(registers):.1%}']
           for gate, names in sorted(behind.items()) if gate not in gates], out)

    # one line per gate, then the gates of one kind together
    body = []
    kinds = collections.defaultdict(lambda: [0, 0, [], 0.0])
    for gate in sorted(gates):
        names = behind.get(gate, [])
        enable = toggles.get(f'{gate}.ENA', (None, None))[1]
        register_groups = collections.Counter(group_name(name) for name in names)
        label = ', '.join(f'{group} ({count})' for group, count in register_groups.most_common(2))
        body.append([gate, label or '-', len(names), '-' if enable is None else f'{enable:.3f}'])
        kind = kinds[group_name(gate)]
        kind[0] += 1
        kind[1] += len(names)
        kind[3] += sum(clock_power.get(name, 0.0) for name in names)
        if enable is not None:
            kind[2].append(enable)
    kind_body = [[kind, count, registers_behind,
                  f'{sum(duties) / len(duties):.3f}' if duties else '-',
                  f'{min(duties):.3f}' if duties else '-', f'{max(duties):.3f}' if duties else '-', f'{watts * 1e3:.3f}']
                 for kind, (count, registers_behind, duties, watts) in sorted(kinds.items(), key=lambda item: -item[1][1])]
    table('Clock gates by kind (enable duty in the workload)',
          ['gate', 'gates', 'registers', 'mean duty', 'least', 'most', 'clock pins (mW)'], kind_body, out)
    with open(args.gates_out, 'w') as listing:
        table('Clock gates, one by one', ['gate', 'register groups behind it', 'registers', 'enable duty'],
              body, listing)

    # registers on the clock roots, by RTL group
    ungated = collections.defaultdict(list)
    for row in registers:
        if row['gate'] not in gates:
            ungated[group_name(row['instance'])].append(row)
    body = []
    for group, members in sorted(ungated.items(), key=lambda item: -len(item[1])):
        clock = domain.get(members[0]['instance'], 'clk')
        hertz = CLOCK_HZ.get(clock, CLOCK_HZ['clk'])
        rates = [toggles.get(f'{row["instance"]}.QN', (0.0, 0.0))[0] / hertz for row in members]
        clock_mw = sum(clock_power.get(row['instance'], 0.0) for row in members) * 1e3
        kind = members[0]['instance'].split('$')[-1] if '$' in members[0]['instance'] else '-'
        body.append([group, len(members), clock, kind, f'{sum(rates) / len(rates):.3f}', f'{max(rates):.3f}',
                     f'{clock_mw:.3f}'])
    total = sum(len(members) for members in ungated.values())
    out.write(f'Registers on a clock root without a gate: {total}, in {len(ungated)} groups.\n\n')
    table('Largest register groups without a clock gate (output changes per clock cycle)',
          ['group', 'registers', 'clock', 'kind', 'mean', 'most', 'clock pins (mW)'], body[:args.top], out)
    with open(args.ungated_out, 'w') as listing:
        table('Register groups without a clock gate',
              ['group', 'registers', 'clock', 'kind', 'mean', 'most', 'clock pins (mW)'],
              body, listing)


def repair(args, classes, out):
    nets = list(rows(args.repair_nets))
    buffers = list(rows(args.repair_buffers))
    loads = collections.defaultdict(list)
    for row in rows(args.repair_loads):
        loads[row['original_net']].append(row['load'])
    final = {name for name, (_, label) in classes.items() if label == 'repair buffers, place'}

    def cause(row):
        causes = [label for key, label in (('capacitance_slack', 'capacitance'), ('slew_slack', 'slew'),
                                           ('fanout_slack', 'fanout')) if row[key] != '-']
        if row['long_wire'] == '1':
            causes.append('wire length')
        return ' + '.join(causes) if causes else 'none (setup)'

    def unit(row):
        driver = row['driver'].replace('\\', '').rsplit('/', 1)[0]
        found = unit_name(driver) if not driver.startswith('_') else ''
        if found:
            return found
        named = collections.Counter(unit_name(load) for load in loads[row['original_net']] if not load.startswith('_'))
        named.pop('', None)
        return f'{named.most_common(1)[0][0]} (loads)' if named else 'unnamed logic'

    by_net = {row['original_net']: row for row in nets}
    survivors = sum(1 for row in buffers if row['buffer'] in final)
    out.write(f'Repair buffers of the placement stage: {len(buffers)} on {len(nets)} original nets, '
              f'{survivors} of them still in the final layout.\n\n')

    causes = collections.defaultdict(lambda: [0, 0, 0])
    units = collections.defaultdict(lambda: [0, 0, 0])
    for row in nets:
        entry = causes[cause(row)]
        entry[0] += 1
        entry[1] += int(row['buffers'])
        entry = units[unit(row)]
        entry[0] += 1
        entry[1] += int(row['buffers'])
    for row in buffers:
        if row['buffer'] in final:
            net = by_net[row['original_net']]
            causes[cause(net)][2] += 1
            units[unit(net)][2] += 1
    table('Repair buffers by the limit that their original net misses without them',
          ['cause', 'nets', 'buffers', 'in final layout'],
          [[key, *value] for key, value in sorted(causes.items(), key=lambda item: -item[1][1])], out)
    table('Repair buffers by RTL unit of the original net',
          ['unit', 'nets', 'buffers', 'in final layout'],
          [[key, *value] for key, value in sorted(units.items(), key=lambda item: -item[1][1])][:args.top], out)

    def length_bin(value):
        for edge in LENGTH_BINS:
            if value < edge:
                return f'< {edge} um'
        return f'>= {LENGTH_BINS[-1]} um'

    labels = [f'< {edge} um' for edge in LENGTH_BINS] + [f'>= {LENGTH_BINS[-1]} um']
    original = collections.Counter()
    original_buffers = collections.Counter()
    for row in nets:
        original[length_bin(float(row['hpwl_um']))] += 1
        original_buffers[length_bin(float(row['hpwl_um']))] += int(row['buffers'])
    driven = collections.Counter(length_bin(float(row['driven_hpwl_um'])) for row in buffers)
    table('Half-perimeter length of the nets', ['length', 'original nets', 'their buffers', 'nets the buffers drive'],
          [[label, original[label], original_buffers[label], driven[label]] for label in labels], out)
    table('Original nets with the most buffers',
          ['net', 'driver', 'buffers', 'loads', 'hpwl (um)', 'cause'],
          [[row['original_net'], row['driver'], row['buffers'], row['loads'], row['hpwl_um'], cause(row)]
           for row in sorted(nets, key=lambda row: -int(row['buffers']))[:8]], out)
    return buffers, {row['original_net']: cause(row) for row in nets}


def hold(args, classes, out):
    hops = list(rows(args.scan_hops))
    hop_of = {}
    for row in hops:
        for name in row['buffers'].split(','):
            hop_of[name] = row

    body = collections.defaultdict(collections.Counter)
    stages = set()
    for name, (_, label) in classes.items():
        if not label.startswith('hold buffers'):
            continue
        _, kind, stage = (part.strip() for part in label.split(','))
        if kind == 'scan shift':
            if name not in hop_of:
                kind = 'scan input from a port'
            elif hop_of[name]['one_leaf'] == '1':
                kind = 'scan hop, one leaf'
            else:
                kind = 'scan hop, two leaves'
        body[kind][stage] += 1
        stages.add(stage)
    order = [stage for stage in cell_classes.STAGES if stage in stages]
    lines = [[kind, *[counts[stage] for stage in order], sum(counts.values())]
             for kind, counts in sorted(body.items(), key=lambda item: -sum(item[1].values()))]
    lines.append(['all', *[sum(counts[stage] for counts in body.values()) for stage in order],
                  sum(sum(counts.values()) for counts in body.values())])
    table('Hold buffers by class and by the stage that placed them', ['class', *order, 'all'], lines, out)

    # which mode binds each hop: the one with the smaller slack
    binding = collections.defaultdict(lambda: [0, 0])
    slacks = collections.defaultdict(list)
    for row in hops:
        if '-' in (row['slack_fast_ps'], row['slack_shift_fast_ps']):
            mode = 'not timed'
        else:
            mode = 'func' if float(row['slack_fast_ps']) < float(row['slack_shift_fast_ps']) else 'shift'
        key = ('one leaf' if row['one_leaf'] == '1' else 'two leaves',
               'u_regs' if row['source'].startswith('u_regs.') else 'others', mode)
        binding[key][0] += 1
        binding[key][1] += len(row['buffers'].split(','))
        if mode != 'not timed':
            slacks[key].append(min(float(row['slack_fast_ps']), float(row['slack_shift_fast_ps'])))
    table('Scan hops with hold buffers by the mode with the least hold slack at the fast corner',
          ['hop', 'registers', 'mode', 'hops', 'buffers', 'least slack (ps)', 'most slack (ps)'],
          [[*key, *value, f'{min(slacks[key]):.1f}' if slacks[key] else '-',
            f'{max(slacks[key]):.1f}' if slacks[key] else '-'] for key, value in sorted(binding.items())], out)


def picture(args, buffers, causes):
    """Plan view of the strip on its side, south at the left and west at the bottom, one dot per buffer."""
    scale = args.scale
    macros = []
    with open(args.def_file) as file:
        text = file.read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(value) / units for value in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
    sizes = {}
    for macro in MACROS:
        with open(f'{args.lef_dir}/{macro}.lef') as lef:
            sizes[macro] = [float(value) for value in re.search(r'SIZE ([\d.]+) BY ([\d.]+)', lef.read()).groups()]
    for cell, x, y, orient in re.findall(r'- \S+ (fakeram_256x64|fakeregfile_64x64) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)', text):
        width, height = sizes[cell]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        macros.append((float(x) / units, float(y) / units, width, height))

    # the die's y runs along the picture's x
    columns = int((die[3] - die[1]) * scale) + 1
    lines = int((die[2] - die[0]) * scale) + 1
    pixels = [[(255, 255, 255)] * columns for _ in range(lines)]

    def paint(x0, y0, x1, y1, colour):
        for line in range(max(0, int((x0 - die[0]) * scale)), min(lines, int((x1 - die[0]) * scale) + 1)):
            row = pixels[lines - 1 - line]
            for column in range(max(0, int((y0 - die[1]) * scale)), min(columns, int((y1 - die[1]) * scale) + 1)):
                row[column] = colour

    for x, y, width, height in macros:
        paint(x, y, x + width, y + height, (200, 200, 200))
    colours = {'none (setup)': (40, 90, 200)}
    for row in buffers:
        x, y = float(row['x_um']), float(row['y_um'])
        colour = colours.get(causes[row['original_net']], (210, 40, 40))
        paint(x, y, x + 0.6, y + 0.6, colour)
    for column in range(columns):
        pixels[0][column] = pixels[-1][column] = (0, 0, 0)
    for row in pixels:
        row[0] = row[-1] = (0, 0, 0)

    raw = b''.join(b'\x00' + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    title = f'Title\x00Repair buffers of the placement stage, {args.name}; made by flow/breakdown.py'.encode()
    with open(args.picture, 'wb') as file:
        file.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', columns, lines, 8, 2, 0, 0, 0)) +
                   chunk(b'tEXt', title) + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))


def report(args):
    classes = {row['instance']: (row['cell'], row['class']) for row in rows(args.classes)}
    toggles = activity(args.activity)
    with open(args.out, 'w') as out:
        out.write(f'{args.name}: layout {args.flow}, sign-off run {args.signoff}\n\n')
        power(args, classes, out)
        gating(args, classes, toggles, out)
        buffers, causes = repair(args, classes, out)
        hold(args, classes, out)
    picture(args, buffers, causes)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)

    classes = commands.add_parser('classes', help='class of every cell of the last stage listed')
    classes.add_argument('synth')
    classes.add_argument('out')
    classes.add_argument('lists', nargs='+', help='STAGE=cell list, in flow order')

    joined = commands.add_parser('report', help='the breakdown tables')
    for name in ('flow', 'signoff', 'classes', 'instances', 'register_power', 'limits', 'activity', 'registers',
                 'repair_nets', 'repair_buffers', 'repair_loads', 'scan_hops', 'def_file',
                 'lef_dir', 'out', 'gates_out', 'ungated_out', 'picture'):
        joined.add_argument(f'--{name.replace("_", "-")}', dest=name, required=True)
    joined.add_argument('--name', required=True, help='name of the layout for the report and the picture')
    joined.add_argument('--top', type=int, default=15)
    joined.add_argument('--scale', type=float, default=2.5, help='pixels per micron')

    args = parser.parse_args()
    return write_classes(args) if args.command == 'classes' else report(args)


if __name__ == '__main__':
    sys.exit(main())
