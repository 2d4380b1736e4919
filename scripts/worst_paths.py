#!/usr/bin/env python3
"""Excerpt the worst setup and hold path of every mode and corner from sign-off's timing reports."""
import argparse
import pathlib
import re
import sys

MODES = ("func", "shift", "capture", "mbist")
CORNERS = ("SS", "TT", "FF")


def worst_path(report):
    """Return the path of a report with the least slack and that slack, or None when it holds no path."""
    lines = report.read_text().splitlines()
    worst = None
    start = None
    for index, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            start = index
            continue
        match = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if start is None:
                sys.exit(f"worst_paths: a slack line without a start point in {report}")
            slack = float(match.group(1)) * 1000.0
            if worst is None or slack < worst[1]:
                worst = (lines[start:index + 1], slack)
            start = None
    if start is not None:
        sys.exit(f"worst_paths: no slack line after the last path of {report}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="sign-off's timing folder, such as build/signoff/greywacke_psp/timing")
    parser.add_argument("output")
    parser.add_argument("--run", required=True, help="run name for the title")
    arguments = parser.parse_args()
    root = pathlib.Path(arguments.timing)
    sections = []
    summary = []
    for mode in MODES:
        for check in ("setup", "hold"):
            worst = None
            for corner in CORNERS:
                report = root / mode / corner / f"{check}.rpt"
                if not report.exists():
                    sys.exit(f"worst_paths: missing {report}")
                found = worst_path(report)
                if found is None:
                    continue
                summary.append(f"{check:5s} {mode:8s} {corner}  {found[1]:8.1f} ps")
                if worst is None or found[1] < worst[2]:
                    worst = (corner, found[0], found[1])
            if worst is None:
                sys.exit(f"worst_paths: no {check} path in mode {mode}")
            corner, lines, slack = worst
            sections.append(f"== {check}, mode {mode}, corner {corner}, slack {slack:.1f} ps\n" + "\n".join(lines))
    with open(arguments.output, "w") as handle:
        handle.write(f"Worst setup and hold path of each mode of run {arguments.run}, excerpts of sign-off's "
                     "timing reports, written by scripts/worst_paths.py.\n\n")
        handle.write("Worst slack of each check, mode and corner:\n\n")
        handle.write("\n".join(summary) + "\n\n")
        handle.write("\n\n".join(sections) + "\n")
    print(f"worst_paths: wrote {len(sections)} paths to {arguments.output}")


if __name__ == "__main__":
    main()
