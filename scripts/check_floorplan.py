"""Holds a level's flow settings and, where it is placed, its database to the floorplan and scan targets.

Run inside OpenROAD: openroad -exit -python scripts/check_floorplan.py LEVEL CONFIG [DATABASE]
"""
import os
import re
import sys

import odb

# Targets
PARTITION_UTILIZATION = 58.0
TOP_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
PLACED_UTILIZATION_HEADROOM = 12.0
TOP_ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
PARTITION_ASPECT_RANGE = (0.85, 1.2)
PLAIN_CHANNEL_MAX = 35.0
LANE_MIN = 250.0
BANK_BACK_GAP_MAX = 10.0
BANK_CENTRING = 1.0
CORRIDOR_MIN = 150.0
NORTH_STRIP_MIN = 50.0
# Keep-out round a bank: six sites at its sides, one row above and below
BANK_HALO = (6 * 0.48, 3.78)
PLACE_TOLERANCE = 0.01
TM2_WIDE = 5.0
TM2_SPACING = 5.0
TM2_PARALLEL_RUN = 50.0
BANK_MACRO = "RM_IHPSG13_1P_512x32_c2_bm_bist"
BANK_DEPTH = 191.34
PARTITION_CONFIG = "flow/chan_group/config.mk"
PARTITION_PINS = 245
PARTITION_PIN_PITCH = 0.84
NORTH_PINS = 108

# Cells that placement, repair and the clock tree add, by the names the flow gives them
FLOW_CELL = re.compile(r"^(input|output|place|rebuffer|split|wire|clone|max_length|max_cap|hold|clkbuf|clkload)\d")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_dfr")
FILL_CELL = re.compile(r"^sg13g2_(fill|decap)")

NORTH_ORDER = (
    [f"ts_data[{bit}]" for bit in range(32)]
    + [f"ts_chan[{bit}]" for bit in range(4)]
    + ["ts_sop", "ts_valid"]
    + [f"ts_credit[{bit}]" for bit in range(12)]
    + [f"tx_data[{bit}]" for bit in range(58)]
)
APB_PORTS = re.compile(r"^(pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)(\[\d+\])?$")
TEST_PORTS = re.compile(r"^(scan_en|test_mode|scan_in|scan_out)(\[\d+\])?$")


class Report:
    def __init__(self, level):
        self.level = level
        self.failures = []

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
            print(f"FAIL {self.level}: {message}")

    def note(self, message):
        print(f"     {self.level}: {message}")


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def standard_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not FILL_CELL.match(inst.getMaster().getName())]


def cell_areas(block):
    """Area of the design's own cells and of all placed cells."""
    design = placed = 0.0
    for inst in standard_cells(block):
        area = box_area(block, inst.getBBox())
        placed += area
        if not FLOW_CELL.match(inst.getName()):
            design += area
    return design, placed


def check_utilization(block, report, target, macro_area, excluded_area):
    core_area = box_area(block, block.getCoreArea()) - excluded_area
    design, placed = cell_areas(block)
    utilization = 100.0 * (design + macro_area) / core_area
    placed_utilization = 100.0 * (placed + macro_area) / core_area
    report.note(f"utilization {utilization:.2f}% of the design's cells, {placed_utilization:.2f}% placed")
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.2f}%, target {target}% +- {UTILIZATION_TOLERANCE}")
    report.check(placed_utilization <= target + PLACED_UTILIZATION_HEADROOM,
                 f"placed utilization {placed_utilization:.2f}% exceeds {target + PLACED_UTILIZATION_HEADROOM}%")


def check_scan(block, report):
    scan = plain = 0
    for inst in standard_cells(block):
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master):
            scan += 1
        elif PLAIN_FLOP.match(master):
            plain += 1
            if plain <= 5:
                report.check(False, f"{inst.getName()} is a plain flop ({master})")
    report.note(f"{scan} scan flops, {plain} plain flops")
    report.check(plain == 0, f"{plain} flops are not scan flops")
    report.check(scan > 0, "no scan flops")


