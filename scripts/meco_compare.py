# ============================================================================
# meco_compare.py    Metal-only ECO: cells, spares and wires changed
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import odb

SPARE = re.compile(r"^spare_\d+_")
SUPPLY = ("POWER", "GROUND")

parser = argparse.ArgumentParser()
parser.add_argument("before", type=Path)
parser.add_argument("after", type=Path)
parser.add_argument("--out", type=Path, default=Path("build/meco/meco_changes.rst"))
args = parser.parse_args()

failures = 0
checks = []


def verdict(name, passed, figure):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}")
    checks.append((name, "pass" if passed else "FAIL", figure))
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
    return db, db.getChip().getBlock()


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def literal(name):
    return f"``{name}``" if name else "none"


before_db, before = load(args.before)
after_db, after = load(args.after)
dbu = before.getDbUnitsPerMicron()

# ----------------------------------------------------------------------------
# Cells, fill and taps included
# ----------------------------------------------------------------------------

def placement(block):
    return {inst.getName(): inst for inst in block.getInsts()}


insts_before = placement(before)
insts_after = placement(after)
added = sorted(insts_after.keys() - insts_before.keys())
removed = sorted(insts_before.keys() - insts_after.keys())
resized = []
moved = []
for name in sorted(insts_before.keys() & insts_after.keys()):
    old, new = insts_before[name], insts_after[name]
    if old.getMaster().getName() != new.getMaster().getName():
        resized.append((name, f"{old.getMaster().getName()} to {new.getMaster().getName()}"))
    if old.getLocation() != new.getLocation() or old.getOrient() != new.getOrient():
        x0, y0 = old.getLocation()
        x1, y1 = new.getLocation()
        moved.append((name, f"({x0 / dbu:.3f}, {y0 / dbu:.3f}) {old.getOrient()} to "
                            f"({x1 / dbu:.3f}, {y1 / dbu:.3f}) {new.getOrient()}"))


def first(items):
    if not items:
        return ""
    item = items[0]
    return f", first {item if isinstance(item, str) else ' '.join(item)}"


verdict("cells added", not added, f"{len(added)}{first(added)}")
verdict("cells removed", not removed, f"{len(removed)}{first(removed)}")
verdict("cells resized", not resized, f"{len(resized)}{first(resized)}")
verdict("cells moved", not moved, f"{len(moved)}{first(moved)}")

# ----------------------------------------------------------------------------
# Outline, pins and power wiring
# ----------------------------------------------------------------------------

def pins(block):
    shapes = {}
    for bterm in block.getBTerms():
        shapes[bterm.getName()] = sorted((shape.getTechLayer().getName(), box(shape))
                                         for bpin in bterm.getBPins() for shape in bpin.getBoxes())
    return shapes


def special_wiring(block):
    shapes = Counter()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    shapes[(net.getName(), "via", via.getName(), box(sbox))] += 1
                else:
                    shapes[(net.getName(), sbox.getTechLayer().getName(), box(sbox))] += 1
    return shapes


outline_same = box(before.getDieArea()) == box(after.getDieArea()) \
    and box(before.getCoreArea()) == box(after.getCoreArea())
pins_before, pins_after = pins(before), pins(after)
pin_changes = sorted(name for name in pins_before.keys() | pins_after.keys()
                     if pins_before.get(name) != pins_after.get(name))
verdict("outline and pins unchanged", outline_same and not pin_changes,
        f"outline {'same' if outline_same else 'changed'}, {len(pin_changes)} pins changed"
        f"{first(pin_changes)}")
power_changes = special_wiring(before)
power_changes.subtract(special_wiring(after))
power_changed = sum(abs(count) for count in power_changes.values())
verdict("power wiring unchanged", power_changed == 0, f"{power_changed} shapes differ")

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

def connections(inst):
    return {iterm.getMTerm().getName(): (iterm.getNet().getName() if iterm.getNet() else None)
            for iterm in inst.getITerms() if iterm.getSigType() not in SUPPLY}


# A spare counts as used when any of its pins is on another net than in the
# database before the ECO. Spare flops already drive their chain neighbour,
# so an output with a net does not make them used.
spares = defaultdict(lambda: [0, 0])
used = []
reconnected = []
for name in sorted(insts_before.keys() & insts_after.keys()):
    old, new = connections(insts_before[name]), connections(insts_after[name])
    master = insts_after[name].getMaster().getName()
    if SPARE.match(name):
        spares[master][0] += 1
        if old != new:
            spares[master][1] += 1
            used.append((name, master, new))
    else:
        for pin in sorted(old.keys() | new.keys()):
            if old.get(pin) != new.get(pin):
                reconnected.append((f"{name}/{pin}", old.get(pin), new.get(pin)))

print(f"INFO  spares used: {len(used)} of {sum(total for total, _ in spares.values())}"
      + "".join(f", {count} {master}" for master, (_, count) in sorted(spares.items()) if count))
