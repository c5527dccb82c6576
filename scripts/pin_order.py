"""Pin order table of a level's final database, held to the frozen order.

Run inside OpenROAD: openroad -exit -python scripts/pin_order.py LEVEL DATABASE TABLE
"""
import csv
import sys

import odb


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# North edge of the top, west to east: ingress, credits, egress, bit 0 at the west end
NORTH_ORDER = (
    bus("ts_data", 32) + bus("ts_chan", 4) + ["ts_sop", "ts_valid"] + bus("ts_credit", 12) + bus("tx_data", 58)
)

# West edge of the top, north to south, as the integration notes' Pins section lists it
WEST_ORDER = (
    ["pclk", "presetn", "psel", "penable", "pwrite"] + bus("paddr", 12) + bus("pwdata", 32) + bus("prdata", 32)
    + ["pready", "pslverr"]
    + list(reversed(bus("scan_out", 9)))
    + ["test_mode", "scan_en", "clk", "rst_n"]
    + bus("scan_in", 9)
)

# Pool edge of the partition (east in R0), north to south
PARTITION_ORDER = (
    ["in_valid", "in_sop"] + bus("in_slot", 2) + bus("in_data", 32) + bus("in_credit", 4)
    + ["out_valid"] + bus("out_slot", 2) + bus("out_i", 12) + bus("out_q", 12)
    + ["mem_req_valid", "mem_req_write"] + bus("mem_req_addr", 12) + bus("mem_req_mask", 4) + bus("mem_req_wdata", 32)
    + ["mem_req_credit", "clk", "rst_n", "frame_sync", "mem_rsp_valid"] + bus("mem_rsp_rdata", 32)
    + ["cfg_valid", "cfg_write"] + bus("cfg_addr", 6) + bus("cfg_wdata", 32) + ["cfg_rvalid"] + bus("cfg_rdata", 32)
    + ["scan_en", "test_mode"] + bus("scan_in", 8) + bus("scan_out", 8)
)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def read_pins(block):
    die = block.getDieArea()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            pins[bterm.getName()] = None
            continue
        box = boxes[0]
        x = microns(block, (box.xMin() + box.xMax()) / 2)
        y = microns(block, (box.yMin() + box.yMax()) / 2)
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > 1.0:
            edge = "inside"
        pins[bterm.getName()] = (edge, box.getTechLayer().getName(), x, y)
    return pins


def ordered(pins, names, edge):
    """Names on EDGE in the order of the edge: west to east on north, north to south on east and west."""
    on_edge = [name for name in names if pins.get(name) and pins[name][0] == edge]
    if edge in ("north", "south"):
        return sorted(on_edge, key=lambda name: pins[name][2])
    # Pins that share a height take Metal3 first
    return sorted(on_edge, key=lambda name: (-round(pins[name][3], 3), pins[name][1]))


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("chan_group", "snowbell"):
        sys.exit("usage: pin_order.py chan_group|snowbell DATABASE TABLE")
    level, path, table = sys.argv[1:]
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        print(f"pin order: FAIL ({path} does not read)")
        sys.exit(1)
    block = database.getChip().getBlock()
    pins = read_pins(block)

    if level == "snowbell":
        groups = [("north", NORTH_ORDER), ("west", WEST_ORDER)]
    else:
        groups = [("east", PARTITION_ORDER)]
    failures = []
    expected_names = [name for _, names in groups for name in names]
    extra = sorted(set(pins) - set(expected_names))
    missing = sorted(set(expected_names) - set(pins))
    if extra:
        failures.append(f"pins outside the frozen order: {extra[:5]}")
    if missing:
        failures.append(f"frozen pins not in the database: {missing[:5]}")
    unplaced = sorted(name for name, place in pins.items() if place is None)
    if unplaced:
        failures.append(f"pins without a shape: {unplaced[:5]}")

    rows = []
    for edge, names in groups:
        found = ordered(pins, names, edge)
        off_edge = [name for name in names if name in pins and pins[name] and pins[name][0] != edge]
        if off_edge:
            failures.append(f"{len(off_edge)} pins not on the {edge} edge, first {off_edge[0]} on {pins[off_edge[0]][0]}")
        if found != [name for name in names if name in found]:
            first = next(index for index, (a, b) in enumerate(zip(found, [n for n in names if n in found])) if a != b)
            failures.append(f"{edge} edge out of order at position {first + 1}: {found[first]} where the frozen order "
                            f"has {[n for n in names if n in found][first]}")
        for index, name in enumerate(found, 1):
            _, layer, x, y = pins[name]
            rows.append((edge, index, name, layer, f"{x:.3f}", f"{y:.3f}"))

    with open(table, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["edge", "position", "pin", "layer", "x_um", "y_um"])
        writer.writerows(rows)
    summary = ", ".join(f"{sum(1 for row in rows if row[0] == edge)} {edge}" for edge, _ in groups)
    if failures:
        for failure in failures:
            print(f"pin order: {failure}")
        print(f"pin order: FAIL {level} ({summary})")
        sys.exit(1)
    print(f"pin order: PASS {level}, {summary}, in the frozen order")


main()
