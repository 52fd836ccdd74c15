# ============================================================================
# kit_planted.py    Final database with banned cells or a moved macro
# ============================================================================

import os
import sys
from pathlib import Path

import odb

fault, source, target = sys.argv[1:4]
db = odb.dbDatabase.create()
if odb.read_db(db, source) is None:
    sys.exit(f"cannot read {source}")
block = db.getChip().getBlock()

# Twenty instances of each pair take a banned master. The SLVT masters come
# from the kit's own LEF, which the flow did not load.
if fault == "banned":
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    if db.findMaster("AOI21x1_ASAP7_75t_SL") is None:
        odb.read_lef(db, str(kit / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef"))
    pairs = [("XOR2x2_ASAP7_75t_R", "XOR2xp5_ASAP7_75t_R"),
             ("XNOR2x2_ASAP7_75t_L", "XNOR2xp5_ASAP7_75t_L"),
             ("AOI21x1_ASAP7_75t_R", "AOI21x1_ASAP7_75t_SL"),
             ("OAI22x1_ASAP7_75t_R", "OAI22x1_ASAP7_75t_SL")]
    for present, banned in pairs:
        master = db.findMaster(banned)
        if master is None:
            sys.exit(f"no master {banned}")
        instances = sorted((inst for inst in block.getInsts()
                            if inst.getMaster().getName() == present),
                           key=lambda inst: inst.getName())[:20]
        if len(instances) < 20:
            sys.exit(f"fewer than 20 instances of {present}")
        for inst in instances:
            if not inst.swapMaster(master):
                sys.exit(f"cannot swap {inst.getName()} to {banned}")

# The first data macro moved 2.16 um north
elif fault == "macro":
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: inst.getName())
    macro = macros[0]
    status = macro.getPlacementStatus()
    x, y = macro.getLocation()
    macro.setPlacementStatus("PLACED")
    macro.setLocation(x, y + round(2.16 * block.getDbUnitsPerMicron()))
    macro.setPlacementStatus(status)

else:
    sys.exit(f"unknown fault {fault}")

odb.write_db(db, target)
