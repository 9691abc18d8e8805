#!/usr/bin/env python3
"""Setup slack of a layout's worst endpoints in the flow's timing and in sign-off's (func, SS)."""

import argparse
import re
import statistics
import sys
from pathlib import Path as File

from path_report import ReportError, read_paths, read_text


def signoff_slacks(run):
    """Sign-off's setup slack (ps) of every endpoint of func at SS, its worst
    first, the output ports among them, and its port budgets' reference pins."""
    facts = File(run) / "timing/func/SS/sta.tsv"
    slacks = {}
    outputs = set()
    references = []
    try:
        rows = [line.rstrip("\n").split("\t") for line in open(facts)]
    except OSError as error:
        raise ReportError(f"cannot read {facts}: {error.strerror}")
    for row in rows:
        if row[0] == "slack" and row[1] == "max":
            slack = float(row[4]) * 1000
            slacks[row[5]] = min(slack, slacks.get(row[5], slack))
            if row[2] == "output setup":
                outputs.add(row[5])
        elif row[0] == "reference":
            references.append(row[2])
    if not slacks:
        raise ReportError(f"{facts} lists no setup slack")
    slacks = dict(sorted(slacks.items(), key=lambda item: item[1]))
    return slacks, [name for name in slacks if name in outputs], references


def signoff_paths(run):
    """Sign-off's own full paths of func at SS, by endpoint pin."""
    return {path.endpoint_pin: path for path in read_paths(File(run) / "timing/func/SS/setup.rpt", 1000.0)}


def session_paths(folder):
    """The paths of a layout session of compare_timing.tcl, by endpoint."""
    report = File(folder) / "paths.rpt"
    try:
        text = open(report).read()
        worst = [line.split("\t")[1] for line in open(File(folder) / "worst.tsv") if line.strip()]
    except OSError as error:
        raise ReportError(f"cannot read {error.filename}: {error.strerror}")
    paths = {}
    for chunk in re.split(r"^Named endpoint: ", text, flags=re.M)[1:]:
        name, body = chunk.split("\n", 1)
        paths[name] = read_text(body, 1.0, f"{report} ({name})")[0]
    return paths, worst


def short(name):
    return re.sub(r"\$_\w+?_(/D)?$", "", name)


def endpoints(arguments):
    slacks, outputs, references = signoff_slacks(arguments.signoff)
    names = list(slacks)[:arguments.count] + outputs[:arguments.count]
    for folder in arguments.worst:
        names += session_paths(folder)[1]
    # The data pin of each register that a port budget is measured from shows
    # that register's capture clock.
    for sdc in arguments.reference_sdc:
        references += re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", open(sdc).read())
    names += [re.sub(r"/CLK$", "/D", pin) for pin in references]
    print("\n".join(dict.fromkeys(names)))


def table(arguments):
    slacks, outputs, references = signoff_slacks(arguments.signoff)
    own = signoff_paths(arguments.signoff)
    flow, flow_worst = session_paths(arguments.flow)
    same, _ = session_paths(arguments.same)
    vias = session_paths(arguments.vias)[0] if arguments.vias else {}
    signoff_worst = list(slacks)[:arguments.count]
    names = list(dict.fromkeys(flow_worst + signoff_worst))
    ports = [name for name in outputs[:arguments.count] if name not in names]
    missing = [name for name in names + ports
               if name not in flow or name not in same or (arguments.vias and name not in vias)]
    if missing:
        raise ReportError(f"no path in a session to {', '.join(missing)}")

    # Slacks
    columns = ["endpoint", "flow rank", "sign-off rank", "flow", "flow, sign-off SPEF"]
    if arguments.vias:
        columns.append("flow, via R")
    columns += ["sign-off", "difference", "extraction", "timer"]
    for title, chosen in (("worst endpoints", names), ("worst output ports", ports)):
        rows = []
        for name in sorted(chosen, key=lambda name: flow[name].slack):
            row = [short(name),
                   str(flow_worst.index(name) + 1) if name in flow_worst else "",
                   str(signoff_worst.index(name) + 1) if name in signoff_worst else "",
                   f"{flow[name].slack:+.1f}", f"{same[name].slack:+.1f}"]
            if arguments.vias:
                row.append(f"{vias[name].slack:+.1f}")
            row += [f"{slacks[name]:+.1f}", f"{slacks[name] - flow[name].slack:+.1f}",
                    f"{same[name].slack - flow[name].slack:+.1f}", f"{slacks[name] - same[name].slack:+.1f}"]
            rows.append(row)
        if rows:
            print(f"{arguments.level}: setup slack (ps) of func at the slow corner, {title}\n")
            print_table(columns, rows)
            print()

    # Difference at the worst endpoints
    for label, chosen in (("flow's worst", flow_worst[:arguments.count]), ("listed", names + ports)):
        for kind, test in (("registers", lambda n: "/" in n), ("ports", lambda n: "/" not in n)):
            values = [slacks[name] - flow[name].slack for name in chosen if test(name)]
            if values:
                print(f"{arguments.level}: sign-off minus flow, {label} {kind}: {len(values)} endpoints, "
                      f"mean {statistics.mean(values):+.1f}, min {min(values):+.1f}, max {max(values):+.1f} ps")
    print()

    # Parts of the slack
    parts = ["launch", "data", "capture", "crpr", "uncertainty", "check", "external", "slack"]
    rows = []
    registers = [name for name in names if "/" in name]
    timer = max(registers, key=lambda name: slacks[name] - same[name].slack)
    for name in dict.fromkeys(flow_worst[:3] + signoff_worst[:1] + [timer]):
        for label, path in (("flow", flow.get(name)), ("flow, sign-off SPEF", same.get(name)),
                            ("sign-off", own.get(name))):
            if path is not None:
                rows.append([short(name), label] + [f"{path.parts[part]:.1f}" for part in parts])
    print(f"{arguments.level}: parts of the slack (ps)\n")
    print_table(["endpoint", "timing"] + parts, rows)
    print()

    # Capture clock at the registers that port budgets refer to
    for pin in flow:
        if pin.endswith("/D") and pin in same and pin not in names:
            print(f"{arguments.level}: capture clock at {short(pin)}: flow {flow[pin].parts['capture']:.1f}, "
                  f"flow with sign-off SPEF {same[pin].parts['capture']:.1f} ps")
    print(f"{arguments.level}: sign-off's reference registers: {', '.join(short(pin) for pin in references)}")


