#!/usr/bin/env python3
"""Write the 900 MHz grade's functional SDC and design description from evs's.

Only the clock periods, the one-cycle reset bounds and the abutting edges'
budgets change in the SDC. Each change must match exactly one line of the
source, so an edit of the 800 MHz SDC that moves one of them stops the
generator. The design description differs in its clocks and flow settings.
"""

import argparse
import json
import re
import sys

# line pattern, 800 MHz value, grade value (ps)
CHANGES = [
    (r"create_clock -name clk -period (\d+) ", 1250, 1111),
    (r"create_clock -name ctl_clk -period (\d+) ", 2500, 2222),
    (r"set_input_delay \{\*\}\$clk_mean -max (\d+) \$ingress_inputs$", 500, 444),
    (r"set_output_delay \{\*\}\$clk_mean -max (\d+) \$ingress_outputs$", 560, 498),
    (r"set_input_delay \{\*\}\$clk_mean -max (\d+) \$scan_inputs$", 500, 444),
    (r"set_output_delay \{\*\}\$clk_mean -max (\d+) \$scan_outputs$", 560, 498),
    (r"set_max_delay (\d+) -ignore_clock_latency -from \[get_ports rst_n\]$", 1250, 1111),
    (r"set_max_delay (\d+) -ignore_clock_latency -from \[get_ports ctl_rst_n\]$", 2500, 2222),
]

TITLE = "# evs functional mode, times in ps and loads in fF"
GRADE_TITLE = [
    "# evs_f functional mode (900 MHz grade), times in ps and loads in fF",
    "# Written by flow/grade.py from constraints/evs_func.sdc: only periods,",
    "# reset bounds and the abutting edges' budgets differ. Do not edit.",
]


def convert(lines):
    if not lines or lines[0] != TITLE:
        raise ValueError(f"line 1 is not the 800 MHz title: {lines[0] if lines else ''!r}")
    out = GRADE_TITLE + lines[1:]
    for pattern, old, new in CHANGES:
        hits = [index for index, line in enumerate(out) if re.search(pattern, line)]
        if len(hits) != 1:
            raise ValueError(f"{len(hits)} lines match /{pattern}/, where exactly 1 is due")
        line = out[hits[0]]
        match = re.search(pattern, line)
        if int(match.group(1)) != old:
            raise ValueError(f"'{line}' holds {match.group(1)}, where {old} is due")
        out[hits[0]] = line[:match.start(1)] + str(new) + line[match.end(1):]
    return out


def grade_design(design):
    design = json.loads(json.dumps(design))
    periods = {"clk": 1.111, "ctl_clk": 2.222}
    if sorted(clock["port"] for clock in design["clocks"]) != sorted(periods):
        raise ValueError("the design's clocks are not clk and ctl_clk")
    for clock in design["clocks"]:
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]
    design["flow"] = {"config": "flow/config_f.mk", "sdc": ["constraints/evs_f_func.sdc"]}
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", nargs=2, metavar=("SOURCE", "OUTPUT"), required=True)
    parser.add_argument("--design", nargs=2, metavar=("SOURCE", "OUTPUT"), required=True)
    args = parser.parse_args()
    try:
        with open(args.sdc[0]) as file:
            sdc = convert(file.read().splitlines())
        with open(args.design[0]) as file:
            design = grade_design(json.load(file))
    except (ValueError, KeyError) as error:
        print(f"grade: {error}", file=sys.stderr)
        return 1
    with open(args.sdc[1], "w") as file:
        file.write("\n".join(sdc) + "\n")
    with open(args.design[1], "w") as file:
        file.write(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
