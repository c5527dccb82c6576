#!/usr/bin/env python3
"""Table of the seven-cycle round trip for the integration notes.

Reads the pool stage tables of ``make flat-timing`` (func mode, slow and fast corners) and the
verdict of the pool test (``bash tests/pool/run.sh``), and prints the reStructuredText table of
doc/integration.rst, section Seven-cycle round trip: for each of the 32 partition-bank pairs the
pool test's cycle count and the worst setup slack at slow and hold slack at slow and fast over
its seven stages, with the stage. Stops with an error on a missing report, section or pair.

usage: scripts/pool_table.py [--flat DIR] [--pool LOG]
"""
import argparse
import re
import sys

STAGES = ["0-1", "1-2", "2-3", "3-4", "4-5", "5-6", "6-7"]


def fail(message):
    sys.exit(f"pool_table: {message}")


def read_tables(path, corner):
    """Setup and hold tables of one corner: {(group, bank): [slack per stage]}."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    tables = {}
    for kind in ("setup", "hold"):
        title = f"Pool stages, worst {kind} slack (ns), func, {corner}"
        if title not in lines:
            fail(f"{path}: no section '{title}'")
        start = lines.index(title)
        if lines[start + 1].split() != ["pair"] + STAGES:
            fail(f"{path}: unexpected header under '{title}'")
        table = {}
        for line in lines[start + 2:start + 34]:
            match = re.fullmatch(r"\s*g(\d) b(\d)((?:\s+-?\d+\.\d+){7})\s*", line)
            if not match:
                fail(f"{path}: unparsed line under '{title}': {line!r}")
            table[(int(match[1]), int(match[2]))] = [float(value) for value in match[3].split()]
        if len(table) != 32:
            fail(f"{path}: {len(table)} pairs under '{title}', 32 expected")
        tables[kind] = table
    return tables


def worst(slacks):
    index = min(range(len(slacks)), key=lambda stage: slacks[stage])
    return slacks[index], STAGES[index]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flat", default="build/flat")
    parser.add_argument("--pool", default="build/bench/pool/pool.log")
    arguments = parser.parse_args()

    slow = read_tables(f"{arguments.flat}/func_slow.log", "slow")
    fast = read_tables(f"{arguments.flat}/func_fast.log", "fast")
    try:
        pool = open(arguments.pool).read()
    except OSError as error:
        fail(f"cannot read {arguments.pool}: {error}")
    verdict = re.search(r"^POOL PASS: 32 partition-bank pairs at (\d+) cycles", pool, re.M)
    if not verdict:
        fail(f"{arguments.pool}: no 'POOL PASS: 32 partition-bank pairs' line")
    cycles = verdict[1]

    print(".. list-table::")
    print("   :header-rows: 1")
    print("")
    for heading in ("Pair", "Pool test", "Worst setup, slow (stage)", "Worst hold, slow (stage)",
                    "Worst hold, fast (stage)"):
        print(f"   {'*' if heading == 'Pair' else ' '} - {heading}")
    least = {}
    for group in range(4):
        for bank in range(8):
            columns = [worst(slow["setup"][(group, bank)]), worst(slow["hold"][(group, bank)]),
                       worst(fast["hold"][(group, bank)])]
            print(f"   * - group {group}, bank {bank}")
            print(f"     - {cycles} cycles")
            for column, (slack, stage) in enumerate(columns):
                print(f"     - {slack:+.3f} ({stage})")
                if column not in least or slack < least[column][0]:
                    least[column] = (slack, stage, group, bank)
    print("")
    for column, name in enumerate(("setup at slow", "hold at slow", "hold at fast")):
        slack, stage, group, bank = least[column]
        print(f"least {name}: {slack:+.3f} ns (stage {stage}, group {group} to bank {bank})",
              file=sys.stderr)


if __name__ == "__main__":
    main()
