# ============================================================================
# spare_mark.py    Spare flops dont_touch in the finished database
# ============================================================================

import sys

import odb

database, flop_list = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()

with open(flop_list) as names:
    flops = [line.strip() for line in names if line.strip()]
if not flops:
    sys.exit(f"spare_mark: {flop_list} lists no flop")

for name in flops:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"spare_mark: no instance {name} in {database}")
    if not inst.getMaster().getName().startswith("SDF"):
        sys.exit(f"spare_mark: {name} is a {inst.getMaster().getName()}, not a scan flop")
    inst.setDoNotTouch(True)

# Supply pins. The rounds' global_connect skips dont_touch instances, so
# the spare gates, marked in the spare round's hook, kept open supply pins
# (5,680 of them failed sign-off's grid check in run spare-1).
supplies = {"POWER": block.findNet("VDD"), "GROUND": block.findNet("VSS")}
if None in supplies.values():
    sys.exit(f"spare_mark: no VDD or VSS net in {database}")
connected = 0
for inst in block.getInsts():
    if not inst.getName().startswith("spare_"):
        continue
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind in supplies and iterm.getNet() is None:
            inst.setDoNotTouch(False)
            iterm.connect(supplies[kind])
            inst.setDoNotTouch(True)
            connected += 1

unmarked = [inst.getName() for inst in block.getInsts()
            if inst.getName().startswith("spare_") and not inst.isDoNotTouch()]
if unmarked:
    sys.exit(f"spare_mark: {len(unmarked)} spares without dont_touch, first {unmarked[0]}")

open_pins = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts()
             for iterm in inst.getITerms() if iterm.getSigType() in supplies and iterm.getNet() is None]
if open_pins:
    sys.exit(f"spare_mark: {len(open_pins)} supply pins still open, first {open_pins[0]}")

odb.write_db(db, database)
print(f"spare_mark: {len(flops)} spare flops marked dont_touch, {connected} spare supply pins connected")
