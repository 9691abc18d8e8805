#!/usr/bin/env python3
"""Windows, switching activity and the table of the swap power figure (make power-swap)."""

import argparse
import re
import sys
import tomllib

sys.path.insert(0, __file__.rsplit('/', 1)[0])
import breakdown  # noqa: E402

TESTS = ('workload', 'swap')
ISSUE_NETS = ('net_out_valid', 'app_out_valid', 'tmr_out_valid', 'fbk_out_valid')
GROUPS = (
    ('macros, Liberty views', 'macros'),
    ('macros, specification estimate', 'estimate'),
    ('clock tree and clock gates', 'clock'),
    ('registers', 'registers'),
    ('combinational logic', 'logic'),
    ('total', 'total'),
    ('swap control, registers', 'swap_registers'),
    ('swap control, clock gates', 'swap_gates'),
)
FACTS = ('window (ns)', 'clk cycles', 'swap commits', 'issues per cycle', 'time unknown (X)', 'pins annotated')
ENTRY = re.compile(r'^(\s*\()(\S+) ((?:\(T[01XC] \d+\) ?)+)\)\s*$')
COUNT = re.compile(r'\((T[01XC]) (\d+)\)')


def fail(message):
    raise SystemExit(f'power-swap: {message}')


def read_log(path):
    text = open(path).read()
    if not re.search(r'^BENCH PASS$', text, re.M):
        fail(f'{path}: the testbench did not pass')
    figures = {name: float(value) for name, value in re.findall(r'^FIGURE (\w+) (\S+)$', text, re.M)}
    swaps = [int(value) for value in re.findall(r'^SWAP (\d+) ps$', text, re.M)]
    return figures, swaps


def clock_period(args):
    """The layout's clk period in ns, which must be the level's."""
    text = open(args.sdc).read()
    match = re.search(r'^create_clock -name clk -period (\S+)', text, re.M)
    if not match:
        fail(f'{args.sdc}: no clk')
    period = float(match.group(1)) / 1000.0
    limits = tomllib.load(open(args.limits, 'rb'))
    level = [clock['period_ns'] for clock in limits['timing']['clock']
             if clock['name'] == 'clk' and 'func' in clock['modes']]
    if len(level) != 1 or abs(level[0] - period) > 0.0005:
        fail(f'the layout times clk at {period:g} ns, and {args.limits} at {" and ".join(map(str, level)) or "no"} ns')
    print(f'{period:g}')


def windows(args):
    """The workload's window as the testbench marks it, and the swap run's
    window of the same length that holds the most swap commits."""
    workload, workload_swaps = read_log(args.workload)
    if 'workload_start_ns' not in workload or 'workload_end_ns' not in workload:
        fail(f'{args.workload}: no workload window')
    start = round(workload['workload_start_ns'] * 1000)
    end = round(workload['workload_end_ns'] * 1000)
    length = end - start
    print(f'workload\t{start}\t{end}\t{sum(start < time <= end for time in workload_swaps)}')

    swap, commits = read_log(args.swap)
    if not commits:
        fail(f'{args.swap}: no swap, so no swap window')
    run_end = round(swap['cycles'] * args.period * 1000)

    # Each window starts a quarter cycle before a commit's clock edge, where
    # neither the registers nor the testbench's inputs change.
    lead = round(args.period * 250)
    best = None
    for first in commits:
        window_start = first - lead
        window_end = window_start + length
        if window_end > run_end:
            break
        count = sum(window_start < time <= window_end for time in commits)
        if best is None or count > best[2]:
            best = (window_start, window_end, count)
    if best is None:
        fail(f'{args.swap}: no window of {length} ps before the end of the run at {run_end} ps')
    print(f'swap\t{best[0]}\t{best[1]}\t{best[2]}')


