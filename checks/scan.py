#!/usr/bin/env python3
"""Scan chains traced from scan_in[i] to scan_out[i] in a DEF or gate netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design as db

CHAINS = 16
FIRST_STAGE = '*rst_n_first_stage*'
LATCH_MASTERS = ('DHL*', 'DLL*')
DOMAINS = ('clk', 'ctl_clk')


class Element:
    def __init__(self, name, kind, domain, inversions):
        self.name = name
        self.kind = kind
        self.domain = domain
        self.inversions = inversions


class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []
        self.end = None
        self.fault = None
        self.inversions = 0

    @property
    def flops(self):
        return [e for e in self.elements if e.kind == 'flop']


class Tracer:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.pin_nets = design.pin_nets()
        self.domains = {}

    def master(self, instance):
        return self.library.master(self.design.components[instance].master)

    def is_latch(self, master):
        return db.matches(master.name, LATCH_MASTERS)

    def is_repeater(self, master):
        return len(master.inputs()) == 1 and len(master.outputs()) == 1 and not master.clock_pins

    def driver(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if instance is None:
                port = self.design.ports.get(pin)
                if port and port.direction == 'INPUT':
                    return None, pin
            elif pin in self.master(instance).outputs():
                return instance, pin
        return None, None

    def domain(self, instance, pin='CLK'):
        """Clock port behind a clock pin, through repeaters and clock gates."""
        net = self.pin_nets.get((instance, pin))
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in self.domains:
                return self.domains[net]
            source, source_pin = self.driver(net)
            if source is None:
                found = source_pin if source_pin in DOMAINS else f'unknown ({source_pin or "undriven"})'
                break
            master = self.master(source)
            clocks = master.clock_pins
            follow = clocks[0].name if clocks else master.inputs()[0] if self.is_repeater(master) else None
            if follow is None:
                found = f'unknown (driven by {source})'
                break
            net = self.pin_nets.get((source, follow))
        else:
            found = 'unknown (clock loop)' if net is not None else 'unknown (unconnected)'
        for visited in seen:
            self.domains[visited] = found
        return found

    def next_elements(self, net):
        """Chain elements and scan outputs that a net reaches through repeaters."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.design.nets.get(net, []):
                if instance is None:
                    port = self.design.ports.get(pin)
                    if port and port.direction == 'OUTPUT' and pin.startswith('scan_out'):
                        found.append(('port', pin, inversions))
                    continue
                master = self.master(instance)
                if pin == 'SI' and 'SI' in master.pins:
                    found.append(('flop', instance, inversions))
                elif pin == 'D' and self.is_latch(master):
                    found.append(('latch', instance, inversions))
                elif self.is_repeater(master) and pin in master.inputs():
                    output = self.pin_nets.get((instance, master.outputs()[0]))
                    if output is not None:
                        queue.append((output, inversions + ('INV' in master.name.upper())))
        return found

    def trace(self, index):
        chain = Chain(index)
        port = self.design.ports.get(f'scan_in[{index}]')
        if port is None:
            chain.fault = 'no port'
            return chain
        net = port.net
        visited = set()
        while True:
            found = self.next_elements(net)
            if len(found) != 1:
                where = chain.elements[-1].name if chain.elements else port.name
                chain.fault = f'{"breaks" if not found else "forks"} after {where}'
                return chain
            kind, name, inversions = found[0]
            chain.inversions += inversions
            if kind == 'port':
                chain.end = name
                return chain
            if name in visited:
                chain.fault = f'loops at {name}'
                return chain
            visited.add(name)
            chain.elements.append(Element(name, kind, self.domain(name), inversions))
            if kind == 'flop':
                chain.inversions += 1
                net = self.pin_nets.get((name, 'QN')) or self.pin_nets.get((name, 'Q'))
            else:
                net = self.pin_nets.get((name, 'Q'))


def trace_chains(design, library):
    tracer = Tracer(design, library)
    count = len([p for p in design.ports if re.match(r'^scan_in\[\d+\]$', p)])
    return tracer, [tracer.trace(i) for i in range(max(count, CHAINS))]


