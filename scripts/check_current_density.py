"""Power grid currents from the static IR analysis against the technology LEF's DC limits.

Run: python3 scripts/check_current_density.py TECH_LEF DEF_OR_ODB IR_DIR

IR_DIR holds one NET.current.csv for each supply net, from the IR analysis of sign-off. A row
between two nodes on one layer is a wire segment. Its width is that of the widest piece of the
net's special wiring that holds both nodes, across the segment. The analysis merges a followpin
rail with the cells' pin fingers and cuts the result into strips with a node at the middle of
each strip edge, so a strip that carries the rail's current can have one node off the rail. A
row that no piece holds is therefore judged at the width of the narrowest piece that runs in
the layer's preferred direction, spans the row along it and lies within 1.3 um of both nodes
(about the longest supply finger of a cell). Any other row runs in a cell's own pin and is
judged at the layer's minimum width, the narrowest metal it can be.
A row between two layers is a via stack. On each cut layer in between it is matched to the
net's via whose metal holds one of its nodes, and the current is taken to spread evenly over
that via's cuts. Wires are judged in mA per um of width and vias in mA per cut against
DCCURRENTDENSITY AVERAGE. The LEF gives one such value a layer, with no temperature or width
table, and the SG13G2 Process Specification (section 2.15, Maximum Current Densities) gives
the same figures for its lifetime condition at 105 C. So the average currents of the analysis
are compared with them as they stand. AC and peak limits, the process specification's larger
allowance for narrow wires and all signal nets are left out. An .odb is first written out as
DEF by OpenROAD.
"""
import collections
import glob
import math
import os
import re
import subprocess
import sys
import tempfile

BIN = 20.0
TOLERANCE = 0.005
REACH = 1.3
PLACES = GRID, RAIL, PIN = "on the grid", "along rails", "in cell pins"
HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS")


def fail(message):
    print(f"FAIL current_density: {message}")
    sys.exit(1)


