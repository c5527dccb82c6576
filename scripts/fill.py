"""Density fill for IHP SG13G2, drawn in the top cell of a GDS.

Run: $PYTHON_EXE scripts/fill.py IN.gds TOPCELL OUT.gds [--skip LAYER ...] [--within X1,Y1,X2,Y2]

--within keeps the metal fill inside a box (um), at each layer's fill space from its edges. A
hardened block is filled within its core: its abstract obstructs the routing layers only over the
extent of its own shapes, so the level above may route wires through the margins between the
core and the outline, and the block's own fill, drawn without those wires, must stay out of them.
"""
import argparse
import sys
import time

import klayout.db as db

FILL = 22
NOFILL = 23
SLIT = 24
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
EDGE_SEAL = (39, 0)
GRID = 5  # nm

# A direct child of the top cell this large on both sides is a block (partition, SRAM, pad)
# rather than a standard cell or a via.
BLOCK_SIZE = 20.0

# Metal fill, from the SG13G2 layout rules (MFil, TM1Fil, TM2Fil): squares of at most `tile` um
# on a side, at least `width` um wide, `space` apart and from their own layer, `trans` from
# TRANS. The gap between squares is raised from `space` until the layer's density would drop
# below `target`, so that a sparse layer gets no more fill than it needs.
LOWER = dict(width=1.0, tile=5.0, space=0.42, trans=1.0, target=0.45, limits=(0.35, 0.60),
             gaps=[0.42, 0.5, 0.6, 0.8, 1.0, 1.25, 1.5, 2.0, 3.0, 4.0])
UPPER = dict(width=5.0, tile=10.0, space=3.0, trans=4.9, target=0.40, limits=(0.25, 0.70),
             gaps=[3.0, 3.5, 4.0, 5.0, 6.0, 8.0, 10.0, 15.0])
METALS = {
    "Metal1": dict(layer=8, **LOWER),
    "Metal2": dict(layer=10, **LOWER),
    "Metal3": dict(layer=30, **LOWER),
    "Metal4": dict(layer=50, **LOWER),
    "Metal5": dict(layer=67, **LOWER),
    "TopMetal1": dict(layer=126, **UPPER),
    "TopMetal2": dict(layer=134, **UPPER),
}

# Activ and GatPoly fill, from the AFil and GFil rules: each layer keeps these distances (um)
# from the listed layers. Only the top cell's own shapes are read, because everything below it
# lies inside a child's outline, and the outlines are kept clear by OUTLINE_MARGIN.
ACTIV_KEEPOUT = [
    ([(1, 0), (1, 2), (1, 20)], 0.42),  # AFil.c1
    ([(1, FILL)], 0.42),  # AFil.b
    ([(5, 0), (5, 2), (6, 0)], 1.1),  # AFil.c
    ([(31, 0), (32, 0)], 1.0),  # AFil.d
    ([TRANS], 1.0),  # AFil.e
    ([(46, 21)], 1.5),  # AFil.i
    ([(1, NOFILL)], 0.0),
]
GATPOLY_KEEPOUT = [
    ([(5, FILL)], 0.8),  # GFil.c
    ([(1, 0), (1, 2), (1, 20), (1, FILL), (5, 0), (5, 2), (6, 0), (14, 0), (7, 21), (28, 0)], 1.1),  # GFil.d
    ([(31, 0), (32, 0)], 1.1),  # GFil.e
    ([TRANS], 1.1),  # GFil.f
    ([(5, NOFILL)], 0.0),
]
OUTLINE_MARGIN = 1.5

# One Activ square and one GatPoly bar beside it, 1.1 um apart so that the bar never crosses
# Activ fill and forms no transistor. Rows are 0.8 um apart (GFil.c).
ACTIV_SQUARE = 3.6
GATPOLY_BAR = 1.4
FEOL_SPACE = 1.1
FEOL_ROW_SPACE = 0.8
ACTIV_LIMITS = (0.35, 0.55)
GATPOLY_LIMITS = (0.15, 1.0)


