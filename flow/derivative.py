#!/usr/bin/env python3
"""Write the 2:1 derivative's sign-off configuration and design description.

Both come from evs's: the derivative has the A-step's RTL, bench and SDC, so
only the limits, the layout files, the supply sources and the goals differ.
The sources are the chip's bump rows, 50 um apart for each rail with VSS rows
halfway between VDD rows, met by every M9 strap of that rail in the
floorplan's DEF.
"""

import argparse
import json
import re
import sys

BUMP_PITCH = 50.0
FIRST_ROW = {"VDD": 25.0, "VSS": 50.0}

HEADER = [
    "# Sign-off of the 2:1 derivative evs_w, the A-step's netlist in its own",
    "# floorplan. Written by flow/derivative.py from signoff/evs.toml and the",
    "# floorplan's DEF: the limits, layout files, supply sources and goals",
    "# differ. Do not edit.",
]


def straps(def_text):
    """Die size and the x centres of each supply net's M9 straps, in um."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", def_text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_text)
    if not die:
        raise ValueError("no DIEAREA in the DEF")
    width = (int(die.group(3)) - int(die.group(1))) / units
    height = (int(die.group(4)) - int(die.group(2))) / units
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", def_text, re.S | re.M)
    if not section:
        raise ValueError("no SPECIALNETS in the DEF")
    found = {}
    for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        net = block.split()[0]
        if net not in FIRST_ROW:
            continue
        for x1, y1, x2, y2 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", block):
            if x2 not in ("*", x1):
                raise ValueError(f"{net}: an M9 strap that is not vertical at x {x1}")
            found.setdefault(net, set()).add(int(x1) / units)
    for net in FIRST_ROW:
        if not found.get(net):
            raise ValueError(f"no M9 strap of {net} in the DEF")
    return width, height, {net: sorted(xs) for net, xs in found.items()}


def sources_lines(net, xs, height):
    rows = []
    y = FIRST_ROW[net]
    while y < height:
        rows.append(y)
        y += BUMP_PITCH
    lines = [f"sources.{net} = ["]
    for y in rows:
        points = ", ".join(f'["M9", {x:.1f}, {y:.1f}]' for x in xs)
        lines.append(f"  {points},")
    lines.append("]")
    return lines


def convert(config, width, height, xs):
    lines = config.rstrip("\n").split("\n")
    out = list(HEADER)
    index = 0
    while index < len(lines) and not lines[index].startswith("include"):
        index += 1
    if index == len(lines):
        raise ValueError("no include line in the A-step's configuration")
    body = lines[index:]
    text = "\n".join(body)
    replacements = [
        ('include = "signoff/evs.limits.toml"', 'include = "signoff/evs_w.limits.toml"'),
        ('design = "design.json"', 'design = "design_w.json"'),
        ('synth = "build/flow/synth/evs.v"', 'synth = "build/flow_w/synth/evs.v"'),
        ('def = "build/flow/final/evs.def"', 'def = "build/flow_w/final/evs.def"'),
        ('gds = "build/flow/final/evs.gds"', 'gds = "build/flow_w/final/evs.gds"'),
    ]
    for old, new in replacements:
        if text.count(old) != 1:
            raise ValueError(f"{text.count(old)} lines hold '{old}', where exactly 1 is due")
        text = text.replace(old, new)

    # supply sources of the derivative's outline
    start = text.find("sources.VDD = [")
    end = text.find("]\n", text.find("sources.VSS = [")) + 2
    if start < 0 or end < 2:
        raise ValueError("no supply sources in the A-step's configuration")
    sources = sources_lines("VDD", xs["VDD"], height) + sources_lines("VSS", xs["VSS"], height)
    text = text[:start] + "\n".join(sources) + "\n" + text[end:]
    text = text.replace("# rail, so each strap takes a source every 50 um.",
                        f"# rail, so each strap takes a source every 50 um. Outline {width:.3f} x {height:.3f} um.")

    # goals: the limits hold the derivative's power goal
    goals = text.find("\n# Release 1.1 targets")
    if goals < 0:
        raise ValueError("no goals section in the A-step's configuration")
    text = text[:goals] + "\n# Placed cells as for evs; the power goal stands in the limits\n[[goal]]\nfigure = \"placed_cells\"\nmax = 58000\n"
    return "\n".join(out) + "\n" + text


def derivative_design(design):
    design = json.loads(json.dumps(design))
    design["flow"] = {"config": "flow/config_w.mk", "sdc": list(design["flow"]["sdc"])}
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan DEF of the derivative")
    parser.add_argument("--config", nargs=2, metavar=("EVS_TOML", "OUT"), required=True)
    parser.add_argument("--design", nargs=2, metavar=("DESIGN_JSON", "OUT"), required=True)
    args = parser.parse_args()
    try:
        width, height, xs = straps(open(args.def_file).read())
        config = convert(open(args.config[0]).read(), width, height, xs)
        design = derivative_design(json.load(open(args.design[0])))
    except (ValueError, KeyError, OSError) as error:
        print(f"derivative: {error}", file=sys.stderr)
        return 1
    open(args.config[1], "w").write(config)
    with open(args.design[1], "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    print(f"derivative: {args.config[1]} for {width:.3f} x {height:.3f} um, "
          f"{len(xs['VDD'])} VDD and {len(xs['VSS'])} VSS straps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