def check_chains(report, design, library, spares, full=True):
    """Chain items; the full set adds domains, lockup latches and flops off every chain."""
    tracer, chains = trace_chains(design, library)
    complete = [c for c in chains if c.fault is None and c.end == f'scan_out[{c.index}]']
    faults = [f'{c.index}: {c.fault or "ends at " + str(c.end)}' for c in chains if c not in complete]
    report.item('chains scan_in[i] to scan_out[i]', len(complete) == CHAINS and len(chains) == CHAINS,
                f'{len(complete)} of {CHAINS} complete' + (f' ({"; ".join(faults[:3])})' if faults else ''))
    lengths = [len(c.flops) for c in complete]
    if lengths:
        spread = max(lengths) - min(lengths)
        report.item('chain lengths within one flop', spread <= 1 and len(lengths) == CHAINS,
                    f'{min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all')
    else:
        report.item('chain lengths within one flop', False, 'no complete chain')
    # An empty match would make the rule say nothing, so it fails too.
    stages = [n for n in design.components if db.matches(n, [FIRST_STAGE])]
    ends = [f'{c.index}: {c.flops[-1].name}' for c in complete if c.flops and c.flops[-1].name in stages]
    report.item('no chain ends on a first stage', not ends and bool(complete) and bool(stages),
                f'{len(ends)} of {len(complete)} end on one of {len(stages)} {FIRST_STAGE}'
                + (f' ({ends[0]})' if ends else ''))
    if not full:
        return chains
    for chain in chains:
        domains = ', '.join(f'{d} {len([e for e in chain.flops if e.domain == d])}' for d in DOMAINS)
        latches = len([e for e in chain.elements if e.kind == 'latch'])
        last = chain.flops[-1].name if chain.flops else 'none'
        report.item(f'chain {chain.index}', chain in complete,
                    f'{len(chain.flops)} flops ({domains}), {latches} lockup latches, last {last}')
    unknown = [e.name for c in complete for e in c.elements if e.domain not in DOMAINS]
    flops = [e for c in complete for e in c.flops]
    counts = {d: len([e for e in flops if e.domain == d]) for d in DOMAINS}
    report.item('clock domain of every element', not unknown and bool(flops),
                ', '.join(f'{d} {n}' for d, n in counts.items()) + f', unknown {len(unknown)}'
                + (f' ({unknown[0]})' if unknown else ''))
    moves = 0
    missing = []
    wrong = []
    for chain in complete:
        previous = None
        latch = None
        for element in chain.elements:
            if element.kind == 'latch':
                latch = element
                continue
            if previous and previous.domain != element.domain:
                moves += 1
                if latch is None:
                    missing.append(f'{chain.index}: {previous.name} to {element.name}')
                elif latch.domain != previous.domain:
                    wrong.append(f'{chain.index}: {latch.name} on {latch.domain}')
            previous = element
            latch = None
    latches = len([e for c in complete for e in c.elements if e.kind == 'latch'])
    report.item('lockup latch at each domain move', not missing and not wrong,
                f'{moves} moves, {latches} latches, {len(missing)} missing, {len(wrong)} on the wrong clock'
                + (f' ({(missing + wrong)[0]})' if missing or wrong else ''))
    on_chain = {e.name for c in chains for e in c.elements}
    off = [name for name, component in design.components.items()
           if 'SI' in library.master(component.master).pins and name not in on_chain and not db.matches(name, spares)]
    report.item('every scan flop on a chain', not off,
                f'{len(off)} off every chain, spares ({", ".join(spares)}) aside' + (f' ({off[0]})' if off else ''))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('design', help='DEF or gate netlist')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--spares', nargs='+', default=['spare_*'], help='instance name patterns of spare cells')
    parser.add_argument('--list', help='write each chain as length and inversion count, for the shift bench')
    args = parser.parse_args()

    def body(report):
        library = db.read_library(args.lef)
        design = db.read_design(args.design)
        chains = check_chains(report, design, library, args.spares)
        if args.list:
            with open(args.list, 'w') as handle:
                for chain in chains:
                    length, invert = len(chain.flops), chain.inversions % 2
                    handle.write(f'+length{chain.index}={length} +invert{chain.index}={invert}\n')

    db.run('scan', body)


if __name__ == '__main__':
    main()
