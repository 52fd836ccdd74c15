# ============================================================================
# eco_compare.py    Kit-update ECO: what changed between two databases
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import odb

CHANGED_LIMIT_PCT = 5.0          # the specification's share of instances
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
VT_SUFFIX = re.compile(r"_(R|L|SL)$")

parser = argparse.ArgumentParser()
parser.add_argument("before", type=Path)
parser.add_argument("after", type=Path)
parser.add_argument("--banned", type=Path, default=Path("build/kit/banned.txt"))
parser.add_argument("--out", type=Path, default=Path("build/eco/eco_changes.rst"))
args = parser.parse_args()

failures = 0


def verdict(passed, message):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {message}")
    failures += not passed


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def load(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None:
        fail(f"cannot read {path}")
    return db.getChip().getBlock()


def is_physical(master):
    return any(master.getType().startswith(kind) for kind in PHYSICAL_TYPES)


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def pin_shapes(bterm):
    shapes = []
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            shapes.append((shape.getTechLayer().getName(), box(shape)))
    return bterm.getIoType(), sorted(shapes)


if not args.banned.is_file():
    fail(f"{args.banned} does not exist (run scripts/kit_update.py)")
banned = set(args.banned.read_text().split())
if not banned:
    fail(f"{args.banned} names no master")

before = load(args.before)
after = load(args.after)

# ----------------------------------------------------------------------------
# Outline, pins and macros
# ----------------------------------------------------------------------------

verdict(box(before.getDieArea()) == box(after.getDieArea())
        and box(before.getCoreArea()) == box(after.getCoreArea()),
        "die and core outline unchanged")

pins_before = {bterm.getName(): pin_shapes(bterm) for bterm in before.getBTerms()}
pins_after = {bterm.getName(): pin_shapes(bterm) for bterm in after.getBTerms()}
pin_changes = sorted(name for name in pins_before.keys() | pins_after.keys()
                     if pins_before.get(name) != pins_after.get(name))
verdict(not pin_changes,
        f"{len(pins_before)} pins unchanged" if not pin_changes
        else f"{len(pin_changes)} pins changed, first {pin_changes[0]}")


def macros(block):
    return {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
            for inst in block.getInsts() if inst.getMaster().isBlock()}


macros_before = macros(before)
macros_after = macros(after)
macro_changes = sorted(name for name in macros_before.keys() | macros_after.keys()
                       if macros_before.get(name) != macros_after.get(name))
verdict(not macro_changes,
        f"{len(macros_before)} macros unchanged" if not macro_changes
        else f"{len(macro_changes)} macros changed, first {macro_changes[0]}")

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

left = Counter(inst.getMaster().getName() for inst in after.getInsts()
               if inst.getMaster().getName() in banned)
verdict(not left, f"{sum(left.values())} banned instances in {args.after.name}"
        + "".join(f", {count} {name}" for name, count in sorted(left.items())))

# Each instance counts once, under the first kind that applies. Fill, taps
# and other physical cells are left out on both sides.
cells_before = {inst.getName(): inst for inst in before.getInsts()
                if not inst.getMaster().isBlock() and not is_physical(inst.getMaster())}
cells_after = {inst.getName(): inst for inst in after.getInsts()
               if not inst.getMaster().isBlock() and not is_physical(inst.getMaster())}

kinds = Counter()
for name, old in cells_before.items():
    new = cells_after.get(name)
    old_master = old.getMaster().getName()
    if new is None:
        kinds["removed"] += 1
        continue
    new_master = new.getMaster().getName()
    if old_master != new_master:
        if old_master in banned:
            kinds["banned master replaced"] += 1
        elif VT_SUFFIX.sub("", old_master) == VT_SUFFIX.sub("", new_master):
            kinds["threshold voltage swapped"] += 1
        else:
            kinds["resized or re-mastered"] += 1
    elif new.getLocation() != old.getLocation() or new.getOrient() != old.getOrient():
        kinds["moved"] += 1
kinds["added"] = sum(1 for name in cells_after if name not in cells_before)

changed = sum(count for kind, count in kinds.items() if kind != "banned master replaced")
share = 100.0 * changed / len(cells_before)
verdict(share < CHANGED_LIMIT_PCT,
        f"{changed} of {len(cells_before)} instances changed beyond the banned ones "
        f"({share:.2f}%, limit {CHANGED_LIMIT_PCT:.0f}%)")

# ----------------------------------------------------------------------------
# Signal nets
# ----------------------------------------------------------------------------

# A net's detailed wires count as unchanged when their length and number of
# wire elements are the same in both databases. This is information for the
# change list and has no limit.
def wire_signatures(block):
    signatures = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        signatures[net.getName()] = None if wire is None else (wire.getLength(), wire.count())
    return signatures


wires_before = wire_signatures(before)
wires_after = wire_signatures(after)
net_kinds = Counter()
for name, signature in wires_before.items():
    if name not in wires_after:
        net_kinds["removed"] += 1
    elif wires_after[name] == signature:
        net_kinds["wires unchanged"] += 1
    else:
        net_kinds["wires changed"] += 1
net_kinds["added"] = sum(1 for name in wires_after if name not in wires_before)
print(f"INFO  signal nets of {args.before.name}: {len(wires_before)}; "
      + ", ".join(f"{kind} {net_kinds[kind]}" for kind in
                  ("wires unchanged", "wires changed", "removed", "added")))

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

rows = [(kind, kinds[kind]) for kind in ("banned master replaced", "threshold voltage swapped",
                                         "resized or re-mastered", "added", "removed", "moved")]
rows.append(("changed beyond the banned ones", f"{changed} ({share:.2f}%)"))
width = max(len(kind) for kind, _ in rows)
rule = f"{'=' * width}  {'=' * 16}"
args.out.parent.mkdir(parents=True, exist_ok=True)
with open(args.out, "w") as target:
    target.write("ECO changes\n===========\n\n")
    before_name = f"{args.before.parent.name}/{args.before.name}"
    after_name = f"{args.after.parent.name}/{args.after.name}"
    target.write(f"The instances of ``{before_name}`` (pre-update) that ``{after_name}`` (kit update) "
                 f"changes are counted below by kind, out of {len(cells_before)} instances without "
                 f"fill and taps.\n\n")
    target.write(f"{rule}\n{'Kind':{width}s}  {'Instances':>16s}\n{rule}\n")
    for kind, count in rows:
        target.write(f"{kind:{width}s}  {count!s:>16s}\n")
    target.write(f"{rule}\n")
    net_rows = [(kind, net_kinds[kind]) for kind in
                ("wires unchanged", "wires changed", "removed", "added")]
    target.write(f"\nThe {len(wires_before)} signal nets of the pre-update database are counted "
                 f"below by whether their detailed wires (length and number of wire elements) "
                 f"differ in the kit-update database; the nets that the update adds are counted "
                 f"apart.\n\n")
    target.write(f"{rule}\n{'Signal nets':{width}s}  {'Nets':>16s}\n{rule}\n")
    for kind, count in net_rows:
        target.write(f"{kind:{width}s}  {count!s:>16s}\n")
    target.write(f"{rule}\n")
print(f"INFO  change list written to {args.out}")

print(f"eco_compare: {failures} failures")
sys.exit(1 if failures else 0)
