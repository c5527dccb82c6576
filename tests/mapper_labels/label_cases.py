#!/usr/bin/env python3
"""Expected samples of the mixed settings with the standard's first-quadrant labels, written to a scratch folder."""

import argparse
import collections
import pathlib
import shutil
import sys

HERE = pathlib.Path(__file__).resolve().parent
REPOSITORY = HERE.parents[1]
sys.path.insert(0, str(REPOSITORY))
sys.path.insert(0, str(HERE))

from labels import LABELS, spoilt  # noqa: E402
from model import cases, mapper  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--corrupt", action="store_true",
                        help="write the samples of the table with two 128-QAM labels swapped")
    arguments = parser.parse_args()

    table = spoilt(LABELS) if arguments.corrupt else LABELS
    span = cases.rrc_span()

    # The model's own labels are replaced by the table, and every label it looks up is recorded
    looked_up = []

    def first_quadrant(order, low_bits):
        looked_up.append((order, low_bits))
        return table[order][low_bits]

    mapper.first_quadrant = first_quadrant

    expect = arguments.output / "expect"
    shutil.rmtree(arguments.output, ignore_errors=True)
    expect.mkdir(parents=True)
    shutil.copytree(cases.CASES / "packets", arguments.output / "packets")

    hits = {order: collections.Counter() for order in LABELS}
    for channel, (order, annex, step) in cases.MIXED.items():
        looked_up.clear()
        samples = cases.expected_samples(channel, order, annex, step, span)
        # A symbol counts once RRC_SPAN symbols have followed it, so it has passed the filter's
        # centre tap before the last compared sample
        hits[order].update(low_bits for _, low_bits in looked_up[:-span])
        name = cases.expect_name(channel, order, annex, step)
        lines = [f"// {name}, standard labels{', spoilt' if arguments.corrupt else ''}, RRC_SPAN {span}"]
        lines += [f"{q & 0xFFF:03X}{i & 0xFFF:03X}" for i, q in samples]
        (expect / name).write_text("\n".join(lines) + "\n")

    missed = 0
    for order, points in LABELS.items():
        count = hits[order]
        absent = [low_bits for low_bits in range(len(points)) if count[low_bits] == 0]
        fewest = min(count[low_bits] for low_bits in range(len(points)))
        print(f"{order}-QAM: {len(points) - len(absent)} of {len(points)} labels in the compared samples, "
              f"fewest {fewest} symbols a label, {sum(count.values())} symbols")
        if absent:
            missed += 1
            print(f"FAIL  {order}-QAM labels never reached: {' '.join(str(low_bits) for low_bits in absent)}")
    return 1 if missed else 0


if __name__ == "__main__":
    raise SystemExit(main())
