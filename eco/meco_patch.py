# ============================================================================
# meco_patch.py    Patch logic of a metal-only ECO, in spare-cell gates
# ============================================================================

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

import gate_netlist
import meco_diff
from gate_netlist import Failure

KIT = gate_netlist.KIT
FLOP_OUTPUTS = ("QN", "Q")
TIE = {"TIELOx1": "1'b0", "TIEHIx1": "1'b1"}

# Yosys's simple gates and the spare masters that build them
GATE_TYPES = "NAND,NOR,AOI3,OAI3,AOI4,OAI4,XOR"
SPARE_OF = {
    "$_NOT_":  ("INVx1_ASAP7_75t_R",   {"A": "A"}, "Y"),
    "$_BUF_":  ("BUFx2_ASAP7_75t_R",   {"A": "A"}, "Y"),
    "$_NAND_": ("NAND2x1_ASAP7_75t_R", {"A": "A", "B": "B"}, "Y"),
    "$_NOR_":  ("NOR2x1_ASAP7_75t_R",  {"A": "A", "B": "B"}, "Y"),
    "$_XOR_":  ("XOR2x1_ASAP7_75t_R",  {"A": "A", "B": "B"}, "Y"),
    "$_AOI3_": ("AOI21x1_ASAP7_75t_R", {"A": "A1", "B": "A2", "C": "B"}, "Y"),
    "$_OAI3_": ("OAI21x1_ASAP7_75t_R", {"A": "A1", "B": "A2", "C": "B"}, "Y"),
    "$_AOI4_": ("AOI22x1_ASAP7_75t_R", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}, "Y"),
    "$_OAI4_": ("OAI22x1_ASAP7_75t_R", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}, "Y"),
}

# Rewriting and SAT sweeping ahead of the mapping, so that the difference of
# two cones that share most of their logic comes out small
ABC_SCRIPT = "strash; fraig; dc2; fraig; dch -f; map; topo"


def register_name(instance):
    return instance.replace("\\", "").split("$")[0]


def identifier(text):
    return "\\" + text + " "


# ----------------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------------

class Graph:
    def __init__(self, path, models):
        self.netlist = gate_netlist.read(path)
        self.models = models
        self.driver = {}
        self.source = {}
        self.cells = {}
        self.inputs = set()
        for name, (direction, _, _) in self.netlist.ports.items():
            if direction == "input":
                self.inputs.update(self.netlist.port_bits(name))
        for cell in self.netlist.cells:
            self.cells[cell.name] = cell
            model = self.model(cell)
            for pin, net in cell.pins.items():
                if isinstance(net, str) and pin in model["output"]:
                    self.driver[net] = (cell, pin)
        for left, right in self.netlist.assigns:
            self.source[left] = right
        self.registers = {register_name(c.name): c for c in self.netlist.cells if gate_netlist.is_flop(c.master)}

    def model(self, cell):
        model = self.models.get(gate_netlist.kit_name(cell.master))
        if model is None:
            raise Failure(f"no model for {cell.master}")
        return model

    def resolve(self, net):
        while isinstance(net, str) and net in self.source:
            net = self.source[net]
        return net

    def leaf(self, net):
        """The cone's input behind a net, or None for a gate to copy."""
        net = self.resolve(net)
        if not isinstance(net, str) or re.fullmatch(r"\d+'[bB][01]|[01]", net):
            value = net if isinstance(net, str) else None
            if value is None:
                raise Failure(f"unexpected net {net!r}")
            return ("const", "1'b1" if value.endswith("1") else "1'b0")
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            raise Failure(f"net {net} has no driver")
        cell, pin = self.driver[net]
        master = gate_netlist.kit_name(cell.master)
        for tie, value in TIE.items():
            if master.startswith(tie):
                return ("const", value)
        if gate_netlist.is_flop(cell.master):
            if pin != "QN":
                raise Failure(f"{cell.name} is read through {pin}")
            return ("reg", register_name(cell.name))
        if master.startswith(("fakeram", "ICG")):
            return ("pin", f"{cell.name}/{pin}")
        return None

    def cone(self, nets):
        """Combinational cells behind nets, and the leaves they stop at."""
        cells = {}
        leaves = set()
        pending = list(nets)
        seen = set()
        while pending:
            net = self.resolve(pending.pop())
            if net in seen:
                continue
            seen.add(net)
            found = self.leaf(net)
            if found is not None:
                leaves.add(found)
                continue
            cell, _ = self.driver[net]
            cells[cell.name] = cell
            for pin in self.model(cell)["input"]:
                if isinstance(cell.pins.get(pin), str):
                    pending.append(cell.pins[pin])
        return cells, leaves

    def clock_port(self, flop):
        net = flop.pins["CLK"]
        while True:
            net = self.resolve(net)
            if net in self.inputs:
                return net
            cell, _ = self.driver[net]
            net = cell.pins["CLK" if gate_netlist.kit_name(cell.master).startswith("ICG") else "A"]

    def enables(self, flop):
        """Clock gate enables between a register and its clock port."""
        found = []
        net = flop.pins["CLK"]
        while True:
            net = self.resolve(net)
            if net in self.inputs:
                return found
            cell, _ = self.driver[net]
            master = gate_netlist.kit_name(cell.master)
            if master.startswith("ICG"):
                found.append(cell.pins["ENA"])
                if isinstance(cell.pins.get("SE"), str) and self.leaf(cell.pins["SE"]) not in (
                        ("const", "1'b0"), ("port", "scan_en")):
                    raise Failure(f"clock gate {cell.name} has a test enable on {cell.pins['SE']}")
                net = cell.pins["CLK"]
            elif master.startswith(("BUF", "HB")):
                net = cell.pins["A"]
            else:
                raise Failure(f"clock of {flop.name} passes {cell.master}")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SUPPORT_MAX = 16


