"""Copy of a database with two pins' shapes swapped.

Run inside OpenROAD: openroad -exit -python tests/handoff/swap_pins.py SOURCE OUTPUT PIN PIN
"""
import sys

import odb

source, output, first, second = sys.argv[1:5]
database = odb.read_db(odb.dbDatabase.create(), source)
block = database.getChip().getBlock()
shapes = {}
for name in (first, second):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"swap_pins: no pin {name}")
    shapes[name] = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    for pin in bterm.getBPins() for box in pin.getBoxes()]
    for pin in list(bterm.getBPins()):
        odb.dbBPin_destroy(pin)
for name, other in ((first, second), (second, first)):
    pin = odb.dbBPin_create(block.findBTerm(name))
    for layer, *box in shapes[other]:
        odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("PLACED")
odb.write_db(database, output)
print(f"swap_pins: {first} and {second} swapped in {output}")
