#!/usr/bin/env python3
"""Compares the slacks at the tiles' ports in the top, timed once on the
tile's model and once flat on its routed netlist, and the clock's arrival
at their clock pins, and fails where they differ by more than the
tolerance or a port is timed on one side only."""

import argparse
import re
import sys
from collections import defaultdict


def read(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            tile, port, direction, setup, hold, ends = line.rstrip("\n").split("\t")
            rows[(tile, port)] = (direction, setup, hold, int(ends))
    return rows


def group(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="slacks with the tile's model")
    parser.add_argument("--flat", required=True, help="slacks with the tile's netlist")
    parser.add_argument("--label", required=True)
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    model = read(arguments.model)
    flat = read(arguments.flat)
    failures = []
    if not model or set(model) != set(flat):
        failures.append(f"ports differ: {len(model)} with the model, {len(flat)} flat")

    # Largest difference by direction, side and port group
    largest = defaultdict(lambda: (0.0, None, None, None))
    counts = defaultdict(int)
    untimed = defaultdict(set)
    for key in sorted(set(model) & set(flat)):
        direction, *model_slacks, _ = model[key]
        flat_direction, *flat_slacks, flat_ends = flat[key]
        if direction != flat_direction:
            failures.append(f"{key[0]}/{key[1]}: {direction} with the model, {flat_direction} flat")
            continue
        sides = ("late", "early") if direction == "clock" else ("setup", "hold")
        for side, mine, theirs in zip(sides, model_slacks, flat_slacks):
            # Inf on both sides: the port is held constant (scan_en and
            # test_mode in functional mode).
            if mine in ("-", "Inf") and theirs in ("-", "Inf") and mine == theirs:
                untimed[group(key[1])].add(key)
                continue
            if mine == "-" or theirs == "-":
                failures.append(f"{key[0]}/{key[1]} {side}: model {mine}, flat {theirs}")
                continue
            difference = float(mine) - float(theirs)
            row = (direction, side, group(key[1]))
            counts[row] += 1
            if abs(difference) >= abs(largest[row][0]):
                largest[row] = (difference, f"{key[0]}/{key[1]}", float(mine), float(theirs))
            if abs(difference) > arguments.tolerance:
                failures.append(f"{key[0]}/{key[1]} {side}: model {mine} ps, flat {theirs} ps")

    lines = [arguments.label,
             f"{'direction':<9} {'side':<5} {'group':<12} {'ports':>5} {'model':>9} {'flat':>9} {'largest':>8}  pin"]
    for (direction, side, name), (difference, pin, mine, theirs) in sorted(largest.items()):
        lines.append(f"{direction:<9} {side:<5} {name:<12} {counts[(direction, side, name)]:5d} "
                     f"{mine:9.2f} {theirs:9.2f} {difference:+8.2f}  {pin}")
    if untimed:
        lines.append("untimed on both sides: " + ", ".join(f"{name} ({len(keys)})" for name, keys in sorted(untimed.items())))
    lines.append("largest difference of each kind (model minus flat slack, or clock arrival):")
    kinds = {("input", "setup"): "into the tile setup", ("input", "hold"): "into the tile hold",
             ("output", "setup"): "out of the tile setup", ("output", "hold"): "out of the tile hold",
             ("clock", "late"): "clock pin, late arrival", ("clock", "early"): "clock pin, early arrival"}
    for (direction, side), kind in kinds.items():
        rows = [value for key, value in largest.items() if key[0] == direction and key[1] == side]
        if rows:
            difference, pin, _, _ = max(rows, key=lambda row: abs(row[0]))
            lines.append(f"  {kind} {difference:+.2f} ps at {pin}")
    lines += [f"FAIL {failure}" for failure in failures[:20]]
    if len(failures) > 20:
        lines.append(f"FAIL and {len(failures) - 20} more")
    report = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
