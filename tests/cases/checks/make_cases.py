#!/usr/bin/env python3
"""Bad inputs for the project's checks, each made from a good DEF, netlist or settings."""

import argparse
import os
import re
import shutil
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(root, 'checks'))
import design as db
import scan

MIRROR = {'N': 'FN', 'FN': 'N', 'S': 'FS', 'FS': 'S'}


def replace_once(text, pattern, replacement, what, flags=0):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f'make_cases: {what} not found')
    return changed


def escaped(name):
    """Pattern for a name as DEF or Verilog writes it, escaped or not."""
    return r'\\?' + r'\\?'.join(re.escape(part) for part in re.split(r'(?=[\[\]./$])', name) if part)


# Floorplan

def turn_macro(args):
    """One backlog macro turned so that its pins face west."""
    text = open(args.good).read()
    text = replace_once(text, r'(\n\s*- \S+ fakeram_256x64 .*?\+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(\w+)',
                        lambda m: m.group(1) + MIRROR[m.group(2)], 'a placed fakeram_256x64')
    open(args.out, 'w').write(text)


def place_port(text, name, x, y):
    """A DEF pin put at (x, y) in database units."""
    return replace_once(text, r'(\n\s*- ' + escaped(name) + r' \+ NET .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \) )\w+',
                        rf'\g<1>{x} {y}\g<2>N', f'pin {name}', re.S)


def move_pin(args):
    """A west ingress pin moved to the middle of the south edge."""
    design = db.read_def(args.good)
    x = int((design.die[0] + design.die[2]) / 2 * design.units)
    y = int(design.die[1] * design.units)
    open(args.out, 'w').write(place_port(open(args.good).read(), 'net_in_valid', x, y))


def flip_macro(args):
    """The first unmirrored backlog macro turned upside down (FS), its pins still facing west."""
    text = open(args.good).read()
    text = replace_once(text, r'(\n\s*- \S+ fakeram_256x64 .*?\+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )N\b',
                        r'\g<1>FS', 'a backlog macro placed N')
    open(args.out, 'w').write(text)


def move_south_pin(args):
    """A south ingress pin moved along the south edge into the westmost macro channel."""
    library = db.read_library(args.lef)
    design = db.read_def(args.good)
    port = design.ports['net_in_valid']
    row = [c.box(library) for c in db.macros(design, library) if abs(c.y - design.die[1]) < 0.01]
    if not row:
        sys.exit('make_cases: no macro on the south edge')
    x = int((design.die[0] + min(b[0] for b in row)) / 2 * design.units)
    y = int(round(port.y * design.units))
    open(args.out, 'w').write(place_port(open(args.good).read(), 'net_in_valid', x, y))
    print(f'make_cases: net_in_valid at x {x / design.units:.3f} um on the south edge')


def east_pin(args):
    """The feedback ingress valid moved to mid-height on the east edge."""
    design = db.read_def(args.good)
    x = int(round((design.die[2] - 0.042) * design.units))
    y = int(round((design.die[1] + design.die[3]) / 2 * design.units))
    open(args.out, 'w').write(place_port(open(args.good).read(), 'fbk_in_valid', x, y))


def top_layer(args):
    """Flow settings that let signals route on M8."""
    shutil.rmtree(args.out, ignore_errors=True)
    shutil.copytree(args.good, args.out)
    config = os.path.join(args.out, 'config.mk')
    text = open(config).read()
    if re.search(r'^\s*(export\s+)?MAX_ROUTING_LAYER\s*[:?]?=', text, re.M):
        text = re.sub(r'^(\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*)\w+', r'\g<1>M8', text, flags=re.M)
        open(config, 'w').write(text)
        return
    for name in sorted(os.listdir(args.out)):
        path = os.path.join(args.out, name)
        if name.endswith('.tcl'):
            text = open(path).read()
            changed = re.sub(r'(set_routing_layers\b.*-signal\s+\w+-)M7', r'\g<1>M8', text)
            if changed != text:
                open(path, 'w').write(changed)
                return
    sys.exit('make_cases: no signal layer setting in the flow')


# Utilization

