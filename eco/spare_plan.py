# ============================================================================
# spare_plan.py    Spare-cell clusters for the tape-out database
# ============================================================================

import argparse
import math
import sys
from collections import defaultdict

import odb

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# Every cluster holds the same mix, so that a patch finds every type near
# its logic. The flip-flop is the scan flop of the design, since a later use
# rewires only D and QN.
GATES = [
    ("nand2", "NAND2x1_ASAP7_75t_R", 2),
    ("nor2",  "NOR2x1_ASAP7_75t_R",  2),
    ("nand3", "NAND3x1_ASAP7_75t_R", 1),
    ("nor3",  "NOR3x1_ASAP7_75t_R",  1),
    ("aoi21", "AOI21x1_ASAP7_75t_R", 2),
    ("oai21", "OAI21x1_ASAP7_75t_R", 2),
    ("aoi22", "AOI22x1_ASAP7_75t_R", 1),
    ("oai22", "OAI22x1_ASAP7_75t_R", 1),
    ("xor2",  "XOR2x1_ASAP7_75t_R",  1),
    ("inv",   "INVx1_ASAP7_75t_R",   2),
    ("invx3", "INVx3_ASAP7_75t_R",   1),
    ("buf",   "BUFx2_ASAP7_75t_R",   1),
    ("bufx4", "BUFx4_ASAP7_75t_R",   1),
    ("tiehi", "TIEHIx1_ASAP7_75t_R", 1),
]
FLOP      = "SDFHx1_ASAP7_75t_L"
TIELO     = "TIELOx1_ASAP7_75t_R"
FLOP_PINS = {"D": "tie", "SE": "scan_en", "SI": "chain", "CLK": "clock"}

AREA_SHARE  = 0.02       # of the standard-cell area, fill and taps aside
UNIT_SHARE  = 0.4        # of the clusters, around the units below
UNITS       = ["u_control_regs", "u_fetch_tracker", "u_writeback_unit", "u_host_axi_master"]
CONTROL     = "u_control_regs"
CTL_SPARES  = 4
MACRO_HALO  = 3.0        # um
LEAF_LIMIT  = 24         # sinks on a leaf net of the tree
FLOP_REACH  = 20.0       # um from the cluster's centre to a leaf net's sink

FILL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")


def um(dbu):
    return dbu / 1000.0


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


class ClockTrace:
    """Root port of a clock net, and whether a clock gate lies on the way."""

    def __init__(self):
        self.cache = {}

    def root(self, net):
        name = net.getName()
        if name in self.cache:
            return self.cache[name]
        ports = list(net.getBTerms())
        if ports:
            result = (ports[0].getName(), False)
        else:
            inst = driver(net)
            if inst is None:
                raise SystemExit(f"spare_plan: clock net {name} has no driver")
            master = inst.getMaster().getName()
            upstream = inst.findITerm("CLK" if master.startswith("ICG") else "A")
            if upstream is None or upstream.getNet() is None:
                raise SystemExit(f"spare_plan: cannot trace clock net {name} through {master}")
            port, gated = self.root(upstream.getNet())
            result = (port, gated or master.startswith("ICG"))
        self.cache[name] = result
        return result


# ----------------------------------------------------------------------------
# Logic area
# ----------------------------------------------------------------------------

def blocked_boxes(block):
    """Macros with a halo, and the channels between the banks of a row."""
    boxes = []
    rows = defaultdict(list)
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        x0, y0, x1, y1 = um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())
        boxes.append((x0 - MACRO_HALO, y0 - MACRO_HALO, x1 + MACRO_HALO, y1 + MACRO_HALO))
        if ".u_bank." in inst.getName():
            bank = inst.getName().split(".")[0]
            rows[(y0, y1)].append((bank, x0, x1))
    for (y0, y1), macros in rows.items():
        banks = defaultdict(list)
        for bank, x0, x1 in macros:
            banks[bank] += [x0, x1]
        spans = sorted((min(v), max(v)) for v in banks.values())
        for (_, left_end), (right_start, _) in zip(spans, spans[1:]):
            boxes.append((left_end, y0 - MACRO_HALO, right_start, y1 + MACRO_HALO))
    return boxes