print(f"INFO  pins of other cells reconnected: {len(reconnected)}")

# ----------------------------------------------------------------------------
# Signal wires
# ----------------------------------------------------------------------------

tech = before_db.getTech()
lowest_level = min(layer.getNumber() for layer in tech.getLayers()
                   if layer.getType() == "ROUTING" and layer.getRoutingLevel() == 1)
lowest_cut = min(layer.getNumber() for layer in tech.getLayers()
                 if layer.getType() == "CUT" and layer.getNumber() > lowest_level)
cut_layers = {}


def via_cut(via):
    name = via.getName()
    if name not in cut_layers:
        cuts = {shape.getTechLayer() for shape in via.getBoxes()
                if shape.getTechLayer() is not None and shape.getTechLayer().getType() == "CUT"}
        if len(cuts) != 1:
            fail(f"via {name} has {len(cuts)} cut layers")
        cut_layers[name] = cuts.pop()
    return cut_layers[name]


path_shape = odb.dbWirePathShape()
path = odb.dbWirePath()
walker = odb.dbWirePathItr()
decoder = odb.dbWireDecoder()

# Opcodes of the wire encoding. The path walker leaves out the router's
# patches, and the decoder gives their layer and reference point but not
# their offsets, which are read from the encoding itself.
RECT_OPCODE = 14
OPCODE_MASK = 0x1F


def encoding(net):
    wire = net.getWire()
    if wire is None:
        return None
    count = wire.length()
    return hash((tuple(wire.getOpcode(i) for i in range(count)), tuple(wire.getData(i) for i in range(count))))


def patches(net, wire):
    offsets = [tuple(wire.getData(i + k) for k in range(4)) for i in range(wire.length())
               if wire.getOpcode(i) & OPCODE_MASK == RECT_OPCODE]
    if not offsets:
        return []
    places = []
    point = None
    decoder.begin(wire)
    operation = decoder.next()
    while operation != decoder.END_DECODE:
        if operation == decoder.POINT:
            point = tuple(decoder.getPoint())
        elif operation == decoder.POINT_EXT:
            point = tuple(decoder.getPoint_ext()[:2])
        elif operation in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            point = None
        elif operation == decoder.RECT:
            places.append((decoder.getLayer(), point))
        operation = decoder.next()
    if len(places) != len(offsets) or any(layer is None or point is None for layer, point in places):
        fail(f"patches of net {net.getName()} cannot be placed ({len(offsets)} in the encoding, "
             f"{len(places)} decoded)")
    return [("patch", layer.getName(), (x + dx1, y + dy1, x + dx2, y + dy2))
            for (layer, (x, y)), (dx1, dy1, dx2, dy2) in zip(places, offsets)]


def wire_shapes(net):
    wire = net.getWire() if net is not None else None
    shapes = Counter()
    if wire is None:
        return shapes
    walker.begin(wire)
    while walker.getNextPath(path):
        while walker.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes[("via", via.getName(), box(shape))] += 1
            else:
                shapes[("wire", shape.getTechLayer().getName(), box(shape))] += 1
    shapes.update(patches(net, wire))
    return shapes


# Nets whose encoding differs are decoded, and count as rerouted when their
# shapes differ. A net in one database only counts too.
encodings_before = {net.getName(): encoding(net) for net in before.getNets() if not net.isSpecial()}
encodings_after = {net.getName(): encoding(net) for net in after.getNets() if not net.isSpecial()}
rerouted = []
changes = {}
for name in sorted(encodings_before.keys() | encodings_after.keys()):
    if name in encodings_before and name in encodings_after \
            and encodings_before[name] == encodings_after[name]:
        continue
    shapes_before = wire_shapes(before.findNet(name))
    shapes_after = wire_shapes(after.findNet(name))
    if name in encodings_before and name in encodings_after and shapes_before == shapes_after:
        continue
    rerouted.append(name)
    changes[name] = (shapes_after - shapes_before, shapes_before - shapes_after)
new_nets = [name for name in rerouted if name not in encodings_before]

layers = {layer.getName(): layer for layer in tech.getLayers()}


def layer_order(name):
    return layers[name].getNumber()


vias = {via.getName(): via for via in tech.getVias()}
vias.update({via.getName(): via for block in (before, after) for via in block.getVias()})
wire_added = Counter()
wire_removed = Counter()
patches_added = Counter()
patches_removed = Counter()
vias_added = Counter()
vias_removed = Counter()
low_changes = []
for name, (more, less) in changes.items():
    for shapes, wire_total, patch_total, via_total in ((more, wire_added, patches_added, vias_added),
                                                       (less, wire_removed, patches_removed, vias_removed)):
        for (kind, layer_name, (x0, y0, x1, y1)), count in shapes.items():
            if kind == "via":
                layer = via_cut(vias[layer_name])
                via_total[layer.getName()] += count
            elif kind == "patch":
                layer = layers[layer_name]
                patch_total[layer_name] += count
            else:
                layer = layers[layer_name]
                # The segment box carries the half-width extensions at
                # both ends, so the long side less the short side is the
                # centre-line length.
                width, height = x1 - x0, y1 - y0
                wire_total[layer_name] += count * (max(width, height) - min(width, height)) / dbu
            if layer.getNumber() < lowest_cut:
                low_changes.append((name, layer.getName()))