def bit_evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "var":
        return values[tree[1]]
    if kind == "not":
        return mask ^ bit_evaluate(tree[1], values, mask)
    left, right = bit_evaluate(tree[1], values, mask), bit_evaluate(tree[2], values, mask)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


class Simulator:
    """Bit-parallel values of cone nets, from values of the leaves."""

    def __init__(self, graphs, liberty):
        self.graphs = graphs
        self.functions = {}
        for name, cell in liberty.items():
            for pin in cell.outputs():
                function = cell.pins[pin].get("function")
                if function:
                    self.functions[(name, pin)] = meco_diff.parse_function(function)

    def run(self, graph, net, leaves, mask, memo):
        net = graph.resolve(net)
        key = (id(graph), net)
        if key in memo:
            return memo[key]
        leaf = graph.leaf(net)
        if leaf is not None:
            value = (mask if leaf[1] == "1'b1" else 0) if leaf[0] == "const" else leaves[leaf]
        else:
            cell, pin = graph.driver[net]
            function = self.functions.get((cell.master, pin))
            if function is None:
                raise Failure(f"no Liberty function for {cell.master}/{pin}")
            inputs = {name: self.run(graph, cell.pins[name], leaves, mask, memo)
                      for name in meco_diff.variables(function)}
            value = bit_evaluate(function, inputs, mask)
        memo[key] = value
        return value


def cone_module(graphs_and_nets, leaves, module, output_expression):
    """Verilog of the cones behind some nets, over the given leaves."""
    body = []
    for prefix, graph, nets in graphs_and_nets:
        cells, _ = graph.cone(nets)

        def rename(net, graph=graph, prefix=prefix):
            leaf = graph.leaf(net)
            if leaf is not None:
                return leaf[1] if leaf[0] == "const" else identifier(leaf_wire(leaf))
            return identifier(prefix + graph.resolve(net))
        emit_cells(body, cells, prefix, rename)
        body.append(f"  wire {identifier(prefix + 'out')} = {rename(nets[0])};")
    ports = [f"input {identifier(leaf_wire(leaf))}" for leaf in sorted(leaves)] + ["output y"]
    return (f"module {module} (\n  " + ",\n  ".join(ports) + "\n);\n" + "\n".join(body)
            + f"\n  assign y = {output_expression};\nendmodule\n")


