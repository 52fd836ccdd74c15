# ============================================================================
# cell_mix.py    Threshold-voltage mix and core utilization
# ============================================================================

import os
import re
import sys
from collections import Counter
from pathlib import Path

import odb

SLVT_LIMIT_PCT = 25.0            # the specification's share of cells

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def load(path):
    db = odb.dbDatabase.create()
    if path.suffix == ".odb":
        if odb.read_db(db, str(path)) is None:
            fail(f"cannot read {path}")
    else:
        # A DEF is read against the kit's own LEF views where they lie.
        lefs = [KIT / "lef" / "asap7_tech_1x_201209.lef"]
        lefs += [KIT / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in FLAVOURS]
        lefs += [KIT / "lef" / "fakeram_256x128.lef", KIT / "lef" / "fakeram7_128x64.lef"]
        for lef in lefs:
            if not lef.is_file():
                fail(f"kit file {lef} is missing")
            odb.read_lef(db, str(lef))
        if odb.read_def(db.getTech(), str(path)) is None:
            fail(f"cannot read {path}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return chip.getBlock()


def physical_only(master):
    if master.getType() in PHYSICAL_TYPES:
        return True
    return all(mterm.getSigType() in ("POWER", "GROUND") for mterm in master.getMTerms())


def main():
    if len(sys.argv) != 2:
        fail("usage: openroad -python scripts/cell_mix.py DESIGN.odb|DESIGN.def")
    path = Path(sys.argv[1])
    if not path.is_file():
        fail(f"{path} does not exist")
    block = load(path)
    dbu = block.getDbUnitsPerMicron()

    # Classify
    flavours = Counter()
    excluded = Counter()
    unknown = set()
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
            continue
        if physical_only(master):
            excluded[master.getType()] += 1
            continue
        found = VT_SUFFIX.search(master.getName())
        if found is None:
            unknown.add(master.getName())
            continue
        flavours[FLAVOURS[found.group(1)]] += 1
        cell_area += area
    if unknown:
        fail(f"no threshold flavour in the names {', '.join(sorted(unknown)[:8])}")
    counted = sum(flavours.values())
    if counted == 0:
        fail(f"{path} holds no standard cell")

    # Report
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    free_area = core_area - macro_area
    if free_area <= 0:
        fail(f"core area {core_area:.1f} um2 leaves no room beside {macro_area:.1f} um2 of macros")
    utilization = 100 * cell_area / free_area
    slvt = 100 * flavours["SLVT"] / counted

    print(f"INFO  {counted} standard cells counted: logic, flops, clock gates, buffers and tie cells")
    print(f"INFO  {sum(excluded.values())} physical-only cells not counted: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(excluded.items())) if excluded else
          "INFO  no physical-only cells")
    print(f"{'':6}{'flavour':<8} {'cells':>8} {'share':>8}")
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"{'':6}{flavour:<8} {flavours[flavour]:>8} {100 * flavours[flavour] / counted:>7.2f}%")
    print(f"INFO  utilization {utilization:.2f}%: {cell_area:.1f} um2 of counted cells over "
          f"{core_area:.1f} um2 of core less {macro_area:.1f} um2 of macros")
    passed = slvt <= SLVT_LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'}  SLVT {slvt:.2f}% of cells ({flavours['SLVT']} of {counted}), "
          f"limit {SLVT_LIMIT_PCT}%")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
