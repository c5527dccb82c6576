"""Where scripts/fill.py put its shapes in the test layout, against the layout before fill."""
import sys

import klayout.db as db

FILL = 22
LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
MACRO_OWNS = ["Metal1", "Metal2", "Metal3", "Metal4"]


def shape_counts(layout, cell, skip_fill):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if skip_fill and info.datatype == FILL:
            continue
        counts[(info.layer, info.datatype)] = cell.shapes(index).size()
    return {key: value for key, value in counts.items() if value}


# Fill space of each metal from the SG13G2 layout rules (MFil.c, TM1Fil.c, TM2Fil.c)
SPACE = {"Metal1": 0.42, "Metal2": 0.42, "Metal3": 0.42, "Metal4": 0.42, "Metal5": 0.42,
         "TopMetal1": 3.0, "TopMetal2": 3.0}


def main():
    # check_case.py BEFORE.gds AFTER.gds TOP [X1,Y1,X2,Y2]: with a box, every metal fill shape
    # must lie inside it at the layer's fill space from its edges (fill.py --within)
    before_path, after_path, top_name = sys.argv[1:4]
    within = [float(value) for value in sys.argv[4].split(",")] if len(sys.argv) > 4 else None
    before, after = db.Layout(), db.Layout()
    before.read(before_path)
    after.read(after_path)
    top = after.cell(top_name)
    faults = []

    # Hierarchy, pins and labels as they were
    for cell in before.each_cell():
        other = after.cell(cell.name)
        if other is None:
            faults.append(f"cell {cell.name} is missing")
        elif shape_counts(before, cell, False) != shape_counts(after, other, cell.name == top_name):
            faults.append(f"cell {cell.name} changed")
    if after.cells() != before.cells():
        faults.append(f"{after.cells()} cells after fill, {before.cells()} before")

    def fill(name):
        index = after.find_layer(LAYERS[name], FILL)
        return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))

    outlines = db.Region()
    macro = db.Region()
    for inst in top.each_inst():
        outlines.insert(inst.bbox())
        if inst.cell.name == "macro":
            macro.insert(inst.bbox())
    corner = db.Region(db.Box(0, 0, round(200 / after.dbu), round(200 / after.dbu)))

    for name in LAYERS:
        if fill(name).is_empty() or (fill(name) & corner).is_empty():
            faults.append(f"no {name} fill in the empty corner")
    for name in ["Activ", "GatPoly"]:
        if not (fill(name) & outlines).is_empty():
            faults.append(f"{name} fill over a cell outline")
    for name in LAYERS:
        if name in ("Activ", "GatPoly"):
            continue
        over = not (fill(name) & macro).is_empty()
        if name in MACRO_OWNS and over:
            faults.append(f"{name} fill over the macro, which draws that layer and has no fill")
        if name not in MACRO_OWNS and not over:
            faults.append(f"no {name} fill over the macro, which leaves that layer free")

    if within is not None:
        for name, space in SPACE.items():
            inner = db.Region(db.Box(*(round(value / after.dbu) for value in within)))
            inner = inner.sized(-round(space / after.dbu))
            outside = fill(name) - inner
            if not outside.is_empty():
                box = outside.bbox()
                faults.append(f"{name} fill outside {sys.argv[4]} less {space} um, "
                              f"{outside.count()} pieces, first at ({box.left * after.dbu:.3f}, {box.bottom * after.dbu:.3f})")

    for fault in faults:
        print(f"FILL CASE FAIL {fault}")
    if faults:
        sys.exit(1)
    where = f", and metal fill inside {sys.argv[4]} at its space" if within is not None else ""
    print(f"FILL CASE PASS fill only in the top cell, off outlines, and around the macro's layers{where}")


if __name__ == "__main__":
    main()
