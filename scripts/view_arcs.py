#!/usr/bin/env python3
"""Compares the clock arcs of two Liberty timing views of one block.

For each output pin the largest clock-to-output delay (cell_rise, cell_fall) and for each input
pin the largest setup and hold constraint, in both files; prints the range of the differences
(second minus first) and the largest values of each. Used to measure how far a view written
from one extraction lies from one written from another. Stops with an error when a file has no
clock arc or the two files' arcs differ in their pins.

usage: scripts/view_arcs.py FIRST.lib SECOND.lib
"""

import re
import sys


def block(text, start):
    """The text between the brace that ends at start - 1 and its closing brace."""
    depth = 1
    index = start
    while depth:
        if index >= len(text):
            sys.exit("view_arcs: unbalanced braces")
        depth += (text[index] == "{") - (text[index] == "}")
        index += 1
    return text[start:index - 1]


def arcs(path):
    text = open(path).read()
    found = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        body = block(text, pin.end())
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            arc = block(body, timing.end())
            kind = re.search(r'timing_type\s*:\s*"?(\w+)', arc)
            kind = kind.group(1) if kind else "combinational"
            if "setup" in kind:
                group = "setup"
            elif "hold" in kind:
                group = "hold"
            elif kind in ("rising_edge", "falling_edge"):
                group = "clock-to-output"
            else:
                continue
            for table in re.finditer(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{", arc):
                values = re.search(r"values\s*\((.*?)\)\s*;", block(arc, table.end()), re.S)
                if not values:
                    sys.exit(f"view_arcs: a {table.group(1)} table of pin {pin.group(1)} in {path} has no values")
                numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values.group(1))]
                key = (group, pin.group(1))
                found[key] = max(found.get(key, -1e9), max(numbers))
    if not found:
        sys.exit(f"view_arcs: no clock arc in {path}")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first, second = arcs(sys.argv[1]), arcs(sys.argv[2])
    if first.keys() != second.keys():
        sys.exit("view_arcs: the two views have different clock arcs")
    for group in ("clock-to-output", "setup", "hold"):
        keys = [key for key in first if key[0] == group]
        if not keys:
            continue
        differences = sorted((second[key] - first[key], key[1]) for key in keys)
        print(f"{group}: {len(keys)} pins, second minus first {differences[0][0]:+.3f} ns ({differences[0][1]}) "
              f"to {differences[-1][0]:+.3f} ns ({differences[-1][1]}); largest "
              f"{max(first[key] for key in keys):.3f} ns in the first, {max(second[key] for key in keys):.3f} ns in the second")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