def exact_support(work, liberty_reads, gold, database, name, leaves):
    """Leaves on which the difference of the two next states depends, each
    proved by SAT: a leaf is left out only when flipping it provably never
    changes the difference."""
    tag = re.sub(r"\W", "_", name)
    ordered = sorted(leaves)
    text = cone_module([("gold:", gold, [gold.registers[name].pins["D"]]),
                        ("base:", database, [database.registers[name].pins["D"]])],
                       leaves, "delta", f"{identifier('gold:out')} ^ {identifier('base:out')}")
    ports = [f"input {identifier(leaf_wire(leaf))}" for leaf in ordered]
    ports += [f"output m{index}" for index in range(len(ordered))]
    miter = ["module miter (\n  " + ",\n  ".join(ports) + "\n);"]
    for index, flipped in enumerate(ordered):
        for value in (0, 1):
            connections = ", ".join(
                f".{identifier(leaf_wire(leaf))}({value if leaf == flipped else identifier(leaf_wire(leaf))})"
                for leaf in ordered)
            miter.append(f"  wire y{index}_{value};")
            miter.append(f"  delta d{index}_{value} ({connections}, .y(y{index}_{value}));")
        miter.append(f"  assign m{index} = y{index}_0 ^ y{index}_1;")
    miter.append("endmodule")
    verilog = work / f"support_{tag}.v"
    verilog.write_text(text + "\n".join(miter) + "\n")
    script = work / f"support_{tag}.ys"
    log = work / f"support_{tag}.log"
    commands = liberty_reads + [f"read_verilog {verilog}", "hierarchy -top miter", "flatten", "opt_clean -purge"]
    commands += [f"sat -prove m{index} 0 -timeout 60" for index in range(len(ordered))]
    script.write_text("\n".join(commands) + "\n")
    subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], capture_output=True, text=True,
                   timeout=3600)
    verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)|"
                          r"(SAT solving finished - timeout|Interrupt|timeout)", log.read_text())
    if len(verdicts) != len(ordered):
        raise Failure(f"{name}: {len(verdicts)} support proofs in {log}, {len(ordered)} expected")
    return [leaf for leaf, verdict in zip(ordered, verdicts) if "SUCCESS" not in verdict[0]]


def difference_function(work, liberty_reads, simulator, gold, database, name, leaves):
    """The difference of a register's two next states as a truth table over
    its proven support. The patched netlist is proved against the revision
    afterwards by eco/meco_diff.py."""
    support = exact_support(work, liberty_reads, gold, database, name, leaves)
    if len(support) > SUPPORT_MAX:
        raise Failure(f"{name}: the difference depends on {len(support)} inputs, more than {SUPPORT_MAX}")
    size = 1 << len(support)
    table_mask = (1 << size) - 1
    fill = {leaf: 0 for leaf in leaves}
    for position, leaf in enumerate(support):
        fill[leaf] = sum(1 << row for row in range(size) if row >> position & 1)
    memo = {}
    table = (simulator.run(gold, gold.registers[name].pins["D"], fill, table_mask, memo)
             ^ simulator.run(database, database.registers[name].pins["D"], fill, table_mask, memo))
    return support, [row for row in range(size) if table >> row & 1]


# ----------------------------------------------------------------------------
# Patch module
# ----------------------------------------------------------------------------

def leaf_wire(leaf):
    kind, name = leaf
    return {"reg": "reg:", "port": "port:", "pin": "pin:"}[kind] + name


def emit_cells(lines, cells, prefix, rename, graph=None, output_rename=None):
    for cell in cells.values():
        outputs = graph.model(cell)["output"] if graph is not None else []
        pins = ", ".join(f".{pin}({(output_rename if pin in outputs else rename)(net)})"
                         for pin, net in cell.pins.items() if isinstance(net, str))
        lines.append(f"  {cell.master} {identifier(prefix + cell.name)}({pins});")


SIGNATURE_BITS = 2048
CUT_LIMIT      = 3000


