#!/usr/bin/env python3
"""Excerpts of a sign-off run's worst setup path (func, SS) and worst hold path (func, FF)."""

import argparse
import json
import sys
from pathlib import Path as File

from path_report import ReportError, read_paths

# report, corner, side, the run's own figure of that slack
CHECKS = [
    ("setup.rpt", "SS", "setup", "setup_slack_func_{}_ns"),
    ("hold.rpt", "FF", "hold", "hold_slack_func_{}_ns"),
]


def excerpt(run, report, corner, side, figure):
    """The worst path of one report, held to the run's own figure of its slack."""
    name = f"timing/func/{corner}/{report}"
    paths = read_paths(File(run) / name, 1000.0)
    worst = min(paths, key=lambda path: path.slack)
    key = figure.format(corner)
    try:
        expected = json.load(open(File(run) / "report.json"))["figures"][key] * 1000
    except (OSError, ValueError, KeyError) as error:
        raise ReportError(f"{run}: no figure {key} in report.json ({error})")
    # The report gives ns to four places.
    if abs(worst.slack - expected) > 0.06:
        raise ReportError(f"{name}: worst {side} slack {worst.slack:+.1f} ps, but report.json gives {expected:+.1f} ps")
    lines = [f"worst {side} path, func at {corner} ({name}), slack {worst.slack:+.1f} ps", ""]
    lines += [("  " + line).rstrip() for line in worst.excerpt()]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="output folder of a sign-off run")
    arguments = parser.parse_args()
    try:
        for check in CHECKS:
            print("\n".join(excerpt(arguments.run, *check)))
            print()
    except ReportError as error:
        sys.exit(f"signoff_paths: {error}")


if __name__ == "__main__":
    main()