def tokens(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def read_lef(path):
    order, kinds, limits, widths, directions = [], {}, {}, {}, {}
    words = tokens(re.sub(r"#.*", "", open(path).read()))
    index = 0
    while index < len(words):
        keyword = words[index].upper()
        if keyword not in BLOCKS:
            index = index + 2 if keyword == "END" else words.index(";", index) + 1
            continue
        name = words[index] if keyword in ("PROPERTYDEFINITIONS", "UNITS") else words[index + 1]
        end = next(pos for pos in range(index + 1, len(words)) if words[pos].upper() == "END" and words[pos + 1] == name)
        body = words[index + 2 : end]
        index = end + 2

        if keyword == "LAYER":
            order.append(name)
            kinds[name] = body[body.index("TYPE") + 1]
            if "DIRECTION" in body:
                directions[name] = body[body.index("DIRECTION") + 1]
            for pos, word in enumerate(body):
                if word == "WIDTH" and body[pos - 1] == ";" and name not in widths:
                    widths[name] = float(body[pos + 1])
                if word == "DCCURRENTDENSITY":
                    if body[pos + 1] != "AVERAGE" or body[pos + 3] != ";":
                        fail(f"{path}: DCCURRENTDENSITY of {name} is not a single AVERAGE value")
                    limits[name] = float(body[pos + 2])
    return order, kinds, limits, widths, directions


def def_sections(path):
    if path.endswith(".odb"):
        with tempfile.TemporaryDirectory() as folder:
            with open(f"{folder}/write.tcl", "w") as script:
                script.write(f"read_db {{{path}}}\nwrite_def {{{folder}/layout.def}}\n")
            command = ["openroad", "-no_init", "-exit", "-threads", "2", f"{folder}/write.tcl"]
            if subprocess.run(command, capture_output=True).returncode:
                fail(f"OpenROAD could not write {path} as DEF")
            return def_sections(f"{folder}/layout.def")
    sections, name = collections.defaultdict(list), None
    for line in open(path):
        head = line.split()[:2]
        if head[:1] in (["VIAS"], ["SPECIALNETS"], ["UNITS"]):
            name = head[0]
        if name:
            sections[name].append(line)
        if head in (["END", "VIAS"], ["END", "SPECIALNETS"]) or name == "UNITS":
            name = None
    return {key: tokens("".join(lines)) for key, lines in sections.items()}


def read_def_vias(words, scale):
    vias = {}
    for start in [index for index, word in enumerate(words) if word == "-"]:
        name, options, rects = words[start + 1], {}, collections.defaultdict(list)
        index = start + 2
        while words[index] == "+":
            end = next(pos for pos in range(index + 2, len(words)) if words[pos] in ("+", ";"))
            values = [value for value in words[index + 2 : end] if value not in "()"]
            if words[index + 1] == "RECT":
                rects[values[0]].append(tuple(float(value) / scale for value in values[1:5]))
            options[words[index + 1]] = values
            index = end
        if "PATTERN" in options or "POLYGON" in options:
            fail(f"via {name} has a cut pattern or a polygon, which this check does not read")

        # Generated via, centred on its origin
        if "LAYERS" in options:
            bottom, cut, top = options["LAYERS"]
            numbers = {key: [float(value) / scale for value in options.get(key, [0] * 4)] for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ORIGIN", "OFFSET")}
            # DEF leaves out ROWCOL for a single cut
            rows, columns = [int(value) for value in options.get("ROWCOL", ["1", "1"])]
            (size_x, size_y), (space_x, space_y), (x, y) = numbers["CUTSIZE"], numbers["CUTSPACING"], numbers["ORIGIN"][:2]
            half_x, half_y = (columns * size_x + (columns - 1) * space_x) / 2, (rows * size_y + (rows - 1) * space_y) / 2
            rects[cut] = [(x - half_x, y - half_y, x + half_x, y + half_y)] * (rows * columns)
            for layer, side in ((bottom, 0), (top, 2)):
                grow_x, grow_y = numbers["ENCLOSURE"][side : side + 2]
                at_x, at_y = x + numbers["OFFSET"][side], y + numbers["OFFSET"][side + 1]
                rects[layer].append((at_x - half_x - grow_x, at_y - half_y - grow_y, at_x + half_x + grow_x, at_y + half_y + grow_y))
        vias[name] = rects
    return vias


def read_wiring(words, scale, vias, kinds):
    wires, placed = collections.defaultdict(list), collections.defaultdict(list)
    net = layer = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "-":
            net, layer = words[index + 1], None
        elif word == "+" and layer and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 2
        elif word in ("+", ";"):
            key, layer = words[index + 1], None
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD") and word == "+":
                index += 2 if key == "SHIELD" else 1
                word = "NEW"
            elif key == "RECT" and word == "+":
                values = [float(value) / scale for value in words[index + 3 : index + 11] if value not in "()"]
                wires[net, words[index + 2]].append((tuple(values),))
            elif key == "POLYGON" and word == "+":
                fail(f"special wiring of {net} holds a polygon, which this check does not read")

        if word == "NEW":
            layer, width, points = words[index + 1], float(words[index + 2]) / scale, []
            index += 2
        elif word == "(" and layer:
            x, y = [points[-1][axis] if value == "*" else float(value) / scale for axis, value in enumerate(words[index + 1 : index + 3])]
            if points:
                half, (last_x, last_y) = width / 2, points[-1]
                wires[net, layer].append(((min(x, last_x) - half, min(y, last_y) - half, max(x, last_x) + half, max(y, last_y) + half),))
            points.append((x, y))
            index = words.index(")", index)
        elif word == "(":
            index = words.index(")", index)
        elif word == "MASK":
            index += 1
        elif layer and word != "+":
            if word not in vias or words[index + 1] == "DO":
                fail(f"special wiring of {net} places {word} {words[index + 1]}, which this check does not read")
            x, y = points[-1]
            metal = [rect for part, rects in vias[word].items() if kinds.get(part) != "CUT" for rect in rects]
            box = (x + min(rect[0] for rect in metal), y + min(rect[1] for rect in metal), x + max(rect[2] for rect in metal), y + max(rect[3] for rect in metal))
            for part, rects in vias[word].items():
                if kinds.get(part) == "CUT":
                    placed[net, part].append((box, (x, y), len(rects), word))
        index += 1
    return wires, placed


def binned(items):
    table = collections.defaultdict(list)
    for item in items:
        box = item[0]
        for column in range(math.floor(box[0] / BIN), math.floor(box[2] / BIN) + 1):
            for row in range(math.floor(box[1] / BIN), math.floor(box[3] / BIN) + 1):
                table[column, row].append(item)
    return table


def near(table, x, y):
    return [item for item in table.get((math.floor(x / BIN), math.floor(y / BIN)), []) if inside(item[0], x, y)]


def overlapping(table, x0, y0, x1, y1):
    left, right, low, high = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
    found = []
    for column in range(math.floor(left / BIN), math.floor(right / BIN) + 1):
        for row in range(math.floor(low / BIN), math.floor(high / BIN) + 1):
            for item in table.get((column, row), []):
                box = item[0]
                if box[0] - TOLERANCE <= right and left <= box[2] + TOLERANCE and box[1] - TOLERANCE <= high and low <= box[3] + TOLERANCE and item not in found:
                    found.append(item)
    return found


def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def width_across(box, x0, y0, x1, y1):
    spans = (box[2] - box[0], box[3] - box[1])
    if (x0 == x1) != (y0 == y1):
        return spans[0] if x0 == x1 else spans[1]
    return min(spans)


def rail_widths(table, direction, x0, y0, x1, y1):
    if direction not in ("HORIZONTAL", "VERTICAL"):
        return []
    along = 0 if direction == "HORIZONTAL" else 1
    across = 1 - along
    nodes = ((x0, y0), (x1, y1))
    low, high = sorted(node[along] for node in nodes)
    if low == high:
        return []
    found = []
    for item in overlapping(table, min(x0, x1) - REACH, min(y0, y1) - REACH, max(x0, x1) + REACH, max(y0, y1) + REACH):
        box = item[0]
        if box[along + 2] - box[along] <= box[across + 2] - box[across]:
            continue
        if low < box[along] - TOLERANCE or high > box[along + 2] + TOLERANCE:
            continue
        if all(max(box[across] - node[across], node[across] - box[across + 2]) <= REACH for node in nodes):
            found.append(box[across + 2] - box[across])
    return found


def main():
    if len(sys.argv) != 4:
        fail("usage: check_current_density.py TECH_LEF DEF_OR_ODB IR_DIR")
    lef_path, layout_path, ir_folder = sys.argv[1:]
    for path in (lef_path, layout_path, ir_folder):
        if not os.path.exists(path):
            fail(f"{path} is missing")

    # Technology and wiring
    order, kinds, limits, widths, directions = read_lef(lef_path)
    sections = def_sections(layout_path)
    if "SPECIALNETS" not in sections or "UNITS" not in sections:
        fail(f"{layout_path} has no special wiring")
    scale = float(sections["UNITS"][3])
    vias = read_def_vias(sections.get("VIAS", []), scale)
    wires, placed = read_wiring(sections["SPECIALNETS"], scale, vias, kinds)

    # Every element of every net
    files = sorted(glob.glob(os.path.join(ir_folder, "*.current.csv")))
    if not files:
        fail(f"no NET.current.csv in {ir_folder}")
    nets = [os.path.basename(path)[: -len(".current.csv")] for path in files]
    worst = collections.defaultdict(lambda: [0, 0.0, "", 0])
    for net, path in zip(nets, files):
        if not any(key[0] == net for key in wires):
            fail(f"{layout_path} has no special wiring for {net}")
        bins = {layer: binned(items) for (name, layer), items in list(wires.items()) + list(placed.items()) if name == net}
        lines = open(path).read().splitlines()
        if len(lines) < 2 or lines[0].strip() != HEADER:
            fail(f"{path} is empty or does not start with the header {HEADER}")
        for number, line in enumerate(lines[1:], 2):
            fields = line.split(",")
            try:
                bottom, top = fields[0], fields[3]
                x0, y0, x1, y1, amperes = [float(fields[pos]) for pos in (1, 2, 4, 5, 6)]
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot read '{line}'")
            if len(fields) != 7 or kinds.get(bottom) != "ROUTING" or kinds.get(top) != "ROUTING":
                fail(f"{path}:{number}: cannot read '{line}'")
            milliamperes = abs(amperes) * 1000

            checks = []
            if bottom == top:
                boxes = [item[0] for item in near(bins.get(bottom, {}), x0, y0) if inside(item[0], x1, y1)]
                if boxes:
                    place, width = GRID, max(width_across(box, x0, y0, x1, y1) for box in boxes)
                else:
                    rails = rail_widths(bins.get(bottom, {}), directions.get(bottom), x0, y0, x1, y1)
                    place, width = (RAIL, min(rails)) if rails else (PIN, widths[bottom])
                checks.append((bottom, milliamperes / width, place, f"{milliamperes:.4f} mA in {width:.2f} um"))
            else:
                first, last = sorted((order.index(bottom), order.index(top)))
                for cut in [layer for layer in order[first + 1 : last] if kinds[layer] == "CUT"]:
                    found = near(bins.get(cut, {}), x0, y0) + near(bins.get(cut, {}), x1, y1)
                    if not found:
                        # The analysis may place both nodes of a via element just off the via's cut
                        # array (at the top, the TopMetal1 node at the strap's grid point and the
                        # TopMetal2 node at its own); then the via is the one that the element's span
                        # overlaps.
                        found = overlapping(bins.get(cut, {}), x0, y0, x1, y1)
                    if not found:
                        fail(f"{path}:{number}: no {cut} via of {net} at ({x0}, {y0}) or ({x1}, {y1})")
                    # Of two vias equally near, the one with fewer cuts is taken to stay on the safe side.
                    _, _, cuts, name = min(found, key=lambda item: (round(min(math.dist(item[1], (x0, y0)), math.dist(item[1], (x1, y1))), 3), item[2]))
                    checks.append((cut, milliamperes / cuts, GRID, f"{milliamperes:.4f} mA over {cuts} cuts of {name}"))

            for layer, density, place, detail in checks:
                if layer not in limits:
                    fail(f"{lef_path} gives no DCCURRENTDENSITY for {layer}")
                ratio = density / limits[layer]
                record = worst[layer, place]
                record[0] += 1
                record[3] += ratio > 1.0
                if ratio >= record[1]:
                    record[1:3] = [ratio, f"{net} {detail} at ({x0:.2f}, {y0:.2f})"]

    # Report
    for layer, place in sorted(worst, key=lambda key: (order.index(key[0]), PLACES.index(key[1]))):
        count, ratio, detail, over = worst[layer, place]
        unit = "mA/um" if kinds[layer] == "ROUTING" else "mA/cut"
        print(f"  {layer:<10} {place:<12} {count:>7} elements, limit {limits[layer]:g} {unit}, worst {100 * ratio:6.2f}% ({detail}), {over} over")
    total = sum(record[0] for record in worst.values())
    over = sum(record[3] for record in worst.values())
    highest = max(worst, key=lambda key: worst[key][1])
    figures = f"{' '.join(nets)}: {over} of {total} elements over the LEF DC limit, worst {100 * worst[highest][1]:.2f}% on {highest[0]}"
    if over:
        fail(figures)
    print(f"PASS current_density {figures}")


if __name__ == "__main__":
    main()