def fail(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


class Design:
    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.dbu = layout.dbu
        self.block_areas = {}
        self.filled_layers = {}

        # A seal ring is no block: fill goes inside it, and its own shapes are kept clear like
        # any other.
        seal = self.index(EDGE_SEAL)
        self.children = [inst for inst in top.each_inst()
                         if seal is None or inst.cell.begin_shapes_rec(seal).at_end()]
        self.blocks = [inst for inst in self.children if self.is_block(inst)]
        self.outlines = db.Region()
        for inst in self.children:
            self.outlines.insert(inst.bbox())

    def units(self, microns):
        return int(round(microns / self.dbu))

    def is_block(self, inst):
        box = inst.bbox()
        return min(box.width(), box.height()) >= self.units(BLOCK_SIZE)

    def index(self, layer):
        return self.layout.find_layer(*layer)

    def has_shapes(self, cell, layer):
        index = self.index(layer)
        return index is not None and not cell.begin_shapes_rec(index).at_end()

    def owns(self, block_cell, number):
        # A block that was filled in its own run owns the layers it filled. A block with no fill
        # at all (the kit's SRAM, a pad) owns every layer it draws on.
        key = block_cell.cell_index()
        if key not in self.filled_layers:
            self.filled_layers[key] = [n for n in range(256) if self.has_shapes(block_cell, (n, FILL))]
        filled = self.filled_layers[key]
        if filled:
            return number in filled
        return self.has_shapes(block_cell, (number, 0))

    def block_area(self, cell, number):
        key = (cell.cell_index(), number)
        if key not in self.block_areas:
            drawn = db.Region()
            for datatype in (0, 2, FILL):
                index = self.index((number, datatype))
                if index is not None:
                    drawn += db.Region(cell.begin_shapes_rec(index))
            self.block_areas[key] = drawn.merged().area()
        return self.block_areas[key]

    def flat(self, layers, skip_cells=()):
        region = db.Region()
        for layer in layers:
            index = self.index(layer)
            if index is None:
                continue
            shapes = self.top.begin_shapes_rec(index)
            if skip_cells:
                shapes.unselect_cells(list(skip_cells))
            region += db.Region(shapes)
        return region

    def own(self, layers):
        region = db.Region()
        for layer in layers:
            index = self.index(layer)
            if index is not None:
                region.insert(self.top.shapes(index))
        return region

    def area(self):
        index = self.index(EDGE_SEAL)
        if index is not None and not self.top.begin_shapes_rec(index).at_end():
            return db.Region(self.top.begin_shapes_rec(index)).merged().holes()
        return db.Region(self.top.bbox())


def density_text(name, drawn, fill, chip_area, limits, note=""):
    low, high = limits
    total = drawn + fill
    verdict = "ok" if low <= total / chip_area <= high else "outside the kit's global limits"
    return (f"{name:10s} drawn {100 * drawn / chip_area:6.2f}%  fill {100 * fill / chip_area:6.2f}%  "
            f"total {100 * total / chip_area:6.2f}%  ({verdict}){note}")


def checked(design, fill, width, space):
    # Drop every fill shape off the 5 nm grid or off 90 degrees, and both shapes of any pair
    # closer than the space or narrower than the width. Such pairs come from pieces that meet
    # across a corner of the keep-out, and there are few of them.
    good = db.Region()
    for polygon in fill.each():
        hull = list(polygon.each_point_hull())
        if all(point.x % GRID == 0 and point.y % GRID == 0 for point in hull) and polygon.is_rectilinear():
            good.insert(polygon)
    for _ in range(3):
        faults = good.space_check(design.units(space)).polygons(1)
        faults += good.width_check(design.units(width)).polygons(1)
        if faults.is_empty():
            break
        good = good.not_interacting(faults)
    return good


def metal_keepout(design, rule, owned):
    number = rule["layer"]
    skip_cells = {inst.cell_index for inst in owned}
    space = design.units(rule["space"])

    drawn = design.flat([(number, 0), (number, 2), (number, FILL)], skip_cells).merged()
    keepout = drawn.sized(space)
    keepout += design.flat([TRANS], skip_cells).sized(design.units(rule["trans"]))
    keepout += design.flat([(number, NOFILL), (number, SLIT), NO_METAL_FILL], skip_cells)
    for inst in owned:
        keepout.insert(inst.bbox().enlarged(space))
    return drawn, keepout.merged()


def chopped(design, free, tile, gap, width):
    # Cut the free area into squares of `tile` with lines `gap` wide, and keep the parts that
    # are at least `width` wide.
    if free.is_empty():
        return db.Region()
    box = free.bbox()
    pitch = design.units(tile + gap)
    lines = db.Region()
    left = box.left - box.left % pitch
    bottom = box.bottom - box.bottom % pitch
    for x in range(left + design.units(tile), box.right + 1, pitch):
        lines.insert(db.Box(x, box.bottom, x + design.units(gap), box.top))
    for y in range(bottom + design.units(tile), box.top + 1, pitch):
        lines.insert(db.Box(box.left, y, box.right, y + design.units(gap)))
    half = design.units(width / 2)
    return (free - lines).sized(-half).sized(half)


def fill_metal(design, name, rule, area, chip_area, within):
    number = rule["layer"]
    started = time.time()
    if not any(design.has_shapes(design.top, (number, datatype)) for datatype in (0, 2)):
        return None, f"{name:10s} no drawn shapes, not filled"

    owned = [inst for inst in design.blocks if design.owns(inst.cell, number)]
    drawn, keepout = metal_keepout(design, rule, owned)
    drawn_area = drawn.area() + sum(design.block_area(inst.cell, number) for inst in owned)
    if within is not None:
        area = area & within
    free = area.sized(-design.units(rule["space"])) - keepout

    # Widest gap that still reaches the target
    gaps = rule["gaps"]
    results = {}

    def density(gap):
        if gap not in results:
            results[gap] = chopped(design, free, rule["tile"], gap, rule["width"])
        return (drawn_area + results[gap].area()) / chip_area

    if density(gaps[0]) < rule["target"]:
        chosen = 0
    else:
        low, high = 0, len(gaps) - 1
        while low < high:
            middle = (low + high + 1) // 2
            if density(gaps[middle]) >= rule["target"]:
                low = middle
            else:
                high = middle - 1
        chosen = low
    gap = gaps[chosen]
    fill = checked(design, results[gap], rule["width"], rule["space"])

    blocks = f", {len(owned)} blocks kept clear" if owned else ""
    note = f"  gap {gap:.2f} um, {fill.count()} shapes{blocks}, {time.time() - started:.0f} s"
    return fill, density_text(name, drawn_area, fill.area(), chip_area, rule["limits"], note)


def feol_keepout(design, rules):
    keepout = db.Region()
    for layers, distance in rules:
        keepout += design.own(layers).sized(design.units(distance))
    keepout += design.outlines.sized(design.units(OUTLINE_MARGIN))
    return keepout.merged()


def fill_feol(design, area, chip_area, skip):
    started = time.time()
    activ_drawn = design.flat([(1, 0), (1, 20), (1, FILL)]).merged().area()
    gatpoly_drawn = design.flat([(5, 0), (5, FILL)]).merged().area()

    margin = design.units(OUTLINE_MARGIN)
    activ_free = area.sized(-margin) - feol_keepout(design, ACTIV_KEEPOUT)
    gatpoly_free = area.sized(-margin) - feol_keepout(design, GATPOLY_KEEPOUT)

    # Pattern cell, placed where it fits both free areas
    scratch = db.Layout()
    scratch.dbu = design.dbu
    activ_layer = scratch.layer(1, FILL)
    gatpoly_layer = scratch.layer(5, FILL)
    pattern = scratch.create_cell("pattern")
    square = design.units(ACTIV_SQUARE)
    bar_left = square + design.units(FEOL_SPACE)
    bar_right = bar_left + design.units(GATPOLY_BAR)
    if "Activ" not in skip:
        pattern.shapes(activ_layer).insert(db.Box(0, 0, square, square))
    if "GatPoly" not in skip:
        pattern.shapes(gatpoly_layer).insert(db.Box(bar_left, 0, bar_right, square))
    footprint = db.Box(0, 0, bar_right, square)
    column = db.Vector(bar_right + design.units(FEOL_SPACE), 0)
    row = db.Vector(0, square + design.units(FEOL_ROW_SPACE))
    margin_vector = db.Vector(design.units(FEOL_SPACE), design.units(FEOL_SPACE))

    placed = scratch.create_cell("placed")
    remaining = activ_free & gatpoly_free
    for _ in range(6):
        if remaining.is_empty():
            break
        rest = db.Region()
        placed.fill_region(remaining, pattern.cell_index(), footprint, column, row, None, rest, margin_vector, None)
        remaining = rest

    activ = checked(design, db.Region(placed.begin_shapes_rec(activ_layer)), 1.0, 0.42)
    gatpoly = checked(design, db.Region(placed.begin_shapes_rec(gatpoly_layer)), 0.7, 0.8)
    # Pairs placed with different origins may bring a bar closer than 1.1 um to a square
    crossing = gatpoly.separation_check(activ, design.units(FEOL_SPACE)).polygons(1)
    gatpoly = gatpoly.not_interacting(crossing)

    seconds = time.time() - started
    lines = [
        density_text("Activ", activ_drawn, activ.area(), chip_area, ACTIV_LIMITS,
                     f"  {activ.count()} shapes, {seconds:.0f} s"),
        density_text("GatPoly", gatpoly_drawn, gatpoly.area(), chip_area, GATPOLY_LIMITS,
                     f"  {gatpoly.count()} shapes"),
    ]
    return activ, gatpoly, lines


def main():
    parser = argparse.ArgumentParser(description="Density fill for an IHP SG13G2 GDS")
    parser.add_argument("input")
    parser.add_argument("top")
    parser.add_argument("output")
    parser.add_argument("--skip", action="append", default=[], choices=["Activ", "GatPoly", *METALS],
                        help="a layer to leave unfilled (repeatable)")
    parser.add_argument("--within", help="X1,Y1,X2,Y2 in um: metal fill only inside this box")
    arguments = parser.parse_args()

    # Layout
    started = time.time()
    layout = db.Layout()
    try:
        layout.read(arguments.input)
    except RuntimeError as error:
        fail(f"cannot read {arguments.input} ({error})")
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"no cell {arguments.top} in {arguments.input}")
    design = Design(layout, top)
    area = design.area()
    chip_area = top.bbox().area()
    within = None
    if arguments.within is not None:
        try:
            x1, y1, x2, y2 = (design.units(float(value)) for value in arguments.within.split(","))
        except ValueError:
            fail(f"--within is not X1,Y1,X2,Y2: {arguments.within}")
        if x2 <= x1 or y2 <= y1 or not top.bbox().contains(db.Point(x1, y1)) or not top.bbox().contains(db.Point(x2, y2)):
            fail(f"--within {arguments.within} is empty or not inside {arguments.top}")
        within = db.Region(db.Box(x1, y1, x2, y2))
    print(f"fill: {arguments.top}, {top.dbbox().width():.2f} x {top.dbbox().height():.2f} um, "
          f"{len(design.blocks)} blocks, read in {time.time() - started:.0f} s")
    if within is not None:
        print(f"fill: metal fill within {arguments.within} um")

    # Activ and GatPoly
    if "Activ" in arguments.skip and "GatPoly" in arguments.skip:
        print("Activ and GatPoly skipped")
    else:
        activ, gatpoly, lines = fill_feol(design, area, chip_area, arguments.skip)
        top.shapes(layout.layer(1, FILL)).insert(activ)
        top.shapes(layout.layer(5, FILL)).insert(gatpoly)
        print("\n".join(lines), flush=True)

    # Metals
    for name, rule in METALS.items():
        if name in arguments.skip:
            print(f"{name:10s} skipped")
            continue
        fill, line = fill_metal(design, name, rule, area, chip_area, within)
        if fill is not None:
            top.shapes(layout.layer(rule["layer"], FILL)).insert(fill)
        print(line, flush=True)

    layout.write(arguments.output)
    print(f"fill: wrote {arguments.output} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