wire_layers = sorted(wire_added.keys() | wire_removed.keys() | patches_added.keys() | patches_removed.keys(),
                     key=layer_order)
via_layers = sorted(vias_added.keys() | vias_removed.keys(), key=layer_order)
print(f"INFO  nets rerouted: {len(rerouted)}, of them new: {len(new_nets)}")
for layer_name in wire_layers:
    print(f"INFO  {layer_name:5s} wire added {wire_added[layer_name]:10.2f} um, "
          f"removed {wire_removed[layer_name]:10.2f} um, patches added {patches_added[layer_name]}, "
          f"removed {patches_removed[layer_name]}")
for layer_name in via_layers:
    print(f"INFO  {layer_name:5s} vias added {vias_added[layer_name]:8d}, removed {vias_removed[layer_name]:8d}")
lowest_name = next(layer.getName() for layer in tech.getLayers() if layer.getNumber() == lowest_cut)
verdict(f"wiring below {lowest_name} unchanged", not low_changes,
        f"{len(low_changes)} shapes changed"
        + (f", first on {low_changes[0][1]} of net {low_changes[0][0]}" if low_changes else ""))

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

def table(target, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    target.write(f"{rule}\n{'  '.join(f'{cell:{width}s}' for cell, width in zip(header, widths)).rstrip()}\n{rule}\n")
    for row in rows:
        target.write("  ".join(f"{str(cell):{width}s}" for cell, width in zip(row, widths)).rstrip() + "\n")
    target.write(f"{rule}\n\n")


args.out.parent.mkdir(parents=True, exist_ok=True)
before_name = f"{args.before.parent.name}/{args.before.name}"
after_name = f"{args.after.parent.name}/{args.after.name}"
with open(args.out, "w") as target:
    target.write("Metal-only ECO changes\n======================\n\n")
    target.write(f"The database ``{after_name}`` is compared with ``{before_name}``. "
                 f"A metal-only change adds, removes, resizes and moves no cell, fill and taps "
                 f"included, and changes no wire below {lowest_name}.\n\n")

    target.write("Checks\n------\n\nThe checks below decide whether the change is metal-only.\n\n")
    table(target, ("Check", "Result", "Figure"), checks)

    target.write("Spare cells\n-----------\n\n")
    target.write("The spare cells are counted below by master, with those that the change uses. "
                 "A spare is used when any of its pins is on another net than before.\n\n")
    table(target, ("Master", "Spares", "Used"),
          [(master, total, count) for master, (total, count) in sorted(spares.items())]
          + [("all", sum(total for total, _ in spares.values()), len(used))])
    if used:
        target.write("The used spares are listed below with the nets on their pins.\n\n")
        table(target, ("Instance", "Master", "Pins"),
              [(literal(name), master, ", ".join(f"{pin} {literal(net)}" for pin, net in sorted(pins.items())))
               for name, master, pins in used])
    if reconnected:
        target.write("The pins of other cells that the change moves to another net are listed below.\n\n")
        table(target, ("Pin", "Before", "After"),
              [(literal(pin), literal(old), literal(new)) for pin, old, new in reconnected])

    target.write("Wires\n-----\n\n")
    target.write(f"Routed wire and the router's patches are counted below by layer, as added to "
                 f"and removed from the {len(rerouted)} rerouted nets ({len(new_nets)} of them new).\n\n")
    table(target, ("Layer", "Wire added (um)", "Wire removed (um)", "Patches added", "Patches removed"),
          [(name, f"{wire_added[name]:.2f}", f"{wire_removed[name]:.2f}", patches_added[name],
            patches_removed[name]) for name in wire_layers]
          or [("none", "0.00", "0.00", 0, 0)])
    target.write("Vias are counted below by cut layer.\n\n")
    table(target, ("Cut layer", "Added", "Removed"),
          [(name, vias_added[name], vias_removed[name]) for name in via_layers]
          or [("none", 0, 0)])
    if rerouted:
        target.write("The rerouted nets are listed below.\n\n")
        table(target, ("Net", "Wires"),
              [(literal(name), "new net" if name not in encodings_before
                else "net removed" if name not in encodings_after else "changed")
               for name in rerouted])
print(f"INFO  change list written to {args.out}")

print(f"meco_compare: {failures} failures")
sys.exit(1 if failures else 0)