def drop_cluster(args):
    """The spare cluster nearest the middle of the core removed."""
    library = db.read_library(args.lef)
    design = db.read_def(args.good)
    core = db.core_box(design, library)
    middle = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    spares = [c for c in design.components.values() if db.matches(c.name, args.spares) and c.placed]
    if not spares:
        sys.exit('make_cases: no placed spare cells')
    centre = min(spares, key=lambda c: (c.x - middle[0]) ** 2 + (c.y - middle[1]) ** 2)
    cluster = {c.name for c in spares if abs(c.x - centre.x) < 6.0 and abs(c.y - centre.y) < 6.0}
    kept = []
    for line in open(args.good):
        words = line.split()
        if len(words) > 2 and words[0] == '-' and db.unescape(words[1]) in cluster:
            continue
        kept.append(line)
    open(args.out, 'w').writelines(kept)
    print(f'make_cases: removed {len(cluster)} spare cells around ({centre.x:.1f}, {centre.y:.1f})')


# Scan

def chain_elements(path, lef):
    library = db.read_library(lef)
    design = db.read_design(path)
    tracer, chains = scan.trace_chains(design, library)
    complete = [c for c in chains if c.fault is None and len(c.elements) >= 3]
    if not complete:
        sys.exit('make_cases: no traced chain of three elements')
    return design, tracer, complete


def edit_instance(text, instance, pin, old, new):
    """A pin's connection changed in a gate netlist."""
    pattern = r'(\n\s*\S+\s+' + escaped(instance) + r'\s*\([^;]*?\.' + pin + r'\s*\(\s*)' + escaped(old) + r'(\s*\))'
    return replace_once(text, pattern, lambda m: m.group(1) + new + m.group(2), f'{instance}.{pin}', re.S)


def move_def_pin(text, instance, pin, old, new):
    """A pin taken off one DEF net and, unless new is None, put on another."""
    nets = text.index('\nNETS ')
    head, body = text[:nets], text[nets:]
    token = r'\(\s*' + escaped(instance) + r'\s+' + pin + r'\s*\)\s*'
    statement = r'(\n\s*-\s+' + escaped(old) + r'\s[^;]*?)'
    body = replace_once(body, statement + token, r'\g<1>', f'{instance} {pin} on {old}')
    if new is not None:
        body = replace_once(body, r'(\n\s*-\s+' + escaped(new) + r'\s)',
                            lambda m: m.group(1) + f'( {instance} {pin} ) ', f'net {new}')
    return head + body


def bypass_flop(args):
    """The shortest chain made two flops shorter than the longest: flops after its first are left out, the first
    of them with its scan input open or tied low."""
    design, tracer, chains = chain_elements(args.good, args.lef)
    lengths = [len(c.flops) for c in chains]
    chain = min(chains, key=lambda c: len(c.flops))
    count = max(1, 2 - (max(lengths) - min(lengths)))
    skipped, following = chain.elements[1:1 + count], chain.elements[1 + count]
    if any(e.kind != 'flop' for e in skipped + [following]):
        sys.exit('make_cases: a lockup latch where flops were expected')
    source = tracer.pin_nets[(skipped[0].name, 'SI')]
    old = tracer.pin_nets[(following.name, 'SI')]
    text = open(args.good).read()
    if args.good.endswith('.def'):
        text = move_def_pin(text, following.name, 'SI', old, source)
        text = move_def_pin(text, skipped[0].name, 'SI', source, None)
    else:
        text = edit_instance(text, following.name, 'SI', old, source)
        text = edit_instance(text, skipped[0].name, 'SI', source, "1'b0")
    open(args.out, 'w').write(text)
    print(f'make_cases: chain {chain.index} skips {count} flops from {skipped[0].name}')


def drop_lockup(args):
    """The first lockup latch left out, so that a chain moves between clocks without one."""
    design, tracer, chains = chain_elements(args.good, args.lef)
    for chain in chains:
        for k, element in enumerate(chain.elements[:-1]):
            if element.kind == 'latch' and chain.elements[k + 1].kind == 'flop':
                following = chain.elements[k + 1]
                source = tracer.pin_nets[(element.name, 'D')]
                old = tracer.pin_nets[(following.name, 'SI')]
                text = open(args.good).read()
                if args.good.endswith('.def'):
                    text = move_def_pin(text, following.name, 'SI', old, source)
                    text = move_def_pin(text, element.name, 'D', source, None)
                else:
                    text = edit_instance(text, following.name, 'SI', old, source)
                    text = edit_instance(text, element.name, 'D', source, "1'b0")
                open(args.out, 'w').write(text)
                print(f'make_cases: chain {chain.index} leaves out {element.name}')
                return
    sys.exit('make_cases: no lockup latch in any chain')