def check_routing_settings(settings, report, top_layer):
    report.check(settings.get("MIN_ROUTING_LAYER") == "Metal2",
                 f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, not Metal2")
    report.check(settings.get("MAX_ROUTING_LAYER") == top_layer,
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {top_layer}")


def pin_shapes(bterm):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            yield box


def pin_center(block, bterm):
    boxes = list(pin_shapes(bterm))
    if not boxes:
        return None
    box = boxes[0]
    return (microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2),
            box.getTechLayer().getName())


def supply_layers(block):
    layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    layers.add(box.getTechLayer().getName())
    return layers


def check_chan_group(block, settings, report):
    die = block.getDieArea()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    low, high = PARTITION_ASPECT_RANGE
    report.note(f"outline {width:.2f} x {height:.2f} um")
    report.check(low <= width / height <= high, f"aspect {width / height:.3f} is not near square")

    check_utilization(block, report, PARTITION_UTILIZATION, 0.0, 0.0)

    # Pins: east edge, Metal2 to Metal4, one cluster at PIN_HEIGHT
    pin_height = float(settings["PIN_HEIGHT"])
    heights = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            report.check({box.getTechLayer().getName() for box in pin_shapes(bterm)} == {"TopMetal1"},
                         f"supply pin {bterm.getName()} is not on TopMetal1 alone")
            continue
        center = pin_center(block, bterm)
        if center is None:
            report.check(False, f"pin {bterm.getName()} is not placed")
            continue
        x, y, layer = center
        heights.append(y)
        report.check(abs(x - width) < 1.0, f"pin {bterm.getName()} is not on the east edge (x {x:.2f})")
        report.check(layer in ("Metal2", "Metal3", "Metal4"), f"pin {bterm.getName()} is on {layer}")
    if heights:
        middle = (min(heights) + max(heights)) / 2
        report.note(f"{len(heights)} pins from {min(heights):.2f} to {max(heights):.2f} um")
        report.check(abs(middle - pin_height) <= 1.0,
                     f"pin cluster centred at {middle:.2f} um, PIN_HEIGHT is {pin_height}")

    # Grid and routing layers
    layers = supply_layers(block)
    report.check(layers <= {"Metal1", "Metal5", "TopMetal1"}, f"grid uses {sorted(layers)}")
    report.check({"Metal1", "Metal5", "TopMetal1"} <= layers, f"grid lacks layers, has {sorted(layers)}")


def instances_by_number(block, master, pattern):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == master:
            match = re.search(pattern, inst.getName())
            if match:
                found[int(match.group(1))] = inst
    return found


def check_tm2_spacing(block, report):
    """TM2.bR: lines wider than 5 um keep 5 um to a neighbour that runs beside them over 50 um."""
    lines = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "TopMetal2":
                    lines.append(box)
    wide = [box for box in lines if microns(block, min(box.getDX(), box.getDY())) > TM2_WIDE]
    violations = 0
    for a in wide:
        for b in lines:
            if a is b:
                continue
            run_x = microns(block, min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin()))
            run_y = microns(block, min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin()))
            gap_y = microns(block, max(b.yMin() - a.yMax(), a.yMin() - b.yMax()))
            gap_x = microns(block, max(b.xMin() - a.xMax(), a.xMin() - b.xMax()))
            if (run_x > TM2_PARALLEL_RUN and 0 <= gap_y < TM2_SPACING) or \
               (run_y > TM2_PARALLEL_RUN and 0 <= gap_x < TM2_SPACING):
                violations += 1
    report.note(f"{len(lines)} TopMetal2 lines, {len(wide)} wider than {TM2_WIDE} um")
    report.check(len(lines) > 0, "no TopMetal2 straps")
    report.check(violations == 0, f"{violations} TopMetal2 pairs closer than {TM2_SPACING} um (TM2.bR)")


def outline(settings, key):
    values = [float(value) for value in settings[key].split()]
    return values[0], values[1], values[2], values[3]


def check_chan_group_settings(settings, report):
    die = outline(settings, "DIE_AREA")
    core = outline(settings, "CORE_AREA")
    width, height = die[2] - die[0], die[3] - die[1]
    low, high = PARTITION_ASPECT_RANGE
    report.check(low <= width / height <= high, f"DIE_AREA aspect {width / height:.3f} is not near square")
    report.check(die[0] <= core[0] < core[2] <= die[2] and die[1] <= core[1] < core[3] <= die[3],
                 "CORE_AREA is not inside DIE_AREA")
    span = (PARTITION_PINS - 1) * PARTITION_PIN_PITCH
    pin_height = float(settings["PIN_HEIGHT"])
    report.check(core[1] <= pin_height - span / 2 and pin_height + span / 2 <= core[3],
                 f"PIN_HEIGHT {pin_height} puts pins off the edge")
    check_routing_settings(settings, report, "Metal4")


