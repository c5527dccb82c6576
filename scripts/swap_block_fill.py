"""A merged top GDS with one block's fill taken from another filled GDS of that block.

Run: $PYTHON_EXE scripts/swap_block_fill.py TOP.gds BLOCKCELL BLOCK_FILLED.gds OUT.gds

scripts/fill.py adds fill to a block's top cell on the fill datatype alone and leaves every other
shape and cell as it was, so a top merged with one filled copy of a block becomes the top merged
with another copy by replacing the block cell's fill shapes. This tries a changed fill of a block
on a top that is already built, without streaming the top again. The flow itself merges the
block's filled GDS (make snowbell-final); this script is for probes only. It stops if the two
copies of the block differ in anything but fill.
"""
import sys

import klayout.db as db

FILL = 22


def shapes_without_fill(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != FILL and cell.shapes(index).size():
            counts[(info.layer, info.datatype)] = cell.shapes(index).size()
    return counts


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        sys.exit(2)
    top_path, block_name, block_path, out_path = sys.argv[1:]
    top_layout, block_layout = db.Layout(), db.Layout()
    top_layout.read(top_path)
    block_layout.read(block_path)
    target = top_layout.cell(block_name)
    source = block_layout.cell(block_name)
    if target is None or source is None:
        sys.exit(f"swap block fill: no cell {block_name} in {top_path if target is None else block_path}")
    if shapes_without_fill(top_layout, target) != shapes_without_fill(block_layout, source):
        sys.exit(f"swap block fill: {block_name} differs in more than its fill")

    removed = added = 0
    for index in top_layout.layer_indexes():
        if top_layout.get_info(index).datatype == FILL:
            removed += target.shapes(index).size()
            target.shapes(index).clear()
    for index in block_layout.layer_indexes():
        info = block_layout.get_info(index)
        if info.datatype == FILL:
            shapes = source.shapes(index)
            target.shapes(top_layout.layer(info.layer, info.datatype)).insert(shapes)
            added += shapes.size()
    top_layout.write(out_path)
    print(f"swap block fill: {block_name}: {removed} fill shapes out, {added} in; wrote {out_path}")


if __name__ == "__main__":
    main()
