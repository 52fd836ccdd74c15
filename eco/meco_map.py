# ============================================================================
# meco_map.py    Patch gates onto the nearest free spare cells
# ============================================================================

import argparse
import sys
from collections import defaultdict
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

import gate_netlist
from gate_netlist import Failure

SPARE_OF = {
    "$_NOT_":  ("INVx1_ASAP7_75t_R",   {"A": "A"}),
    "$_BUF_":  ("BUFx2_ASAP7_75t_R",   {"A": "A"}),
    "$_NAND_": ("NAND2x1_ASAP7_75t_R", {"A": "A", "B": "B"}),
    "$_NOR_":  ("NOR2x1_ASAP7_75t_R",  {"A": "A", "B": "B"}),
    "$_XOR_":  ("XOR2x1_ASAP7_75t_R",  {"A": "A", "B": "B"}),
    "$_AOI3_": ("AOI21x1_ASAP7_75t_R", {"A": "A1", "B": "A2", "C": "B"}),
    "$_OAI3_": ("OAI21x1_ASAP7_75t_R", {"A": "A1", "B": "A2", "C": "B"}),
    "$_AOI4_": ("AOI22x1_ASAP7_75t_R", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}),
    "$_OAI4_": ("OAI22x1_ASAP7_75t_R", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}),
}
SPARE_FLOP = "SDFHx1_ASAP7_75t_L"

# An inverter with three loads or more takes the strong spare inverter: in
# the first routed ECO an INVx1 with four loads and 17 fF took 132 ps at SS
# on the path into u_writeback_unit.ev_host_error, which missed setup by
# 21.9 ps.
STRONG_INVERTER = "INVx3_ASAP7_75t_R"
STRONG_FANOUT = 3

# A patch input from a port reaches its gates through this many spare
# buffers in series beside the port buffer: in the first routed ECO the
# path from m_axi_bid[4] through two spare NOR2 gates into
# u_host_axi_master.b_stray missed hold at FF by 5.6 ps, with the input's
# external delay 0.
PORT_BUFFERS = 2
# No patch wire spans more than REPEAT_REACH: a longer one passes strong
# spare buffers spaced evenly between its ends. In the second routed ECO the
# write-back flag's D net spanned 64 um from an AOI21x1 (0.3244 ns of slew at
# SS, limit 0.32 ns); with its gate at the flop, the 213 um wire from the
# stray-B flop behind a BUFx2 read 0.313 ns in the estimate.
REPEAT_REACH = 80000       # dbu, 80 um
REPEATER = "BUFx4_ASAP7_75t_R"
RELAXATION = 30
FANOUT_LIMIT = 8
ROOT_REACH = 20000         # dbu, 20 um