def inside(boxes, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------

def kmeans(points, count, rounds=30):
    """Plain k-means, started from points spread along a sort by y then x."""
    ordered = sorted(points, key=lambda p: (p[1], p[0]))
    centres = [ordered[int((k + 0.5) * len(ordered) / count)] for k in range(count)]
    for _ in range(rounds):
        groups = defaultdict(list)
        for p in points:
            nearest = min(range(count), key=lambda k: (p[0] - centres[k][0]) ** 2 + (p[1] - centres[k][1]) ** 2)
            groups[nearest].append(p)
        centres = [(sum(p[0] for p in groups[k]) / len(groups[k]), sum(p[1] for p in groups[k]) / len(groups[k]))
                   if groups[k] else centres[k] for k in range(count)]
    return centres


def grid_centres(core, boxes, count):
    """The coarsest square grid over the logic area with at least count points."""
    x0, y0, x1, y1 = core
    pitch = 40.0
    while pitch > 4.0:
        points = []
        columns = int((x1 - x0) // pitch)
        rows = int((y1 - y0) // pitch)
        margin_x = (x1 - x0 - (columns - 1) * pitch) / 2
        margin_y = (y1 - y0 - (rows - 1) * pitch) / 2
        for row in range(rows):
            for column in range(columns):
                x = x0 + margin_x + column * pitch
                y = y0 + margin_y + row * pitch
                if not inside(boxes, x, y):
                    points.append((x, y))
        if len(points) >= count:
            return points, pitch
        pitch -= 1.0
    raise SystemExit("spare_plan: no grid fits the logic area")


# ----------------------------------------------------------------------------
# Sign-off exceptions
# ----------------------------------------------------------------------------

def register_name(instance):
    """A flop's register as sign-off prints it: no escapes, no cell suffix."""
    return instance.replace("\\", "").split("$")[0]


def write_frozen(path, added, rewired):
    with open(path, "w") as toml:
        toml.write("# " + "-" * 75 + "\n")
        toml.write("# ctx_cache_spare_frozen.toml    Spare flops and their chain neighbours\n")
        toml.write("# " + "-" * 75 + "\n\n")
        toml.write("# Generated by eco/spare_plan.py --frozen from the kit-update database.\n")
        toml.write("# The spare stage compares it with a fresh copy and stops on a difference.\n\n")
        toml.write("[frozen]\n")
        toml.write('reason = "each spare flip-flop is a new register on a scan chain, and the flop after it '
                   'on the chain takes its scan input from the spare, which the check sees as a new '
                   'next-state function because it does not hold scan_en at 0"\n')
        toml.write("except = [\n")
        for name in added + rewired:
            toml.write(f'  "{name}",\n')
        toml.write("]\n")


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("plan")
    parser.add_argument("--frozen", help="sign-off exceptions for the spare flops and their chain neighbours")
    args = parser.parse_args()

    db, block = load(args.odb)
    tech_masters = {m.getName(): m for lib in db.getLibs() for m in lib.getMasters()}
    for _, master, _ in GATES:
        if master not in tech_masters:
            raise SystemExit(f"spare_plan: master {master} is not in the database")
    for master in (FLOP, TIELO):
        if master not in tech_masters:
            raise SystemExit(f"spare_plan: master {master} is not in the database")

    def area(master):
        m = tech_masters[master]
        return um(m.getWidth()) * um(m.getHeight())

    cell_area = 0.0
    flops = []
    unit_flops = defaultdict(list)
    trace = ClockTrace()
    leaf_sinks = defaultdict(int)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(FILL_PREFIXES):
            continue
        cell_area += um(master.getWidth()) * um(master.getHeight())
        if not master.getName().startswith("SDF"):
            continue
        x, y = inst.getLocation()
        clock = inst.findITerm("CLK").getNet()
        leaf_sinks[clock.getName()] += 1
        flops.append((inst, um(x), um(y), clock))
        unit = inst.getName().split(".")[0]
        unit_flops[unit].append((um(x), um(y)))

    cluster_area = sum(area(m) * n for _, m, n in GATES) + area(FLOP) + area(TIELO)
    total = round(AREA_SHARE * cell_area / cluster_area)
    per_unit = round(UNIT_SHARE * total / len(UNITS))
    grid_count = total - per_unit * len(UNITS)

    core = block.getCoreArea()
    core_um = (um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax()))
    boxes = blocked_boxes(block)
    grid, pitch = grid_centres(core_um, boxes, grid_count)
    # The grid is thinned evenly to its count, in row order.
    step = len(grid) / grid_count
    grid = [grid[int(k * step)] for k in range(grid_count)]

    clusters = [("grid", x, y) for x, y in grid]
    for unit in UNITS:
        if len(unit_flops[unit]) < per_unit:
            raise SystemExit(f"spare_plan: unit {unit} has too few flops")
        for x, y in kmeans(unit_flops[unit], per_unit):
            clusters.append((unit, x, y))

    # Flops on free, ungated leaf nets: the spare takes the scan input of
    # the nearest such flop and hands its own output on to it.
    candidates = {"core_clk": [], "ctl_clk": []}
    for inst, x, y, clock in flops:
        port, gated = trace.root(clock)
        if gated or port not in candidates or leaf_sinks[clock.getName()] >= LEAF_LIMIT:
            continue
        candidates[port].append((inst, x, y, clock))

    taken = set()

    def nearest(domain, x, y):
        best = None
        for inst, fx, fy, clock in candidates[domain]:
            if inst.getName() in taken or leaf_sinks[clock.getName()] >= LEAF_LIMIT:
                continue
            distance = abs(fx - x) + abs(fy - y)
            if best is None or distance < best[0]:
                best = (distance, inst, clock)
        if best is None or best[0] > FLOP_REACH:
            return None
        taken.add(best[1].getName())
        leaf_sinks[best[2].getName()] += 1
        return best

    # The control clock's spares sit in the control-register clusters nearest
    # to the control clock's flops, on chain 15.
    ctl_x = sum(f[1] for f in candidates["ctl_clk"]) / len(candidates["ctl_clk"])
    ctl_y = sum(f[2] for f in candidates["ctl_clk"]) / len(candidates["ctl_clk"])
    control = sorted((k for k, c in enumerate(clusters) if c[0] == CONTROL),
                     key=lambda k: abs(clusters[k][1] - ctl_x) + abs(clusters[k][2] - ctl_y))
    ctl_clusters = set(control[:CTL_SPARES])

    lines = []
    summary = defaultdict(int)
    added = []
    rewired = []
    for index, (kind, x, y) in enumerate(clusters):
        prefix = f"spare_{index:03d}"
        lines.append(f"cluster\t{prefix}\t{kind}\t{x:.3f}\t{y:.3f}")
        lines.append(f"cell\t{prefix}_tielo\t{TIELO}\t{prefix}")
        for label, master, count in GATES:
            for k in range(count):
                lines.append(f"cell\t{prefix}_{label}_{k}\t{master}\t{prefix}")
                summary[master] += 1
        domains = ["core_clk"] + (["ctl_clk"] if index in ctl_clusters else [])
        for domain in domains:
            found = nearest(domain, x, y)
            if found is None:
                if domain == "ctl_clk":
                    raise SystemExit(f"spare_plan: no free control clock leaf net near {prefix}")
                summary["no flop"] += 1
                continue
            distance, next_flop, clock = found
            name = f"{prefix}_dff_{'ctl' if domain == 'ctl_clk' else 'core'}"
            si = next_flop.findITerm("SI").getNet()
            se = next_flop.findITerm("SE").getNet()
            lines.append(f"flop\t{name}\t{FLOP}\t{prefix}\t{domain}\t{clock.getName()}\t{se.getName()}"
                         f"\t{si.getName()}\t{next_flop.getName()}\t{distance:.1f}")
            summary[FLOP] += 1
            added.append(name)
            rewired.append(register_name(next_flop.getName()))
        summary[TIELO] += 1

    without_flop = summary.pop("no flop", 0)
    spare_area = sum(area(m) * n for m, n in summary.items())
    with open(args.plan, "w") as plan:
        plan.write(f"# generated by eco/spare_plan.py from {args.odb}\n")
        plan.write(f"# {without_flop} clusters without a flop: no free, ungated leaf net within {FLOP_REACH:.0f} um\n")
        plan.write(f"# {len(clusters)} clusters, grid pitch {pitch:.0f} um, spare area {spare_area:.1f} um2"
                   f" of {cell_area:.1f} um2 standard cells ({100 * spare_area / cell_area:.2f}%)\n")
        for master, count in sorted(summary.items()):
            plan.write(f"# {count:5d} {master}\n")
        plan.write("\n".join(lines) + "\n")
    if args.frozen:
        write_frozen(args.frozen, added, rewired)
    print(f"spare_plan: {len(clusters)} clusters ({grid_count} on a {pitch:.0f} um grid, {per_unit} at each of "
          f"{len(UNITS)} units), {summary[FLOP]} flops, {spare_area:.1f} um2 = "
          f"{100 * spare_area / cell_area:.2f}% of {cell_area:.1f} um2")


if __name__ == "__main__":
    sys.exit(main())
