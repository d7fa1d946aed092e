"""Broken floorplan for check_floorplan.py"""

# Run with openroad -python: break_floorplan.py PLACED.odb BROKEN.odb
# Turns one ring bank by 90 degrees and moves clk_tx to the east edge; the checker must reject both.

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Turn a ring bank
bank = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64")
print(f"turning {bank.getName()} to R90")
bank.setPlacementStatus("PLACED")
bank.setOrient("R90")

# Move clk_tx to the east edge
die = block.getDieArea()
pin = block.findBTerm("clk_tx").getBPins()[0]
box = pin.getBoxes()[0]
layer, width, height = box.getTechLayer(), box.getDX(), box.getDY()
print("moving clk_tx to the east edge")
odb.dbBox.destroy(box)
y = (die.yMin() + die.yMax()) // 2
odb.dbBox.create(pin, layer, die.xMax() - width, y, die.xMax(), y + height)

odb.write_db(db, target)
