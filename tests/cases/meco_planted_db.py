# ============================================================================
# meco_planted_db.py    Database with a moved cell, new master or wire
# ============================================================================

import re
import sys

import odb

fault, source, target = sys.argv[1:4]
db = odb.dbDatabase.create()
if odb.read_db(db, source) is None:
    sys.exit(f"cannot read {source}")
block = db.getChip().getBlock()
tech = db.getTech()

logic = sorted((inst for inst in block.getInsts()
                if inst.getMaster().getType() == "CORE" and not inst.getName().startswith("spare_")),
               key=lambda inst: inst.getName())
if not logic:
    sys.exit(f"no standard cell in {source}")


def routing_layer(level):
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING" and layer.getRoutingLevel() == level:
            return layer
    sys.exit(f"no routing layer at level {level}")


def add_wire(net, level, x, y, length):
    layer = routing_layer(level)
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x + length, y)
    encoder.end()


# The first standard cell moved east by one site
if fault == "move":
    inst = logic[0]
    status = inst.getPlacementStatus()
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + block.getRows()[0].getSite().getWidth(), y)
    inst.setPlacementStatus(status)

# The first NAND2 swapped to another threshold voltage of the same footprint
elif fault == "master":
    inst = next((inst for inst in logic if inst.getMaster().getName().startswith("NAND2x1_")), None)
    if inst is None:
        sys.exit(f"no NAND2x1 in {source}")
    name = inst.getMaster().getName()
    swapped = re.sub(r"_(R|L|SL)$", lambda found: "_L" if found.group(1) != "L" else "_R", name)
    master = db.findMaster(swapped)
    if master is None or not inst.swapMaster(master):
        sys.exit(f"cannot swap {inst.getName()} to {swapped}")

# A new net with 2 um of M1 beside the first standard cell
elif fault == "metal1":
    x, y = logic[0].getLocation()
    add_wire(odb.dbNet.create(block, "meco_planted_m1"), 1, x, y, 2 * block.getDbUnitsPerMicron())

# A new net with an M1 patch only, which the path walker does not return
elif fault == "patch":
    x, y = logic[0].getLocation()
    wire = odb.dbWire.create(odb.dbNet.create(block, "meco_planted_patch"))
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(routing_layer(1), "ROUTED")
    encoder.addPoint(x, y)
    encoder.addRect(-20, -10, 20, 10)
    encoder.end()

# The first spare NAND2 takes the first cell's output on one input and drives
# a new net with 2 um of M2, which is a metal-only change
elif fault == "spare":
    spare = next((inst for inst in sorted(block.getInsts(), key=lambda inst: inst.getName())
                  if re.match(r"spare_\d+_nand2_", inst.getName())), None)
    if spare is None:
        sys.exit(f"no spare NAND2 in {source}")
    driver = next(iterm.getNet() for iterm in logic[0].getITerms()
                  if iterm.isOutputSignal() and iterm.getNet() is not None)
    # Spares and their tie nets are dont-touch
    tie = spare.findITerm("A").getNet()
    spare.setDoNotTouch(False)
    tie.setDoNotTouch(False)
    spare.findITerm("A").disconnect()
    spare.findITerm("A").connect(driver)
    tie.setDoNotTouch(True)
    output = odb.dbNet.create(block, "meco_planted_spare")
    spare.findITerm("Y").connect(output)
    spare.setDoNotTouch(True)
    x, y = spare.getLocation()
    add_wire(output, 2, x, y, 2 * block.getDbUnitsPerMicron())

else:
    sys.exit(f"unknown fault {fault}")

odb.write_db(db, target)