def read_spef(path):
    """Capacitance (fF: total, to ground, coupling) and resistance (ohms) of every net."""
    names = {}
    nets = {}
    net = None
    section = None
    mapping = False
    try:
        file = open(path)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    for line in file:
        if line.startswith("*NAME_MAP"):
            mapping = True
        elif line.startswith("*PORTS"):
            mapping = False
        elif mapping and line.startswith("*"):
            key, name = line.split(None, 1)
            names[key] = name.strip()
        elif line.startswith("*D_NET"):
            mapping = False
            _, key, total = line.split()[:3]
            net = nets[names.get(key, key)] = [float(total), 0.0, 0.0, 0.0]
            section = None
        elif line.startswith("*CAP") or line.startswith("*RES"):
            section = line[1:4]
        elif line.startswith("*END"):
            section = None
        elif section == "CAP":
            fields = line.split()
            net[1 if len(fields) == 3 else 2] += float(fields[-1])
        elif section == "RES":
            net[3] += float(line.split()[3])
    if not nets:
        raise ReportError(f"{path}: no net")
    scale = {"PF": 1000.0, "FF": 1.0}
    unit = next((line for line in open(path) if line.startswith("*C_UNIT")), "*C_UNIT 1 PF").split()
    factor = float(unit[1]) * scale[unit[2].upper()]
    return {name: [value * factor for value in values[:3]] + values[3:] for name, values in nets.items()}


def spef(arguments):
    flow = read_spef(arguments.flow_spef)
    signoff = read_spef(arguments.signoff_spef)
    common = [name for name in flow if name in signoff]
    print(f"nets: flow {len(flow)}, sign-off {len(signoff)}, both {len(common)}")
    for label, index in (("capacitance (pF)", 0), ("to ground (pF)", 1), ("coupling (pF)", 2), ("resistance (kohm)", 3)):
        values = [sum(nets[name][index] for name in common) / 1000 for nets in (flow, signoff)]
        print(f"{label}: flow {values[0]:.1f}, sign-off {values[1]:.1f}, flow over sign-off {values[0] / values[1]:.3f}")

    # By the net's capacitance in sign-off's extraction
    rows = []
    bounds = [0, 0.5, 1, 2, 5, 20, float("inf")]
    for low, high in zip(bounds, bounds[1:]):
        chosen = [name for name in common if low <= signoff[name][0] < high]
        if not chosen:
            continue
        capacitance = [sum(nets[name][0] for name in chosen) for nets in (flow, signoff)]
        resistance = [sum(nets[name][3] for name in chosen) for nets in (flow, signoff)]
        rows.append([f"{low:g} to {high:g}", str(len(chosen)), f"{capacitance[0] / capacitance[1]:.3f}",
                     f"{(capacitance[0] - capacitance[1]) / len(chosen):+.3f}", f"{resistance[0] / resistance[1]:.3f}"])
    print()
    print_table(["sign-off fF", "nets", "C flow/sign-off", "C flow-sign-off (fF)", "R flow/sign-off"], rows)


def print_table(columns, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(columns, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    names = commands.add_parser("endpoints", help="endpoints for the layout sessions")
    names.add_argument("signoff", help="sign-off output folder of the layout")
    names.add_argument("--count", type=int, default=10)
    names.add_argument("--worst", action="append", default=[], help="session folder whose worst endpoints to add")
    names.add_argument("--reference-sdc", action="append", default=[], help="SDC whose port budgets' reference registers to add")
    compare = commands.add_parser("table", help="slacks of both timings and the parts of the worst paths")
    compare.add_argument("signoff", help="sign-off output folder of the layout")
    compare.add_argument("--level", required=True)
    compare.add_argument("--flow", required=True, help="session folder on the flow's SPEF")
    compare.add_argument("--same", required=True, help="session folder on sign-off's SPEF")
    compare.add_argument("--vias", help="session folder on the flow's extraction with via resistance")
    compare.add_argument("--count", type=int, default=10)
    extraction = commands.add_parser("spef", help="capacitance and resistance of both extractions")
    extraction.add_argument("flow_spef")
    extraction.add_argument("signoff_spef")
    arguments = parser.parse_args()
    try:
        {"endpoints": endpoints, "table": table, "spef": spef}[arguments.command](arguments)
    except (ReportError, OSError) as error:
        sys.exit(f"compare_timing: {error}")


if __name__ == "__main__":
    main()