def register_name(instance):
    return instance.replace("\\", "").split("$")[0]


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def mean(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

class Database:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        if odb.read_db(self.db, str(path)) is None:
            raise Failure(f"cannot read {path}")
        self.block = self.db.getChip().getBlock()
        self.registers = {}
        self.spares = defaultdict(list)
        for inst in self.block.getInsts():
            master = inst.getMaster().getName()
            if inst.getName().startswith("spare_"):
                if self.unused(inst):
                    self.spares[master].append(inst)
            elif master.startswith("SDF"):
                self.registers[register_name(inst.getName())] = inst

    @staticmethod
    def unused(inst):
        """A spare is free while every input is on a tie net and, for a
        gate, its output is open."""
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            name = iterm.getMTerm().getName()
            if inst.getMaster().isSequential():
                if name == "D" and (net is None or not net.getName().endswith("_tie")):
                    return False
            elif iterm.isOutputSignal():
                if net is not None and not inst.getMaster().getName().startswith(("TIELO", "TIEHI")):
                    return False
            elif net is None or not net.getName().endswith("_tie"):
                return False
        return True

    def net_of_port(self, name):
        bterm = self.block.findBTerm(name)
        if bterm is None:
            raise Failure(f"no port {name}")
        net = bterm.getNet()
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith(("BUF", "HB")):
            buffer = loads[0].getInst()
            return [iterm for iterm in buffer.getITerms() if iterm.isOutputSignal()][0].getNet(), buffer
        return net, None


# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", type=Path, help="spare database")
    parser.add_argument("patch", type=Path, help="patch gates of eco/meco_patch.py")
    parser.add_argument("registers", type=Path, help="registers.tsv of eco/meco_patch.py")
    parser.add_argument("output", type=Path, help="database with the spares reconnected")
    parser.add_argument("--table", type=Path, required=True, help="spares used and their connections")
    args = parser.parse_args()

    base = Database(args.database)
    block = base.block
    patch = gate_netlist.read(args.patch)
    registers = [line.split("\t") for line in args.registers.read_text().splitlines() if line]

    # Patch nets: where each is driven, and which gate pins read it
    drivers = {}
    readers = defaultdict(list)
    gates = []
    for cell in patch.cells:
        kind = cell.master if cell.master.startswith("$") else "$" + cell.master
        if kind not in SPARE_OF:
            raise Failure(f"patch cell {cell.name} is a {cell.master}, which no spare builds")
        gates.append((cell, kind))
        for pin, net in cell.pins.items():
            if pin == "Y":
                drivers[net] = cell.name
            else:
                readers[net].append((cell.name, pin))
    aliases = {left: right for left, right in patch.assigns}

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    # Registers: the added ones take the nearest free spare flop of their
    # clock, near the registers that their next state reads
    fixed = {}            # patch net -> database net
    anchors = {}          # patch net -> location
    rewires = []          # (iterm, patch net)
    flops_used = {}
    inputs = [name for name, (direction, _, _) in patch.ports.items() if direction == "input"]

    def input_net(name):
        kind, _, rest = name.partition(":")
        if kind == "reg":
            if rest in base.registers:
                inst = base.registers[rest]
                return inst.findITerm("QN").getNet(), centre(inst)
            if rest in flops_used:
                inst = flops_used[rest]
                return inst.findITerm("QN").getNet(), centre(inst)
            raise Failure(f"no register {rest} in the database")
        if kind == "port":
            net, buffer = base.net_of_port(rest)
            where = centre(buffer) if buffer else (0.0, 0.0)
            return net, where
        if kind == "old":
            inst = base.registers[rest]
            return inst.findITerm("D").getNet(), centre(inst)
        if kind == "net":
            net = block.findNet(rest)
            if net is None:
                raise Failure(f"no net {rest}")
            driver = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
            return net, centre(driver[0]) if driver else (0.0, 0.0)
        if kind == "pin":
            instance, pin = rest.rsplit("/", 1)
            inst = block.findInst(instance)
            if inst is None:
                raise Failure(f"no instance {instance}")
            return inst.findITerm(pin).getNet(), centre(inst)
        raise Failure(f"patch input {name} is of an unknown kind")

    def cone_inputs(net, seen=None):
        seen = set() if seen is None else seen
        net = resolve(net)
        if net in seen:
            return set()
        seen.add(net)
        if net in inputs:
            return {net}
        found = set()
        cell = next(c for c, _ in gates if c.name == drivers[net])
        for pin, source in cell.pins.items():
            if pin != "Y":
                found |= cone_inputs(source, seen)
        return found

    for kind, name, clock in registers:
        if kind != "added":
            continue
        leaves = [leaf for leaf in cone_inputs(f"new:{name}")
                  if not leaf.startswith("reg:") or leaf[4:] in base.registers]
        target = mean(input_net(leaf)[1] for leaf in leaves)
        domain = "ctl" if clock == "ctl_clk" else "core"
        candidates = [inst for inst in base.spares[SPARE_FLOP]
                      if inst.getName().endswith(f"dff_{domain}") and inst not in flops_used.values()]
        if not candidates:
            raise Failure(f"no free {domain} spare flop for {name}")
        flop = min(candidates, key=lambda inst: distance(centre(inst), target))
        flops_used[name] = flop
        rewires.append((flop.findITerm("D"), f"new:{name}"))

    for kind, name, clock in registers:
        if kind == "changed":
            rewires.append((base.registers[name].findITerm("D"), f"new:{name}"))

    for name in inputs:
        fixed[name], anchors[name] = input_net(name)
    sinks = defaultdict(list)
    for iterm, net in rewires:
        sinks[resolve(net)].append(centre(iterm.getInst()))

    # Gate places: each gate is pulled to the mean of what it connects to,
    # anchors fixed, until the places settle
    place = {}
    for cell, _ in gates:
        nets = [resolve(n) for n in cell.pins.values()]
        points = [anchors[n] for n in nets if n in anchors] + [p for n in nets for p in sinks.get(n, [])]
        place[cell.name] = mean(points) if points else mean(anchors.values())
    # The XOR of a changed register (eco/meco_patch.py) sits at the
    # register, whose old D net and D pin it joins, so that the old path
    # gains one gate and no wire; the difference logic comes to it. Placed
    # by the mean instead, it went 15 um away on s_axil_rdata[1].
    pinned = set()
    for cell, _ in gates:
        if cell.name.startswith("xor:"):
            place[cell.name] = anchors[resolve(cell.pins["A"])]
            pinned.add(cell.name)
    # The gate that drives an added register's D pin sits at the register's
    # spare flop, for the same reason: only the gate's inputs travel, and
    # they are driven by gates and buffers of the patch. Placed by the
    # mean instead, in the second routed ECO the AOI21x1 before
    # u_writeback_unit.ev_host_error drove 19.6 fF to its flop, with
    # 0.3244 ns of slew at SS against the limit of 0.32 ns.
    for name, flop in flops_used.items():
        net = resolve(f"new:{name}")
        if net in drivers:
            place[drivers[net]] = centre(flop)
            pinned.add(drivers[net])
    for _ in range(RELAXATION):
        for cell, _ in gates:
            if cell.name in pinned:
                continue
            points = []
            for pin, net in cell.pins.items():
                net = resolve(net)
                if net in anchors:
                    points.append(anchors[net])
                points += sinks.get(net, [])
                if pin != "Y" and net in drivers:
                    points.append(place[drivers[net]])
                if pin == "Y":
                    points += [place[reader] for reader, _ in readers[net]]
            place[cell.name] = mean(points)

    # Nearest free spare of each gate's type: pinned gates first, then the
    # gates with the most fixed connections
    def fixed_count(cell):
        return sum(resolve(n) in anchors or resolve(n) in sinks for n in cell.pins.values())

    def load_count(cell):
        net = resolve(cell.pins["Y"])
        return len(readers[net]) + len(sinks.get(net, []))

    def master_of(cell, kind):
        if kind == "$_NOT_" and load_count(cell) >= STRONG_FANOUT:
            return STRONG_INVERTER
        return SPARE_OF[kind][0]

    assigned = {}
    for cell, kind in sorted(gates, key=lambda g: (g[0].name not in pinned, -fixed_count(g[0]), g[0].name)):
        master = master_of(cell, kind)
        free = [inst for inst in base.spares[master] if inst not in assigned.values()]
        if not free:
            raise Failure(f"no free {master} left for {cell.name}")
        assigned[cell.name] = min(free, key=lambda inst: distance(centre(inst), place[cell.name]))

    # ------------------------------------------------------------------------
    # Reconnection
    # ------------------------------------------------------------------------

    # Sinks of every patch net: gate inputs, and the D pins it rewires
    sink_pins = defaultdict(list)
    for cell, kind in gates:
        _, pins = SPARE_OF[kind]
        for pin, net in cell.pins.items():
            if pin != "Y":
                sink_pins[resolve(net)].append((assigned[cell.name], pins[pin]))
    for iterm, net in rewires:
        sink_pins[resolve(net)].append((iterm.getInst(), iterm.getMTerm().getName()))

    # Buffers from spares: an existing net is tapped once, by a buffer
    # beside its driver, unless a single sink lies close by, so that the
    # patch adds one pin to it; a net with more sinks than FANOUT_LIMIT is
    # split into groups, each behind a buffer at its centre. The trial
    # mapping without them read -1.9 ns of setup at SS into
    # u_fetch_tracker.ev_host_error, with 75 loads on r_id[1] of the host
    # master.
    buffers_used = []

    def spare_buffer(where, strong):
        order = ["BUFx4_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"] if strong else ["BUFx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R"]
        for master in order:
            free = [inst for inst in base.spares[master]
                    if inst not in assigned.values() and inst not in buffers_used]
            if free:
                chosen = min(free, key=lambda inst: distance(centre(inst), where))
                buffers_used.append(chosen)
                return chosen
        raise Failure("no free spare buffer left")

    def source_point(net):
        return anchors[net] if net in anchors else centre(assigned[drivers[net]])

    def groups_of(points, size):
        count = -(-len(points) // size)
        if count <= 1:
            return [list(range(len(points)))]
        ordered = sorted(range(len(points)), key=lambda i: (points[i][1], points[i][0]))
        centres = [points[ordered[int((k + 0.5) * len(ordered) / count)]] for k in range(count)]
        for _ in range(20):
            members = [[] for _ in centres]
            for index in ordered:
                members[min(range(count), key=lambda k: distance(points[index], centres[k]))].append(index)
            centres = [mean(points[i] for i in group) if group else centres[k] for k, group in enumerate(members)]
        return [group for group in members if group]

    def along(start, end, fraction):
        return (start[0] + fraction * (end[0] - start[0]), start[1] + fraction * (end[1] - start[1]))

    def bridge(source, start, end, label):
        """Strong spare buffers evenly from start to end, each segment at
        most REPEAT_REACH; returns the last net and its driver's place."""
        length = distance(start, end)
        segments = -(-int(length) // REPEAT_REACH)
        origin = start
        for number in range(1, segments):
            repeater = spare_buffer(along(origin, end, number / segments), True)
            if distance(centre(repeater), end) >= distance(start, end):
                raise Failure(f"no spare buffer between {start} and {end} for {label}")
            connect(repeater, "A", source)
            source = new_net(f"{label}:repeat{number}")
            connect(repeater, "Y", source)
            start = centre(repeater)
        return source, start

    nets = dict(fixed)
    made = 0

    def new_net(label):
        nonlocal made
        name = "meco_" + label.replace(":", "_").replace("[", "_").replace("]", "").replace(".", "_")
        name = name.replace("\\", "")
        if block.findNet(name) is not None:
            raise Failure(f"net {name} exists already")
        made += 1
        return odb.dbNet_create(block, name)

    def database_net(patch_net):
        patch_net = resolve(patch_net)
        if patch_net in ("1'b0", "1'b1"):
            raise Failure("the patch holds a constant, which it should not after mapping")
        if patch_net not in nets:
            nets[patch_net] = new_net(patch_net)
        return nets[patch_net]

    touched = set()
    rows = []

    def connect(inst, pin, net):
        iterm = inst.findITerm(pin)
        old = iterm.getNet()
        inst.setDoNotTouch(False)
        if old is not None:
            touched.add(old.getName())
            old.setDoNotTouch(False)
            iterm.disconnect()
        iterm.connect(net)
        touched.add(net.getName())
        rows.append((inst.getName(), inst.getMaster().getName(), pin, net.getName()))

    # Gate outputs
    for cell, kind in gates:
        inst = assigned[cell.name]
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                touched.add(iterm.getNet().getName())
                iterm.getNet().setDoNotTouch(False)
                iterm.disconnect()
        connect(inst, "Y", database_net(cell.pins["Y"]))

    # Sinks, through buffers where needed
    for patch_net, sinks in sorted(sink_pins.items()):
        source = database_net(patch_net)
        start = source_point(patch_net)
        points = [centre(inst) for inst, _ in sinks]
        if patch_net.startswith("port:"):
            for number in range(PORT_BUFFERS):
                root = spare_buffer(start, False)
                connect(root, "A", source)
                source = new_net(f"{patch_net}:delay{number}")
                connect(root, "Y", source)
                start = centre(root)
        groups = groups_of(points, FANOUT_LIMIT)
        far = any(distance(start, mean(points[i] for i in group)) > REPEAT_REACH for group in groups)
        if patch_net in fixed and (len(sinks) > 1 or distance(start, points[0]) > ROOT_REACH):
            root = spare_buffer(start, len(sinks) > 4 or far)
            connect(root, "A", source)
            source = new_net(patch_net + ":root")
            connect(root, "Y", source)
            start = centre(root)
        for number, group in enumerate(groups):
            target, _ = bridge(source, start, mean(points[i] for i in group), f"{patch_net}:{number}")
            if len(groups) > 1:
                buffer = spare_buffer(mean(points[i] for i in group), len(group) > 4)
                connect(buffer, "A", target)
                target = new_net(f"{patch_net}:group{number}")
                connect(buffer, "Y", target)
            for index in group:
                inst, pin = sinks[index]
                connect(inst, pin, target)

    for inst in assigned.values():
        inst.setDoNotTouch(True)
    for inst in buffers_used:
        inst.setDoNotTouch(True)
    for inst in flops_used.values():
        inst.setDoNotTouch(True)

    for inst in block.getInsts():
        if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("TIELO"):
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    iterm.getNet().setDoNotTouch(True)

    odb.write_db(base.db, str(args.output))
    with open(args.table, "w") as table:
        table.write("# generated by eco/meco_map.py\n")
        for name, flop in flops_used.items():
            table.write(f"register\t{name}\t{flop.getName()}\n")
        for row in rows:
            table.write("pin\t" + "\t".join(row) + "\n")
        for name in sorted(touched):
            table.write(f"net\t{name}\n")
    used = defaultdict(int)
    for inst in list(assigned.values()) + buffers_used:
        used[inst.getMaster().getName()] += 1
    reach = max(distance(centre(assigned[c.name]), place[c.name]) for c, _ in gates) / 1000
    print(f"meco_map: {len(gates)} gates and {len(buffers_used)} buffers on spares, {len(flops_used)} spare flops, {len(rewires)} D pins "
          f"rewired, {made} nets made, {len(touched)} nets touched; farthest spare {reach:.1f} um from its place")
    for master, count in sorted(used.items()):
        print(f"meco_map: {count:4d} {master}")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"meco_map: {failure}")
        sys.exit(2)
