# Floorplan picture of a placed DEF: klayout -zz -r flow/common/layout_png.py -rd layout=DEF
# -rd lefs="TECH.lef CELLS.lef ..." -rd png=FILE -rd title=TEXT [-rd width=PIXELS]
#
# The picture is drawn from a layout of our own rather than from the DEF's layers: every standard
# cell as a grey box, the flops coloured by the unit in their instance name, macros outlined and
# labelled, and no power grid (its vias are instances without a name). Logic cells lose their
# unit in flat synthesis, so only flops show it.
import re

import klayout.db as db
import klayout.lay as lay

COLORS = ["#1f77b4", "#d62728", "#2ca02c", "#9467bd", "#ff7f0e", "#17becf", "#8c564b", "#e377c2",
          "#bcbd22", "#393b79", "#637939", "#843c39"]
CELL_COLOR = "#c8c8c8"
MACRO_FILL = "#f4f1e6"
INK = "#202020"
FLOW_CELL = re.compile(r"^(input|output|place|rebuffer|split|wire|clone|max_length|max_cap|hold|clkbuf|clkload)\d")
MACRO_LABELS = [(re.compile(r"(^|\.)u_group(\d+)$"), "u_group{}"), (re.compile(r"u_bank(\d+)"), "bank {}")]

# Optional: -rd congestion=REPORT, a global route's congestion report, drawn over the cells
congestion_report = globals().get("congestion")
CONGESTION_COLORS = [("overflow 1", "#ffd000"), ("overflow 2", "#ff8000"), ("overflow 3 or more", "#d00000")]
CONGESTION = re.compile(r"comment: capacity:\d+ usage:\d+ overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")

# Placed DEF with its LEFs
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = "name"
design = db.Layout()
design.read(layout, options)
top = design.top_cell()
dbu = design.dbu

# Die from the DEF header, in its own units
with open(layout) as text:
    header = text.read(200000)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
corners = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", header).groups()
die = db.Box(*[round(int(value) / units / dbu) for value in corners])

# Cells, flops by unit, macros
cells = db.Region()
flops = {}
macros = []
for inst in top.each_inst():
    master = inst.cell.name
    name = inst.property("name")
    if not name:
        continue
    box = inst.bbox()
    if inst.cell.bbox().width() * dbu > 100.0:
        macros.append((name, box))
    elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
        cells.insert(box)
        if re.match(r"sg13g2_s?df", master) and not FLOW_CELL.match(name):
            unit = name.lstrip("\\").split(".")[0] if "." in name else top.name
            flops.setdefault(unit, db.Region()).insert(box)

# Picture layout
picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
generator = db.TextGenerator.default_generator()
text_height = die.width() * dbu / 55.0


def label(region_layer, string, center, height=text_height):
    glyphs = generator.text(string, dbu, height / generator.dheight())
    box = glyphs.bbox()
    glyphs.move(center.x - box.center().x, center.y - box.center().y)
    canvas.shapes(region_layer).insert(glyphs)


layers = []


def add_layer(fill, frame, pattern=0):
    index = picture.layer(len(layers) + 1, 0)
    layers.append((index, len(layers) + 1, fill, frame, pattern))
    return index


cell_layer = add_layer(CELL_COLOR, CELL_COLOR)
canvas.shapes(cell_layer).insert(cells.merged())

units = sorted(flops, key=lambda unit: -flops[unit].count())
unit_layers = {}
for number, unit in enumerate(units):
    color = COLORS[number % len(COLORS)] if number < len(COLORS) else "#707070"
    unit_layers[unit] = add_layer(color, color)
    canvas.shapes(unit_layers[unit]).insert(flops[unit])

macro_layer = add_layer(MACRO_FILL, INK)
ink_layer = add_layer(INK, INK)
outline_layer = add_layer(None, INK)
canvas.shapes(outline_layer).insert(die)
for name, box in macros:
    canvas.shapes(macro_layer).insert(box)
    for pattern, text in MACRO_LABELS:
        found = pattern.search(name)
        if found:
            string = text.format(found.groups()[-1])
            # A turned bank is too narrow for its name, so it carries the number alone
            if len(string) * text_height / dbu > box.width():
                string = found.groups()[-1]
            label(ink_layer, string, box.center())
            break

congestion_layers = []
if congestion_report:
    with open(congestion_report) as text:
        found = CONGESTION.findall(text.read())
    if not found and "overflow" not in title:
        raise SystemExit(f"layout_png: no overflow found in {congestion_report}, and the title does not say so")
    boxes = [db.Region() for _ in CONGESTION_COLORS]
    for overflow, x0, y0, x1, y1 in found:
        level = min(int(overflow), len(CONGESTION_COLORS)) - 1
        boxes[level].insert(db.Box(*[round(float(value) / dbu) for value in (x0, y0, x1, y1)]))
    for (name, color), region in zip(CONGESTION_COLORS, boxes):
        congestion_layers.append((name, add_layer(color, color)))
        canvas.shapes(congestion_layers[-1][1]).insert(region.merged())

# Legend under the die, one swatch per unit
row_height = round(1.8 * text_height / dbu)
swatch = round(text_height / dbu)
x = die.left
y = die.bottom - row_height
label(ink_layer, title, db.Point(die.center().x, die.top + row_height * 0.8))
legend = [(unit, unit_layers[unit]) for unit in units[:len(COLORS)]] + congestion_layers
for unit, unit_layer in legend:
    width_estimate = round((len(unit) * 0.75 + 3.5) * text_height / dbu)
    if x + width_estimate > die.right:
        x = die.left
        y -= row_height
    canvas.shapes(unit_layer).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
    glyphs = generator.text(unit, dbu, text_height / generator.dheight())
    glyphs.move(x + round(1.5 * swatch) - glyphs.bbox().left, y - glyphs.bbox().center().y)
    canvas.shapes(ink_layer).insert(glyphs)
    x += width_estimate
legend_bottom = y - row_height // 2

# View and image
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, number, fill, frame, pattern in layers:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    if fill is None:
        node.transparent = True
        node.dither_pattern = 1
    else:
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = pattern
    node.frame_color = int(frame[1:], 16)
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()

frame_box = db.DBox(die.left * dbu, legend_bottom * dbu, die.right * dbu, (die.top + row_height * 1.6) * dbu)
frame_box = frame_box.enlarged(text_height, text_height)
size = int(globals().get("width", 800))
height = int(size * frame_box.height() / frame_box.width())
view.zoom_box(frame_box)
view.save_image_with_options(png, size, height, 1, 1, 0, frame_box, False)
print(f"layout_png: {png}, {size} x {height} px, {len(units)} units, {len(macros)} macros")
