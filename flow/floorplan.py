# ============================================================================
# floorplan.py    Outline, macro rows, pins and keep-outs
# ============================================================================

import math
import re
import sys

import odb

UTILIZATION    = 0.48
ASPECT         = 1.5
MARGIN         = 2.16
GRID_X         = 0.432
GRID_Y         = 2.16

CHANNEL        = 14.0
SIDE_CLEARANCE = 2.0
SOUTH_STRIP    = 20.0
TAG_DROP       = 4.0
HALO           = 2.0
MIN_BANK_GAP   = 8.0

DATA_MACRO = "fakeram_256x128"
TAG_MACRO  = "fakeram7_128x64"

EDGE_PREFIXES = [
    ("west", ("tx_",)),
    ("east", ("rx_",)),
    ("south", ("m_axi_",)),
    ("north", ("sched_hint_", "parse_hint_", "s_axil_", "scan_",
               "core_rst_n", "ctl_rst_n", "host_rst_n")),
]
EDGE_LAYERS = {"west": ("M4", "M6"), "east": ("M4", "M6"),
               "north": ("M5", "M7"), "south": ("M5", "M7")}

CLOCK_PORTS   = ("core_clk", "ctl_clk")
CLOCK_LAYER   = "M6"
CLOCK_SPACING = 1.0


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    sys.exit(1)


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        fail(f"cannot read {path}")
    return db, db.getChip().getBlock()


def snap(value, grid, direction=0):
    steps = value / grid
    if direction > 0:
        steps = math.ceil(steps - 1e-9)
    elif direction < 0:
        steps = math.floor(steps + 1e-9)
    else:
        steps = round(steps)
    return steps * grid


def indices(name):
    return [int(number) for number in re.findall(r"\[(\d+)\\?\]", name)]


def bank_of(name):
    found = re.search(r"bank[^.\[/]*\\?\[(\d+)\\?\]", name) or \
        re.search(r"bank_?(\d+)", name)
    if found:
        return int(found.group(1))
    numbers = indices(name)
    if not numbers:
        fail(f"no bank index in {name}")
    return numbers[0]


def slot_of(name):
    numbers = indices(name)
    if len(numbers) < 2:
        fail(f"no macro index in {name}")
    return numbers[-1]


# ----------------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------------

def size(synth_odb, area_file):
    db, block = load(synth_odb)
    dbu = block.getDbUnitsPerMicron()
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area

    core_area = (cell_area + macro_area) / UTILIZATION
    width = snap(math.sqrt(core_area / ASPECT), GRID_X)
    height = snap(width * ASPECT, GRID_Y)
    die_width = width + 2 * MARGIN
    die_height = height + 2 * MARGIN

    with open(area_file, "w") as out:
        out.write(f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}\n")
        out.write(f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} "
                  f"{MARGIN + width:.3f} {MARGIN + height:.3f}\n")

    print(f"floorplan: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2")
    print(f"floorplan: core {width:.3f} x {height:.3f} um, "
          f"utilization {100 * (cell_area + macro_area) / (width * height):.2f}%")


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

def place_bank(macros, start, y, dbu, grid):
    width = macros[0].getMaster().getWidth()
    channel = int(CHANNEL * dbu)
    x = start
    for slot, inst in enumerate(macros):
        orient = "MY" if slot % 2 == 0 else "R0"
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        x += width + (channel if slot % 2 == 0 else 0)
        x = snap(x, grid, 1)
    return x


def bank_width(count, width, dbu, grid):
    x = 0
    for slot in range(count):
        x += width + (int(CHANNEL * dbu) if slot % 2 == 0 else 0)
        x = snap(x, grid, 1)
    return x


