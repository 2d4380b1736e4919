#!/usr/bin/env python3
"""Liberty models against the block's own timing."""

import argparse
import csv
import sys

QUANTITIES = ["setup", "hold", "clock_to_output_max", "clock_to_output_min"]
LABELS = {"setup": "input setup", "hold": "input hold", "clock_to_output_max": "clock to output, max",
          "clock_to_output_min": "clock to output, min"}


def fail(message):
    print(f"liberty_comparison: FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path, newline="") as handle:
            return {(row["port"], row["quantity"]): float(row["ps"]) for row in csv.DictReader(handle)}
    except (OSError, KeyError, ValueError) as error:
        fail(f"{path} not read: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of block_CORNER.csv and model_CORNER.csv")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--flag", type=float, default=10.0, help="difference in ps above which a line is marked")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lines = ["Liberty models against the block's timing", "",
             "Each sampled port is timed from a zero delay at the clock pin, without uncertainty, once on the",
             "netlist with its SPEF and once on the corner's model. Setup and hold are the times that the port",
             "needs at its pin, clock to output the delay from the clock pin. The difference is the model's",
             "figure less the block's, in ps. A negative setup or hold difference, or a positive difference of",
             "the minimum clock to output, is optimistic in the model.", ""]
    summary = []
    problems = []
    flagged = 0
    for corner in arguments.corners:
        block = read(f"{arguments.work}/block_{corner}.csv")
        model = read(f"{arguments.work}/model_{corner}.csv")
        if set(block) != set(model):
            problems.append(f"{corner}: the block and the model give different sets of paths")
        lines += [f"Corner {corner.upper()}", "",
                  f"  {'port':<16} {'quantity':<22} {'block':>8} {'model':>8} {'difference':>11}"]
        worst = {quantity: (0.0, "-") for quantity in QUANTITIES}
        for key in sorted(block, key=lambda key: (QUANTITIES.index(key[1]), key[0])):
            if key not in model:
                continue
            port, quantity = key
            difference = model[key] - block[key]
            mark = "  over" if abs(difference) > arguments.flag else ""
            flagged += bool(mark)
            lines.append(f"  {port:<16} {LABELS[quantity]:<22} {block[key]:8.1f} {model[key]:8.1f} {difference:11.1f}{mark}")
            if abs(difference) > abs(worst[quantity][0]):
                worst[quantity] = (difference, port)
        lines.append("")
        for quantity in QUANTITIES:
            count = sum(1 for key in block if key[1] == quantity)
            summary.append(f"  {corner.upper():<6} {LABELS[quantity]:<22} {count:>5} {worst[quantity][0]:9.1f}   "
                           f"{worst[quantity][1]}")
    lines += ["Summary", "", f"  {'corner':<6} {'quantity':<22} {'paths':>5} {'largest':>9}   at port"] + summary
    lines += ["", f"{flagged} differences are over {arguments.flag:.1f} ps and marked."]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"liberty_comparison: wrote {arguments.output}")
    for line in summary:
        print(f"liberty_comparison: {line.strip()}")
    print(f"liberty_comparison: {flagged} differences over {arguments.flag:.1f} ps")
    for problem in problems:
        print(f"liberty_comparison: {problem}")
    if problems:
        fail(f"{len(problems)} corners without a complete comparison")
    print(f"liberty_comparison: PASS: every sampled path compared at {' '.join(arguments.corners)}")


if __name__ == "__main__":
    main()
