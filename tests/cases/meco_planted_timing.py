# ============================================================================
# meco_planted_timing.py    Mapped patch with one driver placed far away
# ============================================================================

# Writes a copy of the mapped database of eco/meco_map.py in which the first
# INVx1 spare (by name) that drives a net of the patch (meco_*) stands
# 150 um further into the die, so that the lumped wire of its net grows by
# about 30 fF. eco/meco_timing.tcl must fail on that copy at SS on the slew
# of the patch's new nets. Prints the instance and its net.
#
# Usage: openroad -python -exit -no_init tests/cases/meco_planted_timing.py
#        MAPPED_DB MAP_TSV TARGET_DB

import sys

import odb

source, table, target = sys.argv[1:4]
db = odb.dbDatabase.create()
if odb.read_db(db, source) is None:
    sys.exit(f"cannot read {source}")
block = db.getChip().getBlock()

drivers = []
with open(table) as rows:
    for row in rows:
        fields = row.rstrip("\n").split("\t")
        if (fields[0] == "pin" and len(fields) == 5 and fields[2].startswith("INVx1_")
                and fields[3] == "Y" and fields[4].startswith("meco_")):
            drivers.append((fields[1], fields[4]))
if not drivers:
    sys.exit(f"no INVx1 spare drives a net of the patch in {table}")
name, net = sorted(drivers)[0]
inst = block.findInst(name)
if inst is None:
    sys.exit(f"no instance {name} in {source}")

die = block.getDieArea()
step = 150 * block.getDbUnitsPerMicron()
x, y = inst.getLocation()
y += step if y < (die.yMin() + die.yMax()) // 2 else -step
status = inst.getPlacementStatus()
inst.setPlacementStatus("PLACED")
inst.setLocation(x, y)
inst.setPlacementStatus(status)
odb.write_db(db, target)
print(f"planted: {name} ({inst.getMaster().getName()}, driving {net}) moved 150 um in y")