def tie_enable(args):
    """A flop in the middle of chain 0 that never shifts."""
    design, tracer, chains = chain_elements(args.good, args.lef)
    flop = chains[0].flops[len(chains[0].flops) // 2]
    text = edit_instance(open(args.good).read(), flop.name, 'SE', tracer.pin_nets[(flop.name, 'SE')], "1'b0")
    open(args.out, 'w').write(text)
    print(f'make_cases: {flop.name} holds its scan enable low')


# Clock tree

def load_clock(args):
    """The clock leaf net with the most sinks given twenty times its wire R and C."""
    library = db.read_library(args.lef)
    design = db.read_def(args.good)

    def master(instance):
        return library.master(design.components[instance].master)

    best, sinks = None, 0
    for net, pins in design.nets.items():
        clocks = [i for i, p in pins if i and p in [c.name for c in master(i).clock_pins]]
        drivers = [i for i, p in pins if i and p in master(i).outputs()]
        if drivers and len(clocks) > sinks and not master(drivers[0]).clock_pins:
            best, sinks = net, len(clocks)
    if best is None:
        sys.exit('make_cases: no clock leaf net')
    text = open(args.spef).read()
    match = re.search(r'^\*(\d+) ' + escaped(best) + r'\s*$', text, re.M)
    if not match:
        sys.exit(f'make_cases: {best} not in the SPEF name map')
    start = text.index(f'\n*D_NET *{match.group(1)} ')
    end = text.index('\n*END', start)
    body = re.sub(r'^(\d+ \S+(?: \S+)? )([\d.eE+-]+)$', lambda m: m.group(1) + f'{float(m.group(2)) * 20:g}',
                  text[start:end], flags=re.M)
    body = re.sub(r'^(\*D_NET \S+ )([\d.eE+-]+)', lambda m: m.group(1) + f'{float(m.group(2)) * 20:g}',
                  body.lstrip('\n'))
    open(args.out, 'w').write(text[:start] + '\n' + body + text[end:])
    print(f'make_cases: {best} ({sinks} clock sinks) loaded')


# Four-state check

def open_output(args):
    """s_axil_bvalid left undriven."""
    library = db.read_library(args.lef)
    design = db.read_verilog(args.good)
    drivers = [(i, p) for i, p in design.nets.get('s_axil_bvalid', [])
               if i and p in library.master(design.components[i].master).outputs()]
    if len(drivers) != 1:
        sys.exit('make_cases: no single driver of s_axil_bvalid')
    instance, pin = drivers[0]
    text = edit_instance(open(args.good).read(), instance, pin, 's_axil_bvalid', 'selftest_open')
    open(args.out, 'w').write(text)


# Macro checks

def drop_check_derate(args):
    """An SDC whose macro derates scale the arcs but not the setup and hold checks."""
    lines = open(args.good).read().splitlines(keepends=True)
    kept = [line for line in lines if not (line.startswith('set_timing_derate') and '-cell_check' in line)]
    if len(kept) == len(lines):
        sys.exit('make_cases: no -cell_check derate in the SDC')
    open(args.out, 'w').write(''.join(kept))


def main():
    cases = {f.__name__.replace('_', '-'): f for f in
             (turn_macro, move_pin, flip_macro, move_south_pin, east_pin, top_layer, drop_cluster, bypass_flop,
              drop_lockup, tie_enable, load_clock, open_output, drop_check_derate)}
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('case', choices=sorted(cases))
    parser.add_argument('good', help='good DEF, netlist, SDC or flow folder')
    parser.add_argument('out')
    parser.add_argument('--lef', nargs='+')
    parser.add_argument('--spef', help='good SPEF, for load-clock')
    parser.add_argument('--spares', nargs='+', default=['spare_*'])
    args = parser.parse_args()
    cases[args.case](args)


if __name__ == '__main__':
    main()
