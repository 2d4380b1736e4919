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


def read(path, fail=fail):
    """Port figures of compare_liberty.tcl, None where a quantity has no path."""
    figures = {}
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                if row["quantity"] not in QUANTITIES or row["transition"] not in ("rise", "fall"):
                    fail(f"{path} has a row of quantity {row['quantity']} and transition {row['transition']}")
                value = row["ps"]
                figures[(row["port"], row["quantity"], row["transition"])] = None if value == "none" else float(value)
    except (OSError, KeyError, ValueError) as error:
        fail(f"{path} not read: {error}")
    if not figures:
        fail(f"{path} has no figures")
    return figures


def optimism(quantity, block, model):
    """How far the model is optimistic against the block, in ps."""
    if quantity == "clock_to_output_min":
        return model - block
    return block - model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True,
                        help="folder of block_CORNER.csv, written_CORNER.csv and model_CORNER.csv")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=1.0, help="ps by which a handed-off model may be optimistic")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lines = ["Liberty models against the block's timing", "",
             "Every port is timed from a zero delay at its clock pin, without uncertainty, at each edge of its",
             "data. The block is timed on its netlist with its SPEF, the written model is the one that OpenSTA",
             "wrote, and the handed-off models are its late and early copies margined to the block. Setup and",
             "hold are the times that the port needs at its pin, clock to output the arrival from the clock's",
             "rising edge at the pin. Optimism is how far a model is optimistic against the block in ps, and a",
             "negative figure is pessimistic.", ""]
    summary = []
    problems = []
    over = 0
    for corner in arguments.corners:
        block = read(f"{arguments.work}/block_{corner}.csv")
        written = read(f"{arguments.work}/written_{corner}.csv")
        model = read(f"{arguments.work}/model_{corner}.csv")
        for name, figures in (("written", written), ("handed-off", model)):
            if set(figures) != set(block):
                problems.append(f"{corner}: the block and the {name} model give different sets of quantities")
            mismatched = [key for key in block if key in figures and (block[key] is None) != (figures[key] is None)]
            if mismatched:
                problems.append(f"{corner}: {len(mismatched)} quantities have a path in only one of the block and "
                                f"the {name} model, the first {' '.join(mismatched[0])}")
        lines += [f"Corner {corner.upper()}", "",
                  f"  {'port':<16} {'quantity':<22} {'edge':<5} {'block':>9} {'written':>9} {'model':>9} "
                  f"{'optimism':>9}"]
        worst = {quantity: {"written": None, "model": None, "pessimism": None, "count": 0, "none": 0}
                 for quantity in QUANTITIES}
        for key in sorted(block, key=lambda key: (QUANTITIES.index(key[1]), key[0], key[2])):
            port, quantity, transition = key
            entry = worst[quantity]
            if block[key] is None or written.get(key) is None or model.get(key) is None:
                entry["none"] += 1
                continue
            entry["count"] += 1
            before = optimism(quantity, block[key], written[key])
            after = optimism(quantity, block[key], model[key])
            mark = "  over" if after > arguments.limit else ""
            over += bool(mark)
            lines.append(f"  {port:<16} {LABELS[quantity]:<22} {transition:<5} {block[key]:9.2f} "
                         f"{written[key]:9.2f} {model[key]:9.2f} {after:9.2f}{mark}")
            for field, value, better in (("written", before, max), ("model", after, max),
                                         ("pessimism", -after, max)):
                if entry[field] is None or better(entry[field][0], value) == value:
                    entry[field] = (value, f"{port} {transition}")
        lines.append("")
        for quantity in QUANTITIES:
            entry = worst[quantity]
            if not entry["count"]:
                problems.append(f"{corner}: no port has a {LABELS[quantity]} figure")
                continue
            summary.append(f"  {corner.upper():<6} {LABELS[quantity]:<22} {entry['count']:>6} {entry['none']:>5} "
                           f"{entry['written'][0]:9.2f} {entry['model'][0]:9.2f} {entry['pessimism'][0]:10.2f}   "
                           f"{entry['model'][1]}")
    lines += ["Summary", "",
              "Largest optimism of the written model and of the handed-off models, largest pessimism of the",
              "handed-off models, and the port of the largest optimism of the handed-off models.", "",
              f"  {'corner':<6} {'quantity':<22} {'timed':>6} {'none':>5} {'written':>9} {'model':>9} "
              f"{'pessimism':>10}   at port"] + summary
    lines += ["", f"{over} figures of the handed-off models are optimistic by more than {arguments.limit:.1f} ps "
              "and marked."]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"liberty_comparison: wrote {arguments.output}")
    for line in summary:
        print(f"liberty_comparison: {line.strip()}")
    for problem in problems:
        print(f"liberty_comparison: {problem}")
    if problems:
        fail(f"{len(problems)} problems in the comparison")
    if over:
        fail(f"{over} figures of the handed-off models are optimistic by more than {arguments.limit:.1f} ps")
    print(f"liberty_comparison: PASS: no model figure is optimistic by more than {arguments.limit:.1f} ps at "
          f"{' '.join(arguments.corners)}")


if __name__ == "__main__":
    main()