def place_macros(block, dbu):
    core = block.getCoreArea()
    site = block.getRows()[0].getSite().getWidth()
    track = block.getDataBase().getTech().findLayer("M4").getPitch()

    banks = {}
    tags = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == DATA_MACRO:
            bank = bank_of(inst.getName())
            banks.setdefault(bank, []).append(inst)
        elif master == TAG_MACRO:
            tags.append(inst)
        elif inst.getMaster().isBlock():
            fail(f"unexpected macro {inst.getName()} ({master})")
    if sorted(banks) != list(range(len(banks))) or len(banks) not in (3, 4):
        fail(f"banks found: {sorted(banks)}")
    for bank, macros in banks.items():
        macros.sort(key=lambda inst: slot_of(inst.getName()))
        if len(macros) != 4:
            fail(f"bank {bank} has {len(macros)} macros")
    if len(tags) != 2:
        fail(f"{len(tags)} tag macros found")
    tags.sort(key=lambda inst: indices(inst.getName()) or [0])

    macro_width = banks[0][0].getMaster().getWidth()
    macro_height = banks[0][0].getMaster().getHeight()
    span = bank_width(4, macro_width, dbu, site)
    clearance = snap(int(SIDE_CLEARANCE * dbu), site, 1)
    west = core.xMin() + clearance
    east = snap(core.xMax() - clearance - span, site, -1)
    west_end = west + span
    gap = east - west_end
    if gap < MIN_BANK_GAP * dbu:
        fail(f"bank gap {gap / dbu:.2f} um is below {MIN_BANK_GAP} um")

    north = core.yMax() - macro_height
    south = snap(core.yMin() + int(SOUTH_STRIP * dbu), track, 1)
    if north % track:
        fail("north macro row is off the M4 track grid")

    rows = {0: (west, north), 1: (east, north), 2: (west, south), 3: (east, south)}
    for bank, macros in banks.items():
        x, y = rows[bank]
        place_bank(macros, x, y, dbu, site)

    # Tags face each other across one channel, centred under the north gap
    tag_width = tags[0].getMaster().getWidth()
    tag_height = tags[0].getMaster().getHeight()
    centre = (west_end + east) // 2
    channel = int(CHANNEL * dbu)
    tag_y = snap(north - int(TAG_DROP * dbu) - tag_height, track, -1)
    tags[0].setOrient("MY")
    tags[0].setLocation(snap(centre - channel // 2 - tag_width, site, -1), tag_y)
    tags[1].setOrient("R0")
    tags[1].setLocation(snap(centre + channel // 2, site, 1), tag_y)
    for inst in tags:
        inst.setPlacementStatus("FIRM")

    halo = int(HALO * dbu)
    for macros in list(banks.values()) + [tags]:
        for inst in macros:
            odb.dbBox_create(inst, halo, halo, halo, halo)

    # Soft blockages over the gaps between banks
    # Logic placed in a gap pulls the inner channels' read and write data
    # across the neighbouring macros, where M6 is the only free horizontal
    # layer (run pass-1 overflowed there).
    for row_y in (south, north):
        gap_blockage = odb.dbBlockage_create(block, west_end + halo, row_y,
                                             east - halo, row_y + macro_height)
        gap_blockage.setSoft()

    print(f"floorplan: bank span {span / dbu:.3f} um, north gap {gap / dbu:.3f} um, "
          f"side clearance {clearance / dbu:.3f} um")
    return {"centre_band": (south + macro_height, north),
            "north_gap": (west_end, east)}


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def edge_of(name):
    if name in CLOCK_PORTS:
        return "clock"
    for edge, prefixes in EDGE_PREFIXES:
        if name.startswith(prefixes):
            return edge
    fail(f"port {name} has no edge")


def port_key(name):
    base = re.sub(r"\[\d+\]$", "", name)
    bit = re.search(r"\[(\d+)\]$", name)
    return (base, int(bit.group(1)) if bit else 0)


def tracks(block, layer, vertical):
    grid = block.findTrackGrid(layer)
    if grid is None:
        fail(f"no tracks on {layer.getName()}")
    return list(grid.getGridX() if vertical else grid.getGridY())


def slots(block, tech, layers, vertical, low, high, skip=None):
    found = []
    for name in layers:
        layer = tech.findLayer(name)
        for position in tracks(block, layer, vertical)[::2]:
            if low <= position <= high and not (skip and skip[0] <= position <= skip[1]):
                found.append((position, layer))
    return sorted(found, key=lambda slot: slot[0])


def spread(ports, candidates, edge):
    if len(ports) > len(candidates):
        fail(f"{len(ports)} pins do not fit {len(candidates)} slots on the {edge} edge")
    if len(ports) == 1:
        return [candidates[len(candidates) // 2]]
    step = (len(candidates) - 1) / (len(ports) - 1)
    return [candidates[round(index * step)] for index in range(len(ports))]


def draw_pin(bterm, layer, edge, position, die):
    for pin in bterm.getBPins():
        odb.dbBPin_destroy(pin)
    width = layer.getWidth()
    length = 10 * width
    half = width // 2
    if edge == "west":
        box = (die.xMin(), position - half, die.xMin() + length, position + half)
    elif edge == "east":
        box = (die.xMax() - length, position - half, die.xMax(), position + half)
    elif edge == "south":
        box = (position - half, die.yMin(), position + half, die.yMin() + length)
    else:
        box = (position - half, die.yMax() - length, position + half, die.yMax())
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


def place_pins(block, tech, dbu, bands):
    die = block.getDieArea()
    core = block.getCoreArea()
    groups = {"west": [], "east": [], "north": [], "south": [], "clock": []}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        groups[edge_of(bterm.getName())].append(bterm)
    for ports in groups.values():
        ports.sort(key=lambda bterm: port_key(bterm.getName()))

    # Clocks in the middle of the west edge, on the trunk layer
    middle = (die.yMin() + die.yMax()) // 2
    spacing = int(CLOCK_SPACING * dbu)
    clock_slots = slots(block, tech, (CLOCK_LAYER,), False, middle - 2 * spacing, middle + 2 * spacing)
    for index, bterm in enumerate(groups["clock"]):
        wanted = middle + (index - (len(groups["clock"]) - 1) / 2) * spacing
        position, layer = min(clock_slots, key=lambda slot: abs(slot[0] - wanted))
        draw_pin(bterm, layer, "west", position, die)
    keep_clear = (middle - 2 * spacing, middle + 2 * spacing)

    # Engines on the centre band of their side
    low, high = bands["centre_band"]
    for edge in ("west", "east"):
        candidates = slots(block, tech, EDGE_LAYERS[edge], False, low, high,
                           keep_clear if edge == "west" else None)
        for bterm, (position, layer) in zip(groups[edge], spread(groups[edge], candidates, edge)):
            draw_pin(bterm, layer, edge, position, die)

    # Host AXI4 along the whole south edge
    candidates = slots(block, tech, EDGE_LAYERS["south"], True, core.xMin(), core.xMax())
    for bterm, (position, layer) in zip(groups["south"], spread(groups["south"], candidates, "south")):
        draw_pin(bterm, layer, "south", position, die)

    # North pins as close to the gap between banks 0 and 1 as they fit
    gap_centre = sum(bands["north_gap"]) // 2
    candidates = slots(block, tech, EDGE_LAYERS["north"], True, core.xMin(), core.xMax())
    candidates.sort(key=lambda slot: abs(slot[0] - gap_centre))
    candidates = sorted(candidates[:2 * len(groups["north"])], key=lambda slot: slot[0])
    for bterm, (position, layer) in zip(groups["north"], spread(groups["north"], candidates, "north")):
        draw_pin(bterm, layer, "north", position, die)

    counts = ", ".join(f"{edge} {len(ports)}" for edge, ports in groups.items())
    print(f"floorplan: pins {counts}")


def place(floorplan_odb, macro_odb):
    db, block = load(floorplan_odb)
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    bands = place_macros(block, dbu)
    place_pins(block, tech, dbu, bands)
    odb.write_db(db, macro_odb)


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("size", "place"):
        fail("usage: floorplan.py size SYNTH_ODB AREA_MK | place FLOORPLAN_ODB MACRO_ODB")
    if sys.argv[1] == "size":
        size(sys.argv[2], sys.argv[3])
    else:
        place(sys.argv[2], sys.argv[3])