def check_snowbell_settings(settings, report):
    die = outline(settings, "DIE_AREA")
    core = outline(settings, "CORE_AREA")
    width, height = die[2] - die[0], die[3] - die[1]
    report.note(f"DIE_AREA {width:.2f} x {height:.2f} um")
    report.check(width > height, "DIE_AREA: long edge is not north")
    report.check(abs(width / height - TOP_ASPECT) <= ASPECT_TOLERANCE,
                 f"DIE_AREA aspect {width / height:.3f}, target {TOP_ASPECT}")
    report.check(die[0] <= core[0] < core[2] <= die[2] and die[1] <= core[1] < core[3] <= die[3],
                 "CORE_AREA is not inside DIE_AREA")

    # Partitions in the corners of the core, bank columns back to back in the pool between them
    partition = read_settings(PARTITION_CONFIG)
    partition_die = outline(partition, "DIE_AREA")
    partition_width = partition_die[2] - partition_die[0]
    partition_height = partition_die[3] - partition_die[1]
    channel = core[3] - core[1] - 2 * partition_height
    report.note(f"plain channel {channel:.2f} um")
    report.check(0 <= channel <= PLAIN_CHANNEL_MAX, f"plain channel between partitions would be {channel:.2f} um")
    pool = core[2] - core[0] - 2 * partition_width
    lane = (pool - float(settings["BANK_BACK_GAP"])) / 2 - BANK_DEPTH
    report.note(f"pool column {pool:.2f} um, lanes {lane:.2f} um")
    report.check(lane >= LANE_MIN, f"lanes beside the bank columns would be {lane:.2f} um, at least {LANE_MIN} needed")
    report.check((NORTH_PINS - 1) * float(settings["NORTH_PIN_PITCH"]) <= pool, "north pins do not fit over the pool")
    check_routing_settings(settings, report, "TopMetal1")


def bank_pin_edge(block, inst):
    """Edge of a placed bank nearest the middle of its address pins, and the distance to it."""
    centres = []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName().startswith("A_ADDR"):
            box = iterm.getBBox()
            centres.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    x = sum(centre[0] for centre in centres) / len(centres)
    y = sum(centre[1] for centre in centres) / len(centres)
    bank = inst.getBBox()
    distances = {"west": x - bank.xMin(), "east": bank.xMax() - x, "south": y - bank.yMin(), "north": bank.yMax() - y}
    edge = min(distances, key=distances.get)
    return edge, microns(block, distances[edge])


def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    return ordered[middle] if len(ordered) % 2 else (ordered[middle - 1] + ordered[middle]) / 2


