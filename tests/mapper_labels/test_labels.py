#!/usr/bin/env python3
"""The reference model's first-quadrant labels and symbols against the standard's figures."""

import argparse
import importlib.util
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
REPOSITORY = HERE.parents[1]
sys.path.insert(0, str(REPOSITORY))
sys.path.insert(0, str(HERE))

from labels import LABELS, SPOT_CHECKS, spoilt  # noqa: E402

BITS = {16: 4, 32: 5, 64: 6, 128: 7, 256: 8}
SCALE_SHIFT = {16: 2, 32: 1, 64: 1, 128: 0, 256: 0}


def rotated(point, quadrant):
    x, y = point
    return {0b00: (x, y), 0b10: (-y, x), 0b11: (-x, -y), 0b01: (y, -x)}[quadrant]


def load_mapper(path):
    spec = importlib.util.spec_from_file_location("mapper_under_test", path)
    if spec is None:
        raise SystemExit(f"cannot load {path}")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def check_table(labels, _mapper):
    for order, points in labels.items():
        low = BITS[order] - 2
        assert len(points) == 1 << low, f"{order}-QAM has {len(points)} labels"
        assert len(set(points)) == len(points), f"{order}-QAM has a point twice"
        assert all(x > 0 and y > 0 and x % 2 and y % 2 for x, y in points), f"{order}-QAM has a point off the grid"
        if low % 2 == 0:
            side = 1 << (low // 2 + 1)
            assert all(x < side and y < side for x, y in points), f"{order}-QAM has a point outside the square"
        else:
            side = 6 if order == 32 else 12
            corner = 5 if order == 32 else 9
            assert all(x < side and y < side and not (x >= corner and y >= corner) for x, y in points), \
                f"{order}-QAM has a point outside the cross"
    for (order, low_bits), point in SPOT_CHECKS.items():
        assert labels[order][low_bits] == point, f"{order}-QAM spot check at L = {low_bits}"
    return "sizes, grid, shape and spot checks"


def check_first_quadrant(labels, mapper):
    wrong = []
    for order, points in labels.items():
        low = BITS[order] - 2
        misses = [(low_bits, mapper.first_quadrant(order, low_bits), point) for low_bits, point in enumerate(points)
                  if mapper.first_quadrant(order, low_bits) != point]
        for low_bits, got, point in misses[:4]:
            print(f"  {order}-QAM L {low_bits:0{low}b}: model {got}, figure {point}")
        if misses:
            wrong.append(f"{order}-QAM {len(misses)} of {len(points)}")
    assert not wrong, "labels differ: " + ", ".join(wrong)
    return "every label of 16, 32, 64, 128 and 256-QAM"


def check_symbol(labels, mapper):
    wrong = []
    for order, points in labels.items():
        low = BITS[order] - 2
        misses = 0
        for quadrant in (0b00, 0b10, 0b11, 0b01):
            for low_bits, point in enumerate(points):
                # A fresh mapper's previous I and Q are zero, so I_k Q_k = A_k B_k
                got = mapper.Mapper(order).symbol(quadrant << low | low_bits)
                x, y = rotated(point, quadrant)
                expected = (x << SCALE_SHIFT[order], y << SCALE_SHIFT[order])
                if got != expected:
                    if misses < 4:
                        print(f"  {order}-QAM tuple {quadrant << low | low_bits:0{low + 2}b}: model {got}, "
                              f"figure {expected}")
                    misses += 1
        if misses:
            wrong.append(f"{order}-QAM {misses} of {4 * len(points)}")
    assert not wrong, "symbols differ: " + ", ".join(wrong)
    return "every label in quadrants 00, 10, 11 and 01, every order"


CHECKS = {"table": check_table, "first_quadrant": check_first_quadrant, "symbol": check_symbol}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mapper", type=pathlib.Path, default=REPOSITORY / "model" / "mapper.py",
                        help="mapper model to check")
    parser.add_argument("--corrupt", action="store_true",
                        help="check against the table with two 128-QAM labels swapped, to see the checks fail")
    arguments = parser.parse_args()

    mapper = load_mapper(arguments.mapper)
    labels = spoilt(LABELS) if arguments.corrupt else LABELS
    failures = 0
    for name, function in CHECKS.items():
        try:
            print(f"pass  {name}: {function(labels, mapper)}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL  {name}: {error}")
        except Exception as error:
            failures += 1
            print(f"FAIL  {name}: {type(error).__name__}: {error}")
    print(f"{len(CHECKS) - failures} of {len(CHECKS)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(main())
