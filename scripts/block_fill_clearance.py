"""Clearance between a level's own metal and the fill inside its hardened blocks.

Run: $PYTHON_EXE scripts/block_fill_clearance.py GDS TOPCELL BLOCKCELL

A block's fill is drawn in its own run, without the wires that the level above routes through
the block's outline where its abstract leaves room. For each of Metal1 to TopMetal2 this prints
how many of the top's own drawn shapes (everything outside the block's cells) overlap the block's
fill, and how many pairs stand closer than the fill space of the kit's rules (MFil.c, TM1Fil.c,
TM2Fil.c: 0.42 um, 3 um, 3 um), measured as the kit's deck measures them (Euclidean, between
drawn metal and fill). The last line is PASS or FAIL; exit status 1 if any layer has an overlap
or a close pair, 2 if the layout can't be read.
"""
import sys

import klayout.db as db

FILL = 22
LAYERS = [("Metal1", 8, 0.42), ("Metal2", 10, 0.42), ("Metal3", 30, 0.42), ("Metal4", 50, 0.42),
          ("Metal5", 67, 0.42), ("TopMetal1", 126, 3.0), ("TopMetal2", 134, 3.0)]


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    path, top_name, block_name = sys.argv[1:]
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL cannot read {path} ({error})")
        sys.exit(2)
    top = layout.cell(top_name)
    block = layout.cell(block_name)
    if top is None or block is None:
        print(f"FAIL no cell {top_name if top is None else block_name} in {path}")
        sys.exit(2)
    copies = [inst for inst in top.each_inst() if inst.cell_index == block.cell_index()]
    if not copies:
        print(f"FAIL {top_name} has no copy of {block_name}")
        sys.exit(2)
    outlines = db.Region()
    for inst in copies:
        outlines.insert(inst.bbox())

    touching = 0
    pairs = 0
    print(f"{top_name}: {len(copies)} copies of {block_name}")
    for name, number, space in LAYERS:
        drawn_index = layout.find_layer(number, 0)
        fill_index = layout.find_layer(number, FILL)
        if drawn_index is None or fill_index is None:
            print(f"  {name:10s} no drawn shapes or no fill")
            continue
        own = db.RecursiveShapeIterator(layout, top, drawn_index)
        own.unselect_cells([block.cell_index()])
        own_metal = db.Region(own).merged()
        inside = db.RecursiveShapeIterator(layout, top, fill_index)
        inside.unselect_all_cells()
        inside.select_cells([block.cell_index()])
        block_fill = db.Region(inside)
        near_region = own_metal & outlines.sized(round(space / layout.dbu))
        overlaps = near_region.interacting(block_fill).count() if not block_fill.is_empty() else 0
        close = near_region.separation_check(block_fill, round(space / layout.dbu), db.Metrics.Euclidian)
        count = close.count()
        first = ""
        for pair in close.each():
            center = pair.bbox().center()
            first = f", first at ({center.x * layout.dbu:.3f}, {center.y * layout.dbu:.3f})"
            break
        print(f"  {name:10s} {block_fill.count():7d} fill shapes inside, {near_region.count():6d} own shapes at the outlines, "
              f"{overlaps} touching fill, {count} pairs under {space} um{first}")
        touching += overlaps
        pairs += count
    verdict = "FAIL" if touching or pairs else "PASS"
    print(f"{verdict} {top_name}: {touching} own shapes touch {block_name}'s fill, {pairs} pairs closer than the fill space")
    sys.exit(1 if touching or pairs else 0)


if __name__ == "__main__":
    main()
