"""Small good and bad inputs for check_tm2_spacing.py, check_current_density.py and
block_fill_clearance.py."""
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
METAL1 = (8, 0)


def write_gds(path, lines, layer=TOPMETAL2):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    index = layout.layer(*layer)
    for left, bottom, right, top_edge in lines:
        top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))
    layout.write(path)


def write_text(path, text):
    with open(path, "w") as handle:
        handle.write(text)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

# TopMetal2 spacing
write_gds(f"{folder}/tm2_bad.gds", [(0, 0, 6, 60), (9, 0, 15, 60)])
write_gds(
    f"{folder}/tm2_good.gds",
    [
        (0, 0, 6, 60), (11, 0, 17, 60),
        (0, 100, 6, 150), (9, 100, 15, 150),
        (0, 200, 4, 260), (7, 200, 11, 260),
        (0, 300, 6, 360), (9, 320, 15, 380),
    ],
)
write_gds(f"{folder}/tm2_narrow_beside_wide.gds", [(0, 0, 6, 60), (9, 0, 11, 60)])
write_gds(f"{folder}/tm2_empty.gds", [(0, 0, 6, 60)], METAL1)

# Current density: one rail, one Metal5 stripe and two TopMetal1 straps of VDD
write_text(
    f"{folder}/grid.def",
    """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 2 ;
    - via5_6_array + VIARULE viagen56 + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + CUTSPACING 420 420 + ENCLOSURE 100 100 530 420 + ROWCOL 1 4 ;
    - via5_6_pair + RECT Metal5 ( -1050 -630 ) ( 1050 630 ) + RECT TopMetal1 ( -1660 -1240 ) ( 1660 1240 )
      + RECT TopVia1 ( -630 -210 ) ( -210 210 ) + RECT TopVia1 ( 210 -210 ) ( 630 210 ) ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 80000 0 ) ( 80000 100000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 50000 ) via5_6_array
      NEW Metal5 0 + SHAPE STRIPE ( 80000 50000 ) via5_6_pair
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 20000 ) ( 100000 20000 ) ;
END SPECIALNETS
END DESIGN
""",
)
header = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"
rows = {
    "stripe": "Metal5,20.0000,50.0000,Metal5,50.0000,50.0000,1.000e-03\n",
    "strap": "TopMetal1,50.0000,50.0000,TopMetal1,50.0000,80.0000,2.000e-03\n",
    "via": "Metal5,50.0000,50.0000,TopMetal1,50.0000,50.0000,2.000e-03\n",
    "pair": "Metal5,80.0000,50.0000,TopMetal1,80.0000,50.0000,1.000e-03\n",
    "rail": "Metal1,10.0000,20.0000,Metal1,30.0000,20.0000,2.000e-04\n",
    "pin": "Metal1,40.0000,22.0000,Metal1,40.1000,21.8000,1.000e-04\n",
}
cases = {
    "good": rows,
    "bad_stripe": {**rows, "stripe": rows["stripe"].replace("1.000e-03", "1.000e-02")},
    "bad_via": {**rows, "via": rows["via"].replace("2.000e-03", "6.000e-03")},
    "bad_line": {**rows, "extra": "Metal5,20.0000,50.0000,Metal5\n"},
    "no_via": {**rows, "extra": "Metal5,20.0000,50.0000,TopMetal1,20.0000,50.0000,1.000e-06\n"},
    # both nodes just off the via at (80, 50), the element spanning it: the via is found
    "off_via": {**rows, "extra": "Metal5,77.0000,47.0000,TopMetal1,83.0000,53.0000,1.000e-06\n"},
    # both nodes off any via and the span over none
    "off_via_far": {**rows, "extra": "Metal5,84.0000,46.0000,TopMetal1,86.0000,48.0000,1.000e-06\n"},
    "header_only": {},
    # strips cut from the rail and a cell's pin, one node off the rail: judged at the rail's width
    "rail_over": {**rows, "extra": "Metal1,60.0000,20.0000,Metal1,60.0900,19.5000,5.000e-04\n"},
    "rail_strip": {**rows, "extra": "Metal1,60.0000,20.0000,Metal1,60.0900,19.0000,3.000e-04\n"},
    # pin metal that the rail does not carry: judged at Metal1's minimum width
    "finger_far": {**rows, "extra": "Metal1,70.0000,17.9000,Metal1,70.1000,17.7000,2.000e-04\n"},
    "finger_leaving_rail": {**rows, "extra": "Metal1,70.0000,20.0000,Metal1,70.1000,18.2000,2.000e-04\n"},
    "beyond_rail_end": {**rows, "extra": "Metal1,100.2000,20.0000,Metal1,100.4000,19.6000,2.000e-04\n"},
}
for name, case in cases.items():
    os.makedirs(f"{folder}/ir_{name}", exist_ok=True)
    write_text(f"{folder}/ir_{name}/VDD.current.csv", header + "".join(case.values()))


# Clearance between the top's metal and a block's fill: a 40 x 40 um block with a Metal4 wire in
# its core and fill squares beside its north edge, and a top-level Metal4 wire along that edge,
# inside the outline. space: the wire's gap to the fill, None for no wire; overlap: the wire runs
# over a square.
def write_block_case(path, gap, overlap=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    block = layout.create_cell("block")
    metal4 = layout.layer(50, 0)
    fill4 = layout.layer(50, 22)
    block.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, 40, 40))
    block.shapes(metal4).insert(db.DBox(5, 5, 35, 6))
    for x in (5, 12, 19, 26):
        block.shapes(fill4).insert(db.DBox(x, 33, x + 5, 38))
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DVector(100, 100))))
    if gap is not None:
        y = 100 + 38 - 2 if overlap else 100 + 38 + gap
        top.shapes(metal4).insert(db.DBox(100, y, 140, y + 0.3))
    layout.write(path)


write_block_case(f"{folder}/fill_clear.gds", 0.42)
write_block_case(f"{folder}/fill_close.gds", 0.30)
write_block_case(f"{folder}/fill_over.gds", 0.0, overlap=True)
