#!/usr/bin/env python3
"""Zero-delay Verilog models, from Liberty, of the kit cells that a netlist or RTL instantiates."""

import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design as db


def group_body(text, start):
    """Text inside the braces that open at or after start."""
    opening = text.index('{', start)
    depth = 0
    for i in range(opening, len(text)):
        if text[i] == '{':
            depth += 1
        elif text[i] == '}':
            depth -= 1
            if depth == 0:
                return text[opening + 1:i]
    raise db.CheckError('unbalanced braces')


def expression(function):
    """Liberty boolean function to a Verilog expression."""
    if function in ('0', '1'):
        return "1'b" + function
    return function.replace('!', '~').replace('*', '&').replace('+', '|')


def attribute(body, name):
    match = re.search(r'(?<!\w)' + name + r'\s*:\s*"?([^;"]*)"?\s*;', body)
    return match.group(1).strip() if match else None


def groups(body, kind):
    """Groups of one kind in a cell, as (arguments, body)."""
    found = []
    for match in re.finditer(r'\n\s*' + kind + r'\s*\(([^)]*)\)', body):
        arguments = [a.strip().strip('"') for a in match.group(1).split(',')]
        found.append((arguments, group_body(body, match.end())))
    return found


def model(name, body):
    pins = [(p, b) for p, b in groups(body, 'pin') if attribute(b, 'direction') in ('input', 'output')]
    lines = []
    for (state, inverse), ff in groups(body, 'ff'):
        clock = attribute(ff, 'clocked_on')
        if not re.match(r'^\w+$', clock):
            raise db.CheckError(f'{name}: flop clocked on {clock}')
        lines.append(f'  reg {state};')
        lines.append(f'  wire {inverse} = ~{state};')
        lines.append(f'  always @(posedge {clock}) {state} <= {expression(attribute(ff, "next_state"))};')
    for (state, inverse), latch in groups(body, 'latch'):
        lines.append(f'  reg {state};')
        lines.append(f'  wire {inverse} = ~{state};')
        enable = expression(attribute(latch, 'enable'))
        lines.append(f'  always @* if ({enable}) {state} = {expression(attribute(latch, "data_in"))};')

    # Clock gate: a latch open while the clock is low holds the enables.
    gating = attribute(body, 'clock_gating_integrated_cell')
    if gating:
        if gating != 'latch_posedge_precontrol':
            raise db.CheckError(f'{name}: clock gate {gating} has no model here')
        clock = [p for (p,), b in pins if attribute(b, 'clock_gate_clock_pin') == 'true']
        enables = [p for (p,), b in pins
                   if 'true' in (attribute(b, 'clock_gate_enable_pin'), attribute(b, 'clock_gate_test_pin'))]
        state = groups(body, 'statetable')[0][0][-1]
        lines.append(f'  reg {state};')
        lines.append(f'  always @* if (!{clock[0]}) {state} = {" | ".join(enables)};')

    for (pin,), pin_body in pins:
        function = attribute(pin_body, 'function') or attribute(pin_body, 'state_function')
        if attribute(pin_body, 'direction') == 'output' and function:
            lines.append(f'  assign {pin} = {expression(function)};')

    ports = ', '.join(p for (p,), _ in pins)
    declarations = [f'  {attribute(b, "direction")} {p};' for (p,), b in pins]
    return '\n'.join([f'module {name} ({ports});'] + declarations + lines + ['endmodule', ''])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('sources', nargs='+', help='gate netlist, or RTL that instantiates kit cells')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='for cells with no logic, such as taps and fillers')
    parser.add_argument('--skip', nargs='*', default=[], help='masters modelled elsewhere, such as the macros')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    masters = set()
    for source in args.sources:
        masters.update(re.findall(r'^\s*(\w+_ASAP7_75t_\w+)\s+\S', open(source).read(), re.M))
    masters -= set(args.skip)
    library = db.read_library(args.lef)
    models = {}
    for path in args.liberty:
        with (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)) as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            if match.group(1) in masters and match.group(1) not in models:
                models[match.group(1)] = model(match.group(1), group_body(text, match.end()))
    for master in sorted(masters - set(models)):
        if master in library.masters and library.masters[master].is_physical:
            models[master] = f'module {master};\nendmodule\n'
    missing = sorted(masters - set(models))
    if missing:
        print(f'cells: no Liberty model for {len(missing)} masters ({", ".join(missing[:5])})')
        return 1
    with open(args.out, 'w') as handle:
        handle.write('// Generated from Liberty; zero-delay models for simulation\n\n')
        for name in sorted(models):
            handle.write(models[name])
    print(f'cells: {len(models)} models written to {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
