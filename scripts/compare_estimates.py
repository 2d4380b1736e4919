#!/usr/bin/env python3
"""Compare endpoint slack under parasitic estimates with slack after extraction."""
import argparse
import csv
import statistics
import sys


def load(path):
    with open(path) as handle:
        return {row[0]: [float(value) for value in row[1:]] for row in csv.reader(handle)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("extracted", help="endpoint_slack table on the extracted wires")
    parser.add_argument("estimates", nargs="+", help="LABEL=TABLE for each estimate")
    arguments = parser.parse_args()
    reference = load(arguments.extracted)
    print(f"{'estimate':36s} {'paths':>5s} {'slack':>8s} {'sd':>6s} {'arrival':>8s} {'capture':>8s}")
    for entry in arguments.estimates:
        label, _, path = entry.partition("=")
        table = load(path)
        missing = [name for name in reference if name not in table]
        if missing:
            sys.exit(f"compare_estimates: {path} lacks {len(missing)} endpoints, first {missing[0]}")
        losses = [reference[name][0] - table[name][0] for name in reference]
        arrival = statistics.mean(reference[name][1] - table[name][1] for name in reference)
        capture = statistics.mean(reference[name][3] - table[name][3] for name in reference)
        print(f"{label:36s} {len(losses):5d} {statistics.mean(losses):8.1f} {statistics.pstdev(losses):6.1f} "
              f"{arrival:8.1f} {capture:8.1f}")


if __name__ == "__main__":
    main()