def window_activity(args):
    """Activity of the window: the run counted from the window's start, less
    the same run counted from its end."""
    cycles = set()
    for path in args.logs:
        figures, _ = read_log(path)
        if 'cycles' not in figures:
            fail(f'{path}: no cycle count')
        cycles.add(figures['cycles'])
    if len(cycles) != 1:
        fail(f'the runs differ in length: {" ".join(args.logs)}')

    duration = args.end - args.start
    issue_time = 0
    unknown_time = 0
    nets = 0
    scope = []
    with open(args.from_start) as first, open(args.from_end) as second, open(args.out, 'w') as out:
        for number, (line, later) in enumerate(zip(first, second), 1):
            entry = ENTRY.match(line)
            if not entry:
                if line.startswith('(DURATION'):
                    if int(line.split()[1].rstrip(')')) - int(later.split()[1].rstrip(')')) != duration:
                        fail(f'{args.from_start} and {args.from_end} are not {duration} ps apart')
                    line = f'(DURATION {duration})\n'
                elif line != later:
                    fail(f'{args.from_start} and {args.from_end} differ at line {number}')
                elif line.startswith('(INSTANCE') or line.startswith('(NET'):
                    scope.append(line.split()[-1])
                elif line.strip() == ')' and scope:
                    scope.pop()
                out.write(line)
                continue
            entry_later = ENTRY.match(later)
            if not entry_later or entry_later.group(2) != entry.group(2):
                fail(f'{args.from_start} and {args.from_end} differ at line {number}')
            counts = dict(COUNT.findall(entry.group(3)))
            counts_later = dict(COUNT.findall(entry_later.group(3)))
            window = {key: int(value) - int(counts_later.get(key, 0)) for key, value in counts.items()}
            if min(window.values()) < 0:
                fail(f'line {number} of {args.from_start}: fewer counts than from the window end')
            nets += 1
            unknown_time += window.get('TX', 0)
            if scope == ['evs_tb', 'dut', '(NET'] and entry.group(2) in ISSUE_NETS:
                issue_time += window.get('T1', 0)
            values = ' '.join(f'({key} {value})' for key, value in window.items())
            out.write(f'{entry.group(1)}{entry.group(2)} {values})\n')
        if next(first, None) is not None or next(second, None) is not None:
            fail(f'{args.from_start} and {args.from_end} differ in length')
    if not nets:
        fail(f'{args.from_start}: no nets')

    period = args.period * 1000
    with open(args.summary, 'w') as summary:
        summary.write('item\tvalue\n')
        summary.write(f'start_ps\t{args.start}\nend_ps\t{args.end}\n')
        summary.write(f'cycles\t{duration / period:.0f}\n')
        summary.write(f'issues_per_cycle\t{issue_time / duration:.3f}\n')
        summary.write(f'nets\t{nets}\n')
        summary.write(f'unknown_share\t{unknown_time / (nets * duration):.5f}\n')


def rows(path):
    with open(path) as file:
        header = file.readline().rstrip('\n').split('\t')
        return [dict(zip(header, line.rstrip('\n').split('\t'))) for line in file if line.strip()]


def report(args):
    estimates = tomllib.load(open(args.limits, 'rb'))['power']['macro_mw']
    commits = {line.split('\t')[0]: line.split('\t')[3].strip() for line in open(args.windows)}
    power = {}
    facts = {}
    for test, folder in zip(TESTS, (args.workload, args.swap)):
        milliwatts = {row['group']: float(row['total_w']) * 1e3 for row in rows(f'{folder}/groups.tsv')}
        counts = {row['item']: int(row['count']) for row in rows(f'{folder}/counts.tsv')}
        summary = {row['item']: row['value'] for row in rows(f'{folder}/summary.tsv')}
        milliwatts['estimate'] = sum(each * counts.get(cell, 0) for cell, each in estimates.items())
        milliwatts['total'] += milliwatts['estimate']
        power[test] = milliwatts
        facts[test] = [
            f'{int(summary["start_ps"]) / 1000:g} to {int(summary["end_ps"]) / 1000:g}',
            summary['cycles'],
            commits[test],
            summary['issues_per_cycle'],
            f'{100 * float(summary["unknown_share"]):.2f}%',
            f'{100 * counts["annotated_pins"] / counts["pins"]:.2f}%',
        ]

    body = []
    for label, key in GROUPS:
        workload, swap = power['workload'][key], power['swap'][key]
        body.append([label, f'{workload:.3f}', f'{swap:.3f}', f'{swap - workload:+.3f}'])
    for i, label in enumerate(FACTS):
        body.append([label, facts['workload'][i], facts['swap'][i], ''])
    with open(args.out, 'w') as out:
        breakdown.table(f'Power at the typical corner in mW, {args.name}, the project\'s own figure, not sign-off',
                        ['', 'workload', 'swap test', 'change'], body, out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)

    command = commands.add_parser('period', help='the layout\'s clk period in ns, checked against the level')
    command.add_argument('sdc')
    command.add_argument('limits')
    command.set_defaults(run=clock_period)

    command = commands.add_parser('windows', help='windows of the workload and swap runs of the RTL')
    command.add_argument('--workload', required=True, help='log of the workload run')
    command.add_argument('--swap', required=True, help='log of the swap run')
    command.add_argument('--period', type=float, required=True, help='clk period in ns')
    command.set_defaults(run=windows)

    command = commands.add_parser('activity', help='SAIF of one window from two netlist runs')
    command.add_argument('--from-start', required=True, help='SAIF counted from the window start')
    command.add_argument('--from-end', required=True, help='SAIF counted from the window end')
    command.add_argument('--start', type=int, required=True, help='ps')
    command.add_argument('--end', type=int, required=True, help='ps')
    command.add_argument('--period', type=float, required=True, help='clk period in ns')
    command.add_argument('--logs', nargs='+', required=True, help='logs of the RTL and netlist runs')
    command.add_argument('--out', required=True)
    command.add_argument('--summary', required=True)
    command.set_defaults(run=window_activity)

    command = commands.add_parser('report', help='the table of both windows')
    command.add_argument('--name', required=True)
    command.add_argument('--limits', required=True)
    command.add_argument('--windows', required=True)
    command.add_argument('--workload', required=True, help='folder of the workload window')
    command.add_argument('--swap', required=True, help='folder of the swap window')
    command.add_argument('--out', required=True)
    command.set_defaults(run=report)

    args = parser.parse_args()
    args.run(args)
    return 0


if __name__ == '__main__':
    sys.exit(main())
