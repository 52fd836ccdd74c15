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

unmarked = [inst.getName() for inst in block.getInsts()
            if inst.getName().startswith("spare_") and not inst.isDoNotTouch()]
if unmarked:
    sys.exit(f"spare_mark: {len(unmarked)} spares without dont_touch, first {unmarked[0]}")

odb.write_db(db, database)
print(f"spare_mark: {len(flops)} spare flops marked dont_touch")
