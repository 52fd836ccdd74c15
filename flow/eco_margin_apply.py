# ============================================================================
# eco_margin_apply.py    Margin swaps onto the round's routed database
# ============================================================================
# Usage: openroad -python -exit flow/eco_margin_apply.py ROUND.odb SWAPPED.odb OUT.odb

import re
import sys

import odb


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


def footprint(name):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", name)


def fail(message):
    print(f"margin_apply: FAIL {message}")
    sys.exit(1)


round_path, swapped_path, out_path = sys.argv[1:4]
round_db = load(round_path)
round_block = round_db.getChip().getBlock()
swapped_block = load(swapped_path).getChip().getBlock()

# The repair session's global router drops the detailed wires of every net
# on a swapped cell, so only its choice of masters is taken over, onto the
# round's database in a session without a router.
routed = {net.getName() for net in round_block.getNets()
          if not net.isSpecial() and net.getWire() is not None}

swaps = 0
for inst in swapped_block.getInsts():
    target = inst.getMaster().getName()
    original = round_block.findInst(inst.getName())
    if original is None:
        fail(f"{inst.getName()} is not in {round_path}")
    if original.getMaster().getName() == target:
        continue
    if footprint(original.getMaster().getName()) != footprint(target):
        fail(f"{inst.getName()} changes footprint, {original.getMaster().getName()} to {target}")
    master = round_db.findMaster(target)
    if master is None or not original.swapMaster(master):
        fail(f"{inst.getName()} does not take {target}")
    swaps += 1

if swaps == 0:
    fail(f"no swap between {round_path} and {swapped_path}")
lost = [name for name in routed if round_block.findNet(name).getWire() is None]
if lost:
    fail(f"{len(lost)} nets lost their wires, first {lost[0]}")

odb.write_db(round_db, out_path)
print(f"margin_apply: {swaps} Vt swaps applied, {len(routed)} routed nets keep their wires")
