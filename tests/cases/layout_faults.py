import sys

import odb

# usage: openroad -python -exit layout_faults.py GOOD_DATABASE BAD_DATABASE
# writes a copy of a level in which one signal pin sits one routing track along its edge
good_path, bad_path = sys.argv[-2:]

database = odb.dbDatabase.create()
odb.read_db(database, good_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()

# first signal pin by name with a single shape
signals = sorted((bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")),
                 key=lambda bterm: bterm.getName())
bterm = next(bterm for bterm in signals if sum(len(bpin.getBoxes()) for bpin in bterm.getBPins()) == 1)
bpin = next(bpin for bpin in bterm.getBPins() if bpin.getBoxes())
box = bpin.getBoxes()[0]
layer = box.getTechLayer()
x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()

# the next track of the pin layer, back one track where that leaves the die
grid = block.findTrackGrid(layer)
if layer.getDirection() == "HORIZONTAL":
    pitch = grid.getGridPatternY(0)[2]
    step = pitch if y1 + pitch <= die.yMax() else -pitch
    moved = (x0, y0 + step, x1, y1 + step)
else:
    pitch = grid.getGridPatternX(0)[2]
    step = pitch if x1 + pitch <= die.xMax() else -pitch
    moved = (x0 + step, y0, x1 + step, y1)

odb.dbBox_destroy(box)
odb.dbBox_create(bpin, layer, *moved)
print(f"moved {bterm.getName()} on {layer.getName()} by {step / units:+.3f} um, "
      f"from {' '.join(f'{value / units:.3f}' for value in (x0, y0, x1, y1))} "
      f"to {' '.join(f'{value / units:.3f}' for value in moved)}")

odb.write_db(database, bad_path)