def internal_cuts(work, liberty_reads, simulator, gold, database, gold_cells, leaves):
    """Nets of the database that equal, or complement, nets inside the
    revision's cones, proved by SAT. The patch then reads those nets and
    needs no gates of its own for what lies behind them."""
    import random
    generator = random.Random(7)
    mask = (1 << SIGNATURE_BITS) - 1
    # Sorted, so that each leaf draws the same bits in every run: in a set's
    # order, which follows Python's per-process string hashing, three runs
    # on the same netlists proved 277, 278 and 280 cut points and gave
    # patches of 122 to 126 gates.
    values = {leaf: generator.getrandbits(SIGNATURE_BITS) for leaf in sorted(leaves)}

    # Database nets computed from these leaves alone
    loads = defaultdict(list)
    for cell in database.netlist.cells:
        model = database.model(cell)
        for pin in model["input"]:
            net = cell.pins.get(pin)
            if isinstance(net, str):
                loads[database.resolve(net)].append(cell)
    inside = set()
    pending = []
    for net in list(database.driver) + list(database.inputs):
        leaf = database.leaf(net)
        if leaf is not None and leaf in leaves:
            inside.add(database.resolve(net))
            pending.append(database.resolve(net))
    ready = defaultdict(int)
    while pending:
        net = pending.pop()
        for cell in loads.get(net, []):
            if gate_netlist.is_flop(cell.master) or database.leaf(
                    [n for p, n in cell.pins.items() if p in database.model(cell)["output"]][0]) is not None:
                continue
            model = database.model(cell)
            nets = [database.resolve(cell.pins[p]) for p in model["input"] if isinstance(cell.pins.get(p), str)]
            if all(n in inside or database.leaf(n) is not None and database.leaf(n)[0] == "const" for n in nets):
                for pin in model["output"]:
                    out = database.resolve(cell.pins.get(pin))
                    if isinstance(out, str) and out not in inside:
                        inside.add(out)
                        pending.append(out)

    memo = {}
    by_signature = {}
    for net in sorted(inside):
        if database.leaf(net) is not None:
            continue
        by_signature.setdefault(simulator.run(database, net, values, mask, memo), net)

    memo = {}
    candidates = []
    for cell in gold_cells.values():
        for pin in gold.model(cell)["output"]:
            net = gold.resolve(cell.pins[pin])
            signature = simulator.run(gold, net, values, mask, memo)
            if signature in by_signature:
                candidates.append((net, by_signature[signature], False))
            elif signature ^ mask in by_signature:
                candidates.append((net, by_signature[signature ^ mask], True))
    candidates = candidates[:CUT_LIMIT]
    if not candidates:
        return {}

    # Proof of each candidate pair
    gold_nets = [g for g, _, _ in candidates]
    base_nets = [d for _, d, _ in candidates]
    text = cone_module([("gold:", gold, gold_nets), ("base:", database, base_nets)], leaves, "pairs", "1'b0")
    text = text.replace("output y", ",\n  ".join(f"output c{i}" for i in range(len(candidates))))
    checks = [f"  assign c{i} = {identifier('gold:' + g)} ^ {'~' if inverted else ''}{identifier('base:' + d)};"
              for i, (g, d, inverted) in enumerate(candidates)]
    text = text.replace("  assign y = 1'b0;", "\n".join(checks))
    verilog = work / "cuts.v"
    verilog.write_text(text)
    script = work / "cuts.ys"
    log = work / "cuts.log"
    commands = liberty_reads + [f"read_verilog {verilog}", "hierarchy -top pairs", "flatten", "opt_clean -purge"]
    commands += [f"sat -prove c{i} 0 -timeout 120" for i in range(len(candidates))]
    script.write_text("\n".join(commands) + "\n")
    subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], capture_output=True, text=True, timeout=7200)
    verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)|"
                          r"(SAT solving finished - timeout|Interrupt|timeout)", log.read_text())
    if len(verdicts) != len(candidates):
        raise Failure(f"{len(verdicts)} cut proofs in {log}, {len(candidates)} expected")
    # A cut proof that times out would give another patch on a busier
    # machine, so the stage stops instead.
    undecided = sum(1 for verdict in verdicts if verdict[1])
    if undecided:
        raise Failure(f"{undecided} cut proofs in {log} timed out")
    return {g: (d, inverted) for (g, d, inverted), verdict in zip(candidates, verdicts) if "SUCCESS" in verdict[0]}


