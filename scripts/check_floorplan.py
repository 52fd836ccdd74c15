# ============================================================================
# check_floorplan.py    Floorplan, pin and scan targets on a placed block
# ============================================================================

import re
import sys

import odb

UTILIZATION           = 48.0
UTILIZATION_TOLERANCE = 1.0
ASPECT                = 1.5
ASPECT_TOLERANCE      = 0.001
MIN_HALO              = 1.0
CHANNEL               = 14.0
CHANNEL_TOLERANCE     = 0.2
SOUTH_STRIP           = 20.0
STRIP_TOLERANCE       = 0.2
CLOCK_WINDOW          = 5.0
CHAINS                = 16
CONTROL_CHAIN         = 15
ROUTING_LAYERS        = ("M2", "M7")

EDGES = [
    ("west", ("tx_",), ("M4", "M6")),
    ("east", ("rx_",), ("M4", "M6")),
    ("south", ("m_axi_",), ("M5", "M7")),
    ("north", ("sched_hint_", "parse_hint_", "s_axil_", "scan_",
               "core_rst_n", "ctl_rst_n", "host_rst_n"), ("M5", "M7")),
    ("west", ("core_clk", "ctl_clk"), ("M4", "M6")),
]

failures = 0


def report(passed, name, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
    if not passed:
        failures += 1


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        print(f"FAIL  cannot read {path}")
        sys.exit(1)
    return db.getChip().getBlock()


def indices(name):
    return [int(number) for number in re.findall(r"\[(\d+)\\?\]", name)]


def bank_of(name):
    found = re.search(r"bank[^.\[/]*\\?\[(\d+)\\?\]", name) or re.search(r"bank_?(\d+)", name)
    return int(found.group(1)) if found else indices(name)[0]


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

def check_outline(block, synth_block, dbu):
    die = block.getDieArea()
    width = die.dx() / dbu
    height = die.dy() / dbu
    aspect = height / width
    report(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "aspect",
           f"die {width:.3f} x {height:.3f} um, height/width {aspect:.4f} "
           f"(target {ASPECT} +/- {ASPECT_TOLERANCE})")

    synthesized = sum(area(inst.getMaster(), dbu) for inst in synth_block.getInsts())
    core = block.getCoreArea()
    utilization = 100 * synthesized / (core.dx() / dbu * core.dy() / dbu)
    report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
           f"{utilization:.2f}% of macros and synthesized cells at floorplan "
           f"(target {UTILIZATION} +/- {UTILIZATION_TOLERANCE})")

    placed = sum(area(inst.getMaster(), dbu) for inst in block.getInsts()
                 if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    print(f"INFO  {'placed utilization':<24} {100 * placed / (core.dx() / dbu * core.dy() / dbu):.2f}% "
          f"including scan, taps and repair")


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

def check_macros(block, dbu):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    banks = {}
    tags = []
    for inst in macros:
        if inst.getMaster().getName() == "fakeram_256x128":
            banks.setdefault(bank_of(inst.getName()), []).append(inst)
        else:
            tags.append(inst)

    halos = [inst.getHalo() for inst in macros]
    thin = [inst.getName() for inst, halo in zip(macros, halos)
            if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < MIN_HALO * dbu]
    report(not thin, "keep-outs", f"{len(macros) - len(thin)} of {len(macros)} macros "
           f"have a halo of at least {MIN_HALO} um" + (f", not {thin[:3]}" if thin else ""))

    north = core.yMax()
    south = core.yMin() + SOUTH_STRIP * dbu
    for bank, insts in sorted(banks.items()):
        insts.sort(key=lambda inst: inst.getBBox().xMin())
        orients = [inst.getOrient() for inst in insts]
        order = [indices(inst.getName())[-1] for inst in insts]
        if bank < 2:
            row_ok = all(inst.getBBox().yMax() == north for inst in insts)
            row = "flush with the north edge"
        else:
            row_ok = all(abs(inst.getBBox().yMin() - south) <= STRIP_TOLERANCE * dbu for inst in insts)
            row = f"{SOUTH_STRIP} um above the south edge"
        side_ok = (insts[0].getBBox().xMin() < core.xCenter()) == (bank % 2 == 0)
        channels = [(insts[index + 1].getBBox().xMin() - insts[index].getBBox().xMax()) / dbu
                    for index in (0, 2)]
        report(orients == ["MY", "R0", "MY", "R0"] and order == sorted(order), f"bank {bank} orientation",
               f"{' '.join(orients)}, macros {order} from west to east")
        report(row_ok and side_ok, f"bank {bank} row",
               f"{row}, {'west' if bank % 2 == 0 else 'east'} end")
        report(all(abs(channel - CHANNEL) <= CHANNEL_TOLERANCE for channel in channels),
               f"bank {bank} channels", " and ".join(f"{channel:.3f} um" for channel in channels))

    tags.sort(key=lambda inst: inst.getBBox().xMin())
    gap_west = max(inst.getBBox().xMax() for inst in banks[0])
    gap_east = min(inst.getBBox().xMin() for inst in banks[1])
    tag_centre = (tags[0].getBBox().xMax() + tags[1].getBBox().xMin()) / 2
    below = all(inst.getBBox().yMax() < min(m.getBBox().yMin() for m in banks[0]) for inst in tags)
    report([inst.getOrient() for inst in tags] == ["MY", "R0"] and below
           and gap_west <= tag_centre <= gap_east, "tag macros",
           f"{tags[0].getOrient()} {tags[1].getOrient()} facing, centred "
           f"{(tag_centre - (gap_west + gap_east) / 2) / dbu:+.3f} um from the north gap")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def check_pins(block, dbu):
    die = block.getDieArea()
    misplaced = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge, layers = next(((edge, layers) for edge, prefixes, layers in EDGES
                             if name.startswith(prefixes)), (None, ()))
        pins = bterm.getBPins()
        if edge is None or not pins:
            misplaced.append(f"{name} (no {'edge' if edge is None else 'pin'})")
            continue
        count += 1
        for pin in pins:
            for box in pin.getBoxes():
                touches = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                           "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
                layer = box.getTechLayer().getName()
                if not touches[edge] or layer not in layers:
                    misplaced.append(f"{name} ({layer})")
                if name in ("core_clk", "ctl_clk") and \
                        abs((box.yMin() + box.yMax()) / 2 - die.yCenter()) > CLOCK_WINDOW * dbu:
                    misplaced.append(f"{name} (away from the middle)")
    report(not misplaced, "pins", f"{count} pins on their interface edges and layers"
           + (f", misplaced {misplaced[:5]}" if misplaced else ""))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def clock_root(net, cache):
    start = net.getName()
    if start not in cache:
        root = ""
        for _ in range(64):
            ports = net.getBTerms()
            if ports:
                root = ports[0].getName()
                break
            inst = driver_of(net)
            if inst is None:
                break
            clock = inst.findITerm("CLK")
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            if clock is not None:
                net = clock.getNet()
            elif len(inputs) == 1:
                net = inputs[0].getNet()
            else:
                break
            if net is None:
                break
        cache[start] = root
    return cache[start]


def scan_loads(net):
    loads, ports = [], []
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                loads.append(inst)
            elif inst.getMaster().getName().startswith(("BUF", "HB", "INV")):
                output = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return loads, ports


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    report(not plain, "scan swap", f"{len(flops)} scan flops, {len(plain)} plain flops or latches")

    cache = {}
    enable_misses = [inst.getName() for inst in flops
                     if clock_root(inst.findITerm("SE").getNet(), cache) != "scan_en"]
    report(not enable_misses, "scan enable", f"{len(flops) - len(enable_misses)} SE pins on scan_en")

    chained = {}
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        members, clocks, ending = [], set(), None
        while net is not None and len(members) <= len(flops):
            loads, ports = scan_loads(net)
            if f"scan_out[{chain}]" in ports and not loads:
                ending = f"scan_out[{chain}]"
                break
            if len(loads) != 1:
                break
            flop = loads[0]
            members.append(flop)
            clocks.add(clock_root(flop.findITerm("CLK").getNet(), cache))
            net = flop.findITerm("QN").getNet()
        for flop in members:
            chained[flop.getName()] = chain
        expected = {"ctl_clk"} if chain == CONTROL_CHAIN else {"core_clk"}
        report(ending is not None and clocks == expected, f"chain {chain}",
               f"{len(members)} flops on {', '.join(sorted(clocks)) or 'no clock'}"
               + ("" if ending else ", does not reach scan_out"))

    control = [inst.getName() for inst in flops
               if clock_root(inst.findITerm("CLK").getNet(), cache) == "ctl_clk"]
    outside = [name for name in control if chained.get(name) != CONTROL_CHAIN]
    unchained = [inst.getName() for inst in flops if inst.getName() not in chained]
    report(not outside and not unchained, "chain coverage",
           f"{len(chained)} of {len(flops)} flops chained, {len(control)} ctl_clk flops all in "
           f"chain {CONTROL_CHAIN}" if not outside and not unchained else
           f"{len(unchained)} flops in no chain, {len(outside)} ctl_clk flops outside chain {CONTROL_CHAIN}")


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def check_settings(config):
    settings = {}
    with open(config) as lines:
        for line in lines:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    report(layers == ROUTING_LAYERS, "routing layers",
           f"{layers[0]} to {layers[1]} in {config} (target {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]})")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: check_floorplan.py PLACED_ODB SYNTH_ODB CONFIG_MK")
        sys.exit(1)
    block = load(sys.argv[1])
    dbu = block.getDbUnitsPerMicron()
    check_outline(block, load(sys.argv[2]), dbu)
    check_macros(block, dbu)
    check_pins(block, dbu)
    check_scan(block)
    check_settings(sys.argv[3])
    print(f"check_floorplan: {failures} failures")
    sys.exit(1 if failures else 0)
