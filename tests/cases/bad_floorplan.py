# ============================================================================
# bad_floorplan.py    Placed database with one planted floorplan fault
# ============================================================================

import sys

import odb

fault, source, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
die = block.getDieArea()
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                key=lambda inst: inst.getName())

# One TX pin moved to the east edge
if fault == "pin":
    pin = block.findBTerm("tx_wr_data[0]").getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    low, high = box.yMin(), box.yMax()
    length = box.xMax() - box.xMin()
    odb.dbBox_destroy(box)
    odb.dbBox_create(pin, layer, die.xMax() - length, low, die.xMax(), high)

# Two macros on top of each other
elif fault == "macro":
    first, second = macros[0], macros[1]
    second.setPlacementStatus("PLACED")
    second.setLocation(*first.getLocation())
    second.setPlacementStatus("FIRM")

# Die of 228.096 x 339.120 um, an aspect of 1.487
elif fault == "outline":
    dbu = block.getDbUnitsPerMicron()
    block.setDieArea(odb.Rect(0, 0, round(228.096 * dbu), round(339.120 * dbu)))

# One macro cut off its supply
elif fault == "supply":
    macros[0].findITerm("VDD").disconnect()

else:
    sys.exit(f"unknown fault {fault}")

odb.write_db(db, target)