def write_patch(path, gold, database, added, changed, simulator, work, liberty_reads):
    differences = {}
    inputs = set()
    outputs = []
    deltas = []
    body = []

    def renamer(graph, prefix):
        def rename(net):
            leaf = graph.leaf(net)
            if leaf is not None:
                if leaf[0] == "const":
                    return leaf[1]
                inputs.add(leaf_wire(leaf))
                return identifier(leaf_wire(leaf))
            return identifier(prefix + graph.resolve(net))
        return rename

    # Cones of the added registers, cut wherever the database already
    # holds the same function
    gold_cells = {}
    gold_leaves = set()
    for name in added:
        flop = gold.registers[name]
        cells, leaves = gold.cone([flop.pins["D"]] + gold.enables(flop))
        gold_cells.update(cells)
        gold_leaves |= leaves
    cuts = internal_cuts(work, liberty_reads, simulator, gold, database, gold_cells, gold_leaves) if gold_cells else {}
    for register in added:
        cuts.pop(gold.resolve(gold.registers[register].pins["D"]), None)

    plain_rename = renamer(gold, "gold:")

    def gold_rename(net):
        resolved = gold.resolve(net)
        if isinstance(resolved, str) and resolved in cuts:
            target, inverted = cuts[resolved]
            inputs.add(f"net:{target}")
            return ("~" if inverted else "") + identifier(f"net:{target}")
        return plain_rename(net)

    for name in added + changed:
        flop = gold.registers[name]
        enables = gold.enables(flop)
        next_state = gold_rename(flop.pins["D"])
        if name in added and enables:
            enable = " & ".join(gold_rename(e) for e in enables)
            inputs.add(f"reg:{name}")
            next_state = f"(({enable}) ? {next_state} : ~{identifier('reg:' + name)})"
        if name in changed:
            db_flop = database.registers[name]
            if enables or database.enables(db_flop):
                raise Failure(f"{name} is behind a clock gate, which the difference does not cover")
            _, gold_leaves = gold.cone([flop.pins["D"]])
            _, base_leaves = database.cone([db_flop.pins["D"]])
            support, rows = difference_function(work, liberty_reads, simulator, gold, database, name,
                                                gold_leaves | base_leaves)
            for leaf in support:
                inputs.add(leaf_wire(leaf))
            terms = []
            for row in rows:
                literals = [("" if row >> position & 1 else "~") + identifier(leaf_wire(leaf))
                            for position, leaf in enumerate(support)]
                terms.append("(" + " & ".join(literals) + ")")
            delta = " | ".join(terms) if terms else "1'b0"
            inputs.add(f"old:{name}")
            differences[name] = (support, rows)
            # The old D net feeds its XOR directly: the XOR is a cell of
            # the top module, which the mapping leaves as it is, so that no
            # inverter lands on the old path (the mapping of the whole
            # expression put one there, 21 ps at SS on s_axil_rdata[1]).
            deltas.append(name)
            body.append(f"  assign {identifier('delta:' + name)} = {delta};")
            continue
        out = identifier(f"new:{name}")
        outputs.append(f"new:{name}")
        body.append(f"  assign {out} = {next_state};")
    emit_cells(body, gold_cells, "gold:", gold_rename, gold, plain_rename)

    ports = [f"input {identifier(name)}" for name in sorted(inputs)]
    logic_ports = ports + [f"output {identifier(name)}" for name in outputs]
    logic_ports += [f"output {identifier('delta:' + name)}" for name in deltas]
    outputs += [f"new:{name}" for name in deltas]
    top_ports = ports + [f"output {identifier(name)}" for name in outputs]
    connections = [f".{identifier(name)}({identifier(name)})" for name in sorted(inputs)]
    connections += [f".{identifier(name)}({identifier(name)})" for name in outputs if not name[4:] in deltas]
    connections += [f".{identifier('delta:' + name)}({identifier('delta:' + name)})" for name in deltas]
    top = [f"  wire {identifier('delta:' + name)};" for name in deltas]
    top.append("  patch_logic logic (" + ", ".join(connections) + ");")
    top += [f"  \\$_XOR_ {identifier('xor:' + name)}(.A({identifier('old:' + name)}), "
            f".B({identifier('delta:' + name)}), .Y({identifier('new:' + name)}));" for name in deltas]
    with open(path, "w") as verilog:
        verilog.write("module patch_logic (\n  " + ",\n  ".join(logic_ports) + "\n);\n")
        verilog.write("\n".join(body) + "\nendmodule\n\n")
        verilog.write("module patch (\n  " + ",\n  ".join(top_ports) + "\n);\n")
        verilog.write("\n".join(top) + "\nendmodule\n")
    print(f"meco_patch: {len(cuts)} nets of the revision's cones are proved equal to database nets")
    return sorted(inputs), outputs, differences


# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

def liberty_files():
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        files += sorted((KIT / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{flavour}_TT_nldm_2*.lib*"))
    return files


def liberty_reads(work):
    reads = []
    for lib in liberty_files():
        if lib.suffix == ".gz":
            plain = work / lib.stem
            if not plain.is_file():
                subprocess.run(f"gunzip -c {lib} > {plain}", shell=True, check=True)
            lib = plain
        reads.append(f"read_liberty -ignore_miss_func {lib}")
    return reads


def map_patch(work, patch):
    script = work / "map.ys"
    mapped = work / "patch_gates.v"
    script.write_text("\n".join(liberty_reads(work) + [
        f"read_verilog {patch}",
        "hierarchy -top patch",
        "flatten patch_logic",
        "techmap",
        "opt_clean -purge",
        f"abc -g {GATE_TYPES} -script +" + ";".join(c.strip().replace(" ", ",") for c in ABC_SCRIPT.split(";"))
        + " patch_logic",
        "flatten",
        "opt_clean -purge",
        "stat",
        f"write_verilog -noattr -noexpr {mapped}",
    ]) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "map.log"), "-s", str(script)],
                            capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not mapped.is_file():
        raise Failure(f"yosys failed on the patch: {result.stderr[-400:]}")
    return mapped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gold", type=Path, help="synthesised netlist of the revised RTL")
    parser.add_argument("database", type=Path, help="spare database (.odb) or its netlist")
    parser.add_argument("diff", type=Path, help="list of eco/meco_diff.py")
    parser.add_argument("--work", type=Path, default=Path("build/meco_patch"))
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    added, changed = [], []
    for line in args.diff.read_text().splitlines():
        kind, name = line.split("\t")[:2]
        if kind == "added":
            added.append(name)
        elif kind == "changed":
            changed.append(name)
        elif kind != "spare":
            raise Failure(f"{args.diff}: cannot patch '{kind}' ({name})")

    models = gate_netlist.library(gate_netlist.kit_models())
    gold = Graph(gate_netlist.netlist_of(args.gold, args.work), models)
    database = Graph(gate_netlist.netlist_of(args.database, args.work), models)
    masters = {cell.master for graph in (gold, database) for cell in graph.netlist.cells}
    liberty = meco_diff.read_liberty(meco_diff.liberty_files(KIT, masters), masters)
    simulator = Simulator((gold, database), liberty)
    inputs, outputs, differences = write_patch(args.work / "patch.v", gold, database, added, changed, simulator,
                                               args.work, liberty_reads(args.work))
    for name, (support, rows) in differences.items():
        print(f"meco_patch: {name} differs on {len(rows)} of {1 << len(support)} rows of "
              f"{', '.join(leaf_wire(leaf) for leaf in support)}")
    with open(args.work / "registers.tsv", "w") as table:
        for name in added + changed:
            kind = "added" if name in added else "changed"
            table.write(f"{kind}\t{name}\t{gold.clock_port(gold.registers[name])}\n")
    print(f"meco_patch: {len(added)} added and {len(changed)} changed registers, {len(inputs)} inputs")
    mapped = map_patch(args.work, args.work / "patch.v")
    print(f"meco_patch: mapped to {mapped}")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"meco_patch: {failure}")
        sys.exit(2)
