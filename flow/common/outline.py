#!/usr/bin/env python3
"""Outlines of chan_group and snowbell from measured cell areas.

The areas are the standard cells of each level's floorplan database, after buffer removal, scan
replacement and tie cells (the floorplan stage's "Design area", less partitions and banks at the
top). The output is the DIE_AREA and CORE_AREA lines of both configurations and the sizes of the
top's pool column that follow from them.

The four partitions stand in the corners of the top's core, two above each other on either side,
with a plain channel between them. The die is 1.6:1, so its size follows from the partition
height, and the pool column is what the partitions leave of its width. A lower partition is
wider, so the top gets less free area: the outline is the partition height, in whole rows, that
brings the top nearest its utilization target.
"""
import argparse
import math

SITE = 0.48
ROW = 3.78
PARTITION_UTILIZATION = 0.58
TOP_UTILIZATION = 0.52
TOP_ASPECT = 1.6
BANK_LENGTH = 416.64
BANK_DEPTH = 191.34
BANKS = 8

# Margins in um: core inside the die at both levels
MARGIN_X = 5.28
MARGIN_Y = 7.56

# Keep-outs round a bank: six sites at its sides, one row above and below
HALO_X = 6 * SITE
HALO_Y = ROW


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def partition_outline(area, rows):
    core_height = rows * ROW
    core_width = snap(area / PARTITION_UTILIZATION / core_height, SITE)
    return core_width, core_height, (core_width + 2 * MARGIN_X, core_height + 2 * MARGIN_Y)


def top_outline(partition_die, channel):
    core_height = 2 * partition_die[1] + channel
    height = core_height + 2 * MARGIN_Y
    width = snap(TOP_ASPECT * height, SITE)
    core_width = width - 2 * MARGIN_X
    pool = core_width - 2 * partition_die[0]
    free = core_width * core_height - 4 * partition_die[0] * partition_die[1]
    return width, height, core_width, core_height, pool, free


def pool_column(core_height, pool, back_gap, corridor):
    """Lanes, corridor and north strip of the pool column, as the floorplan script places them."""
    lane = (pool - back_gap) / 2 - BANK_DEPTH
    stack = snap(BANK_LENGTH + 2 * HALO_Y, ROW)
    corridor_bottom = BANK_LENGTH + stack
    corridor_top = snap(corridor_bottom + corridor, ROW)
    strip = core_height - corridor_top - stack - BANK_LENGTH
    return lane, corridor_top - corridor_bottom, strip


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--partition-area", type=float, required=True, help="chan_group cells, um2")
    parser.add_argument("--top-area", type=float, required=True, help="snowbell's own cells, um2")
    parser.add_argument("--channel-rows", type=int, default=9, help="plain channel between partitions, rows")
    parser.add_argument("--back-gap", type=float, default=2 * HALO_X, help="between the bank columns, um")
    parser.add_argument("--corridor", type=float, default=200.0, help="corridor between the bank pairs, um")
    arguments = parser.parse_args()

    channel = arguments.channel_rows * ROW
    top_cells = arguments.top_area + BANKS * BANK_LENGTH * BANK_DEPTH
    lowest = math.floor(math.sqrt(arguments.partition_area / PARTITION_UTILIZATION) / ROW / 2)
    candidates = []
    for rows in range(lowest, 4 * lowest):
        core_width, core_height, die = partition_outline(arguments.partition_area, rows)
        top = top_outline(die, channel)
        candidates.append((abs(top_cells / top[5] - TOP_UTILIZATION), rows, core_width, core_height, die, top))
    _, rows, core_width, core_height, die, top = min(candidates)
    width, height, top_core_width, top_core_height, pool, free = top
    lane, corridor, strip = pool_column(top_core_height, pool, arguments.back_gap, arguments.corridor)
    if lane < 250.0 or strip < 50.0:
        raise SystemExit(f"outline: lanes of {lane:.2f} um and a north strip of {strip:.2f} um are too small")

    print(f"chan_group: core {core_width:.2f} x {core_height:.2f} um ({rows} rows), die {die[0]:.2f} x {die[1]:.2f} um, "
          f"{die[0] * die[1]:.0f} um2, utilization {100 * arguments.partition_area / (core_width * core_height):.2f}%")
    print(f"  export DIE_AREA = 0 0 {die[0]:.2f} {die[1]:.2f}")
    print(f"  export CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} "
          f"{MARGIN_X + core_width:.2f} {MARGIN_Y + core_height:.2f}")
    print(f"snowbell: die {width:.2f} x {height:.2f} um, {width * height:.0f} um2, aspect {width / height:.3f}, "
          f"utilization {100 * top_cells / free:.2f}% (target {100 * TOP_UTILIZATION:.0f}%)")
    print(f"  export DIE_AREA = 0 0 {width:.2f} {height:.2f}")
    print(f"  export CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} {width - MARGIN_X:.2f} {height - MARGIN_Y:.2f}")
    print(f"pool column {pool:.2f} um: lanes {lane:.2f} um, bank columns {2 * BANK_DEPTH + arguments.back_gap:.2f} um; "
          f"corridor {corridor:.2f} um, north strip {strip:.2f} um; plain channel {channel:.2f} um")
    print(f"free area {free:.0f} um2 for {top_cells:.0f} um2 of top cells and banks")


if __name__ == "__main__":
    main()
