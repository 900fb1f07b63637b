import sys

import odb

# usage: openroad -python -exit floorplan_faults.py GOOD_DATABASE BAD_DATABASE
# writes a copy of a placed partition with its stripe cache even bank unmirrored and one pin moved east
good_path, bad_path = sys.argv[-2:]

database = odb.dbDatabase.create()
odb.read_db(database, good_path)
block = database.getChip().getBlock()

for inst in block.getInsts():
    if inst.getName().startswith("u_stripe_cache") and "u_even" in inst.getName():
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")

die = block.getDieArea()
for bterm in block.getBTerms():
    if bterm.getName() == "cmd_valid":
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                width = box.xMax() - box.xMin()
                odb.dbBox_destroy(box)
            odb.dbBox_create(bpin, block.getDb().getTech().findLayer("M4"), die.xMax() - width, die.yMin() + 1000, die.xMax(), die.yMin() + 1024)

odb.write_db(database, bad_path)