def check_snowbell(block, settings, report):
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    report.note(f"die {width:.2f} x {height:.2f} um")
    report.check(width > height, "long edge is not north")
    report.check(abs(width / height - TOP_ASPECT) <= ASPECT_TOLERANCE, f"aspect {width / height:.3f}, target {TOP_ASPECT}")

    groups = instances_by_number(block, "chan_group", r"u_group(\d+)$")
    banks = instances_by_number(block, BANK_MACRO, r"u_bank(\d+)")
    report.check(sorted(groups) == [0, 1, 2, 3], f"partitions found: {sorted(groups)}")
    report.check(sorted(banks) == list(range(8)), f"banks found: {sorted(banks)}")
    if sorted(groups) != [0, 1, 2, 3] or sorted(banks) != list(range(8)):
        return

    # Utilization over the core less the partitions
    excluded = 0.0
    for inst in groups.values():
        box = inst.getBBox()
        if overlap(box, core):
            excluded += microns(block, min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())) * \
                microns(block, min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin()))
    bank_area = sum(box_area(block, inst.getBBox()) for inst in banks.values())
    check_utilization(block, report, TOP_UTILIZATION, bank_area, excluded)

    # Partitions: 0 and 2 in the west corners in R0, 1 and 3 in the east corners in MY
    box = {number: inst.getBBox() for number, inst in groups.items()}
    corners = {0: ("north-west", "R0"), 1: ("north-east", "MY"), 2: ("south-west", "R0"), 3: ("south-east", "MY")}
    for number, (corner, expected) in corners.items():
        report.check(groups[number].getOrient() == expected, f"u_group{number} is {groups[number].getOrient()}, not {expected}")
        edge_x = box[number].xMin() - core.xMin() if "west" in corner else core.xMax() - box[number].xMax()
        edge_y = core.yMax() - box[number].yMax() if "north" in corner else box[number].yMin() - core.yMin()
        report.check(max(abs(microns(block, edge_x)), abs(microns(block, edge_y))) <= PLACE_TOLERANCE,
                     f"u_group{number} is not in the {corner} corner of the core")
    for north, south in ((0, 2), (1, 3)):
        channel = microns(block, box[north].yMin() - box[south].yMax())
        report.note(f"channel between groups {north} and {south}: {channel:.2f} um")
        report.check(0 <= channel <= PLAIN_CHANNEL_MAX, f"channel between groups {north} and {south} is {channel:.2f} um")
    pool_left, pool_right = box[0].xMax(), box[1].xMin()
    channel_low = microns(block, min(box[2].yMax(), box[3].yMax()))
    channel_high = microns(block, max(box[0].yMin(), box[1].yMin()))

    # Bank columns: 0 to 3 west with their pins facing west, 4 to 7 east facing east, each in
    # order from north to south and standing on the core's south edge
    bank_box = {number: inst.getBBox() for number, inst in banks.items()}
    columns = {}
    for side, numbers in (("west", (0, 1, 2, 3)), ("east", (4, 5, 6, 7))):
        column = median(microns(block, bank_box[number].xMin()) for number in numbers)
        columns[side] = (column, median(microns(block, bank_box[number].xMax()) for number in numbers))
        for number in numbers:
            x = microns(block, bank_box[number].xMin())
            report.check(abs(x - column) <= PLACE_TOLERANCE,
                         f"bank {number} is out of line with the {side} column (x {x:.2f} um, column at {column:.2f} um)")
            edge, distance = bank_pin_edge(block, banks[number])
            report.check(edge == side, f"bank {number} has its pins facing {edge}, not {side}")
            report.check(edge != side or distance <= 1.0, f"bank {number} has its pins {distance:.2f} um inside its {side} edge")
        for upper, lower in zip(numbers, numbers[1:]):
            report.check(bank_box[upper].yMin() >= bank_box[lower].yMax(), f"bank {upper} is not north of bank {lower}")
        report.check(abs(microns(block, bank_box[numbers[-1]].yMin() - core.yMin())) <= PLACE_TOLERANCE,
                     f"bank {numbers[-1]} is not on the core's south edge")

    # Back to back in the middle of the pool, with a lane on either side
    west_left, west_right = columns["west"]
    east_left, east_right = columns["east"]
    gap = east_left - west_right
    offset = (west_left + east_right) / 2 - microns(block, pool_left + pool_right) / 2
    report.note(f"bank columns {west_left:.2f} to {east_right:.2f} um, {gap:.2f} um apart, "
                f"{offset:+.2f} um off the middle of the pool")
    report.check(0 <= gap <= BANK_BACK_GAP_MAX, f"bank columns are {gap:.2f} um apart, not back to back")
    report.check(abs(offset) <= BANK_CENTRING, f"bank columns are {offset:+.2f} um off the middle of the pool")
    lanes = {"west": min(microns(block, bank_box[number].xMin() - pool_left) for number in range(4)),
             "east": min(microns(block, pool_right - bank_box[number].xMax()) for number in range(4, 8))}
    report.note(f"lanes {lanes['west']:.2f} and {lanes['east']:.2f} um")
    for side, lane in lanes.items():
        report.check(lane >= LANE_MIN, f"{side} lane is {lane:.2f} um, at least {LANE_MIN} needed")

    # Corridor between the bank pairs at the level of the plain channels, north strip above them
    for north, south in ((1, 2), (5, 6)):
        low, high = microns(block, bank_box[south].yMax()), microns(block, bank_box[north].yMin())
        report.note(f"corridor between banks {north} and {south}: {low:.2f} to {high:.2f} um ({high - low:.2f} um), "
                    f"plain channels {channel_low:.2f} to {channel_high:.2f} um")
        report.check(high - low >= CORRIDOR_MIN,
                     f"corridor between banks {north} and {south} is {high - low:.2f} um, at least {CORRIDOR_MIN} needed")
        report.check(low <= channel_low and high >= channel_high,
                     f"corridor between banks {north} and {south} does not span the plain channels")
    for number in (0, 4):
        strip = microns(block, core.yMax() - bank_box[number].yMax())
        report.note(f"north strip above bank {number}: {strip:.2f} um")
        report.check(strip >= NORTH_STRIP_MIN, f"north strip above bank {number} is {strip:.2f} um, at least {NORTH_STRIP_MIN} needed")

    # Keep-outs round every bank and along the pool's sides, and no cell in them or on a macro
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    dbu = block.getDbUnitsPerMicron()
    halo_x, halo_y = (round(value * dbu) for value in BANK_HALO)
    for number, bank in bank_box.items():
        covered = any(keepout.xMin() <= bank.xMin() - halo_x and keepout.xMax() >= bank.xMax() + halo_x and
                      keepout.yMin() <= bank.yMin() - halo_y and keepout.yMax() >= bank.yMax() + halo_y
                      for keepout in blockages)
        report.check(covered, f"bank {number} has no keep-out round it")
    side_strip = round(float(settings["POOL_SIDE_KEEPOUT"]) * dbu)
    for side, (left, right) in (("west", (pool_left, pool_left + side_strip)), ("east", (pool_right - side_strip, pool_right))):
        covered = any(keepout.xMin() <= left and keepout.xMax() >= right and
                      keepout.yMin() <= core.yMin() and keepout.yMax() >= core.yMax() for keepout in blockages)
        report.check(covered, f"no keep-out along the {side} side of the pool")

    # A floorplan database holds its tie cells at their first place, often on a keep-out, and
    # the rest unplaced, so its cells are counted only once most are placed.
    cells = standard_cells(block)
    unplaced = sum(1 for inst in cells if not inst.isPlaced())
    if unplaced > len(cells) / 2:
        report.note(f"{unplaced} of {len(cells)} cells not placed yet, keep-outs not checked for cells")
    else:
        report.check(unplaced == 0, f"{unplaced} cells not placed")
        macros = [inst.getBBox() for inst in list(banks.values()) + list(groups.values())]
        intruders = 0
        for inst in cells:
            cell = inst.getBBox()
            if any(overlap(cell, macro) for macro in macros) or any(overlap(cell, keepout) for keepout in blockages):
                intruders += 1
        report.check(intruders == 0, f"{intruders} cells in keep-outs or on macros")

    # Pins
    ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    places = {name: pin_center(block, bterm) for name, bterm in ports.items()}
    missing = [name for name, place in places.items() if place is None]
    report.check(not missing, f"unplaced pins: {missing[:5]}")
    north = [places.get(name) for name in NORTH_ORDER]
    report.check(all(north), "north pins missing")
    if all(north):
        xs = [place[0] for place in north]
        steps = {round(b - a, 3) for a, b in zip(xs, xs[1:])}
        report.check(all(abs(place[1] - height) < 1.0 for place in north), "north pins off the north edge")
        report.check(len(steps) == 1 and min(steps) > 0, f"north pins not in order at one pitch: steps {sorted(steps)[:4]}")
        report.note(f"north pins from {xs[0]:.2f} to {xs[-1]:.2f} um, pool column {microns(block, pool_left):.2f} "
                    f"to {microns(block, pool_right):.2f} um")
        report.check(xs[0] >= microns(block, pool_left) and xs[-1] <= microns(block, pool_right),
                     "north pins are not over the pool column")
    mouth_low, mouth_high = microns(block, box[2].yMax()), microns(block, box[0].yMin())
    for name, place in places.items():
        if place is None or name in NORTH_ORDER:
            continue
        x, y, layer = place
        report.check(x < 1.0, f"pin {name} is not on the west edge")
        if name in ("clk", "rst_n"):
            report.check(mouth_low <= y <= mouth_high, f"pin {name} is not at the mouth of the channel between groups 0 and 2")
        elif TEST_PORTS.match(name):
            report.check(mouth_low - 20.0 <= y <= mouth_high + 20.0, f"test pin {name} is not beside clk")
        elif APB_PORTS.match(name):
            report.check(mouth_low <= y <= mouth_high and y >= places["clk"][1],
                         f"APB pin {name} is not at the mouth of the channel between groups 0 and 2, north of clk")
        else:
            report.check(False, f"pin {name} has no place in the floorplan")

    check_tm2_spacing(block, report)


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in ("chan_group", "snowbell"):
        sys.exit("usage: check_floorplan.py chan_group|snowbell CONFIG [DATABASE]")
    level, config = sys.argv[1:3]
    report = Report(level)
    settings = read_settings(config)
    for key in ("DIE_AREA", "CORE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if key not in settings:
            sys.exit(f"check_floorplan: {config} sets no {key}")
    if level == "chan_group":
        check_chan_group_settings(settings, report)
    else:
        check_snowbell_settings(settings, report)

    # The placed database, where there is one
    if len(sys.argv) == 4:
        path = sys.argv[3]
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: no database {path}")
        database = odb.dbDatabase.create()
        database = odb.read_db(database, path)
        if database is None or database.getChip() is None:
            sys.exit(f"check_floorplan: can't read {path}")
        block = database.getChip().getBlock()
        report.note(f"{path} against {config}")
        if level == "chan_group":
            check_chan_group(block, settings, report)
        else:
            check_snowbell(block, settings, report)
        check_scan(block, report)
    else:
        report.note(f"{config} only, no placed database")
    if report.failures:
        print(f"check_floorplan {level}: {len(report.failures)} failed")
        sys.exit(1)
    print(f"check_floorplan {level}: passed")


main()
