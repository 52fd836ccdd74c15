#!/usr/bin/env python3
# ============================================================================
# meco_diff.py    Registers whose next-state function differs
# ============================================================================

import argparse
import gzip
import json
import os
import re
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import gate_netlist
from gate_netlist import Failure

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_LIBERTY = "asap7sc7p5t_*_{vt}_TT_nldm_2*.lib*"
MACRO_LIBERTY = ("fakeram*.lib", "fakeregfile*.lib")
VT_FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

YOSYS_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")
SPARE = re.compile(r"^spare_\d+_")
SCAN_OUT = "scan_out"

EXPORT_LIMIT = 900               # s, netlist to JSON
PROOF_LIMIT = 7200               # s, all outputs together
WITNESS_LIMIT = 60               # s, one unproven output


def log(message):
    print(message, flush=True)


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

# Liberty operators bind in this order: ! and ', then ^, then * & and a
# blank, then + and |.
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'()^*&+|])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        found = EXPRESSION_TOKEN.match(text, position)
        if not found:
            raise Failure(f"cannot parse Liberty function '{text}'")
        tokens.append(found.group(1))
        position = found.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise Failure(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise Failure(f"unexpected '{token}' in Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise Failure(f"trailing '{peek()}' in Liberty function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(branch) for branch in tree[1:]))


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------

CELL_START = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"(?:[^\"\\]|\\.)*\"|[^;]*?)\s*;")
GROUP_HEAD = re.compile(r"(\w+)\s*\(([^()]*)\)\s*$")


def groups(body):
    outside = []
    found = []
    depth = 0
    start = 0
    last = 0
    for brace in re.finditer(r"[{}]", body):
        if brace.group() == "{":
            if depth == 0:
                head_text = body[last:brace.start()]
                cut = max(head_text.rfind(";"), head_text.rfind("}"))
                outside.append(head_text[:cut + 1])
                head = GROUP_HEAD.search(head_text[cut + 1:].strip())
                start = brace.end()
                found.append([head.group(1) if head else "", head.group(2).strip(' "') if head else "", None])
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                found[-1][2] = body[start:brace.start()]
                last = brace.end()
    outside.append(body[last:])
    attributes = {}
    for name, value in ATTRIBUTE.findall("".join(outside)):
        attributes[name] = value.strip().strip('"').replace("\\\n", " ")
    return attributes, found


class LibertyCell:
    def __init__(self, name, body, path):
        self.name = name
        self.path = path
        self.pins = {}
        self.ff = None
        self.other_state = False
        attributes, parts = groups(body)
        self.clock_gate = attributes.get("clock_gating_integrated_cell")
        for kind, argument, text in parts:
            if kind in ("pin", "bus"):
                pin_attributes, pin_parts = groups(text)
                self.pins[argument] = pin_attributes
                for sub_kind, sub_argument, sub_text in pin_parts:
                    if sub_kind == "pin":
                        self.pins[sub_argument] = groups(sub_text)[0]
            elif kind == "ff":
                state = [name.strip() for name in argument.split(",")]
                self.ff = (state, groups(text)[0])
            elif kind in ("latch", "statetable", "ff_bank", "latch_bank"):
                self.other_state = True

    def outputs(self):
        return [pin for pin, values in self.pins.items() if values.get("direction") == "output"]

    def pin_with(self, attribute):
        for pin, values in self.pins.items():
            if values.get(attribute) == "true":
                return pin
        return None


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        starts = list(CELL_START.finditer(text))
        for number, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            cells[name] = LibertyCell(name, text[start.end():end], path)
    return cells


def liberty_files(platform, masters):
    directory = platform / "lib" / "NLDM"
    flavours = {VT_FLAVOURS[found.group(1)] for master in masters
                if (found := re.search(r"_ASAP7_75t_(R|L|SL)$", master))}
    files = []
    for flavour in sorted(flavours):
        files += sorted(directory.glob(CELL_LIBERTY.format(vt=flavour)))
    for pattern in MACRO_LIBERTY:
        files += sorted(directory.glob(pattern))
    return files


# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

class Kind:
    def __init__(self, cell):
        self.cell = cell
        self.kind = None
        self.problem = None
        self.functions = {}
        outputs = cell.outputs()
        if cell.clock_gate is not None:
            self.kind = "gate"
            self.clock_pin = cell.pin_with("clock_gate_clock_pin")
            self.enable_pin = cell.pin_with("clock_gate_enable_pin")
            self.test_pin = cell.pin_with("clock_gate_test_pin")
            self.out_pin = cell.pin_with("clock_gate_out_pin")
            if cell.clock_gate not in ("latch_posedge", "latch_posedge_precontrol") \
                    or None in (self.clock_pin, self.enable_pin, self.out_pin):
                self.problem = f"clock gate style {cell.clock_gate}"
        elif cell.ff is not None:
            self.kind = "flop"
            self.setup_flop()
        elif cell.other_state:
            self.kind = "unsupported"
            self.problem = "latch or state table"
        elif outputs and all("function" in cell.pins[pin] for pin in outputs):
            self.kind = "logic"
            self.functions = {pin: parse_function(cell.pins[pin]["function"]) for pin in outputs}
            self.inputs = [pin for pin, values in cell.pins.items() if values.get("direction") == "input"]
        elif outputs and not any("function" in cell.pins[pin] for pin in outputs):
            self.kind = "box"
            self.clock_pin = next((pin for pin, values in cell.pins.items()
                                   if values.get("clock") == "true"
                                   and values.get("direction") == "input"), None)
        else:
            self.kind = "unsupported"
            self.problem = "outputs without function"

    def setup_flop(self):
        (state, attributes) = self.cell.ff
        if "clear" in attributes or "preset" in attributes:
            self.problem = "asynchronous clear or preset"
            return
        clocked_on = parse_function(attributes["clocked_on"])
        self.next_state = parse_function(attributes["next_state"])
        if clocked_on[0] == "var":
            self.clock_pin, self.edge = clocked_on[1], 1
        elif clocked_on[0] == "not" and clocked_on[1][0] == "var":
            self.clock_pin, self.edge = clocked_on[1][1], 0
        else:
            self.problem = f"clocked_on {attributes['clocked_on']}"
            return
        self.state = state
        self.functions = {pin: parse_function(self.cell.pins[pin]["function"])
                          for pin in self.cell.outputs()}

        # The stored value is normalised to the polarity of D with scan
        # enable low, so that a Q flop and a QN flop of one register compare.
        inputs = sorted(variables(self.next_state) - {"D"})
        polarity = set()
        for combination in range(1 << len(inputs)):
            values = {pin: (combination >> bit) & 1 for bit, pin in enumerate(inputs)}
            if "SE" in values:
                values["SE"] = 0
            for data in (0, 1):
                values["D"] = data
                polarity.add(evaluate(self.next_state, values) == data)
        if polarity == {True}:
            self.inverted = False
        elif polarity == {False}:
            self.inverted = True
        else:
            self.problem = f"next_state {attributes['next_state']} is not D"

    def buffer_sense(self):
        if self.kind != "logic" or len(self.inputs) != 1 or len(self.functions) != 1:
            return None
        function = next(iter(self.functions.values()))
        pin = self.inputs[0]
        low, high = evaluate(function, {pin: 0}), evaluate(function, {pin: 1})
        if (low, high) == (0, 1):
            return 1
        if (low, high) == (1, 0):
            return 0
        return None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def export_json(netlist, liberty, work, tag):
    script = work / f"{tag}_export.ys"
    reads = "".join(f"read_liberty -lib {path}\n" for path in liberty)
    target = work / f"{tag}.json"
    script.write_text(f"{reads}read_verilog {netlist}\nhierarchy -auto-top\nwrite_json {target}\n")
    gate_netlist.run(["yosys", "-q", "-s", str(script)], EXPORT_LIMIT, log=work / f"{tag}_export.log")
    with open(target) as source:
        design = json.load(source)
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top") and not module.get("attributes", {}).get("blackbox")]
    if len(tops) != 1:
        raise Failure(f"{netlist}: expected one top module, found {len(tops)}")
    return design["modules"][tops[0]]


# Spare flops that a metal-only ECO made into registers of the revision
# carry the spare's instance name, so they are compared under the
# register's name (--rename).
RENAMED = {}


def register_name(instance):
    name = YOSYS_SUFFIX.sub("", instance.replace("\\", ""))
    return RENAMED.get(name, name)


def port_bit_name(name, bits, index):
    return name if len(bits) == 1 else f"{name}[{index}]"


class Design:
    def __init__(self, module, kinds, scan_enable, tag):
        self.tag = tag
        self.module = module
        self.kinds = kinds
        self.driver = {}
        self.inputs = {}
        self.outputs = {}
        self.registers = {}
        self.boxes = {}
        self.problems = []
        self.clock_memo = {}

        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = port_bit_name(name, port["bits"], index)
                if port["direction"] == "input":
                    self.inputs[label] = bit
                    if isinstance(bit, int):
                        self.driver[bit] = ("port", label, None)
                elif port["direction"] == "output":
                    self.outputs[label] = bit
                else:
                    raise Failure(f"{tag}: inout port {name}")
        self.scan_enable_bits = {bit for label, bit in self.inputs.items()
                                 if label == scan_enable or label.startswith(scan_enable + "[")}

        for instance, cell in module["cells"].items():
            kind = kinds[cell["type"]]
            directions = cell["port_directions"]
            for pin, bits in cell["connections"].items():
                if directions.get(pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if bit in self.driver:
                        raise Failure(f"{tag}: net bit {bit} has two drivers ({instance}/{pin})")
                    self.driver[bit] = ("cell", instance, pin)
            if kind.kind == "flop":
                name = register_name(instance)
                if name in self.registers:
                    raise Failure(f"{tag}: two flops normalise to {name}")
                self.registers[name] = instance
            elif kind.kind == "box":
                self.boxes[instance] = cell

    def cell(self, instance):
        return self.module["cells"][instance]

    def pin_bit(self, instance, pin):
        bits = self.cell(instance)["connections"].get(pin)
        if not bits:
            return None
        if len(bits) != 1:
            raise Failure(f"{self.tag}: pin {instance}/{pin} is a bus")
        return bits[0]

    # A clock pin is traced through buffers, inverters and clock gates to a
    # port. The result holds the port, the sense at the pin and the enable
    # and test nets of every gate on the way.
    def clock(self, bit):
        path = []
        sense = 1
        enables = []
        while True:
            if bit in self.clock_memo:
                root, edge, more, problem = self.clock_memo[bit]
                result = (root, edge ^ (1 - sense), enables + more, problem)
                break
            path.append((bit, sense, list(enables)))
            source = self.driver.get(bit) if isinstance(bit, int) else None
            if source is None:
                result = (None, sense, enables, f"clock net {bit} has no driver")
                break
            if source[0] == "port":
                result = (source[1], sense, enables, None)
                break
            instance, pin = source[1], source[2]
            kind = self.kinds[self.cell(instance)["type"]]
            buffer_sense = kind.buffer_sense()
            if buffer_sense is not None:
                sense ^= 1 - buffer_sense
                bit = self.pin_bit(instance, kind.inputs[0])
            elif kind.kind == "gate" and pin == kind.out_pin and kind.problem is None:
                if sense == 0:
                    result = (None, sense, enables, f"inverted gated clock at {instance}")
                    break
                test = self.pin_bit(instance, kind.test_pin) \
                    if kind.test_pin and kind.cell.clock_gate.endswith("precontrol") else None
                enables.append((self.pin_bit(instance, kind.enable_pin), test))
                bit = self.pin_bit(instance, kind.clock_pin)
            else:
                result = (None, sense, enables, f"clock driven by {instance}/{pin} ({kind.kind})")
                break
        root, edge, all_enables, problem = result
        for step_bit, step_sense, step_enables in path:
            self.clock_memo[step_bit] = (root, edge ^ (1 - step_sense),
                                         all_enables[len(step_enables):], problem)
        return result


# ----------------------------------------------------------------------------
# Cut netlists
# ----------------------------------------------------------------------------

class Points:
    def __init__(self):
        self.inputs = {}
        self.outputs = {}

    def input(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"i{len(self.inputs)}"
        return self.inputs[key]

    def output(self, key):
        if key not in self.outputs:
            self.outputs[key] = f"o{len(self.outputs)}"
        return self.outputs[key]


class Gates:
    OPERATORS = {"and": "$_AND_", "or": "$_OR_", "xor": "$_XOR_"}

    def __init__(self):
        self.wires = []
        self.cells = []
        self.connections = []
        self.count = 0

    def fresh(self):
        self.count += 1
        name = f"$n{self.count}"
        self.wires.append(f"  wire {name}\n")
        return name

    def cell(self, kind, **pins):
        self.count += 1
        self.cells.append(f"  cell {kind} $c{self.count}\n"
                          + "".join(f"    connect \\{pin} {net}\n" for pin, net in pins.items())
                          + "  end\n")

    def build(self, tree, names):
        kind = tree[0]
        if kind == "const":
            return f"1'{tree[1]}"
        if kind == "var":
            return names[tree[1]]
        if kind == "not":
            source = self.build(tree[1], names)
            if source in ("1'0", "1'1"):
                return "1'1" if source == "1'0" else "1'0"
            output = self.fresh()
            self.cell("$_NOT_", A=source, Y=output)
            return output
        output = self.fresh()
        self.cell(self.OPERATORS[kind], A=self.build(tree[1], names), B=self.build(tree[2], names), Y=output)
        return output

    def invert(self, source):
        return self.build(("not", ("var", "x")), {"x": source})

    def mux(self, select, high, low):
        output = self.fresh()
        self.cell("$_MUX_", A=low, B=high, S=select, Y=output)
        return output

    def conjunction(self, terms):
        result = terms[0]
        for term in terms[1:]:
            output = self.fresh()
            self.cell("$_AND_", A=result, B=term, Y=output)
            result = output
        return result

    def connect(self, target, source):
        self.connections.append(f"  connect {target} {source}\n")


class Cut:
    def __init__(self, design, points, gates, prefix):
        self.design = design
        self.points = points
        self.gates = gates
        self.prefix = prefix
        self.seen = set()
        self.pending = []
        self.cells = set()
        self.used = set()
        self.undriven = 0
        self.problems = set()

    def input(self, key):
        name = self.points.input(key)
        self.used.add(name)
        return f"\\{name}"

    def net(self, bit):
        if bit in ("0", "1"):
            return f"1'{bit}"
        if not isinstance(bit, int):
            self.undriven += 1
            return self.input((self.prefix, "constant", self.undriven))
        if bit not in self.seen:
            self.seen.add(bit)
            self.pending.append(bit)
        return f"\\{self.prefix}{bit}"

    def output(self, output, source):
        target = f"\\{self.prefix}_{output}"
        self.gates.wires.append(f"  wire {target}\n")
        self.gates.connect(target, source)

    def enable(self, enables):
        terms = []
        for enable, test in enables:
            term = self.net(enable) if enable is not None else "1'0"
            if test is not None:
                term = self.gates.build(("or", ("var", "e"), ("var", "t")), {"e": term, "t": self.net(test)})
            terms.append(term)
        return self.gates.conjunction(terms)

    def register(self, output, name):
        design = self.design
        instance = design.registers[name]
        kind = design.kinds[design.cell(instance)["type"]]
        names = {}
        for pin in variables(kind.next_state):
            bit = design.pin_bit(instance, pin)
            names[pin] = self.net(bit) if bit is not None else self.input((self.prefix, "open", instance, pin))
        next_state = self.gates.build(kind.next_state, names)
        if kind.inverted:
            next_state = self.gates.invert(next_state)
        # Behind clock gates the register keeps its value unless every gate
        # on its clock path is enabled.
        enables = design.clock(design.pin_bit(instance, kind.clock_pin))[2]
        if enables:
            next_state = self.gates.mux(self.enable(enables), next_state, self.input(("register", name)))
        self.output(output, next_state)

    def box_clock(self, output, instance):
        design = self.design
        kind = design.kinds[design.cell(instance)["type"]]
        enables = design.clock(design.pin_bit(instance, kind.clock_pin))[2]
        self.output(output, self.enable(enables) if enables else "1'1")

    def bit(self, output, bit):
        self.output(output, self.net(bit))

    def drive(self, bit):
        design = self.design
        target = f"\\{self.prefix}{bit}"
        if bit in design.scan_enable_bits:
            return "1'0"
        source = design.driver.get(bit)
        if source is None:
            self.undriven += 1
            return self.input((self.prefix, "undriven", bit))
        if source[0] == "port":
            return self.input(("port", source[1]))
        instance, pin = source[1], source[2]
        cell = design.cell(instance)
        kind = design.kinds[cell["type"]]
        if kind.kind == "logic":
            self.cells.add(instance)
            names = {}
            for input_pin in kind.inputs:
                bits = cell["connections"].get(input_pin)
                names[input_pin] = self.net(bits[0]) if bits else self.input((self.prefix, "open", instance, input_pin))
            return self.gates.build(kind.functions[pin], names)
        if kind.kind == "flop" and kind.problem is None:
            stored = self.input(("register", register_name(instance)))
            inverse = self.gates.invert(stored)
            state = {kind.state[0]: inverse if kind.inverted else stored,
                     kind.state[1]: stored if kind.inverted else inverse}
            return self.gates.build(kind.functions[pin], state)
        if kind.kind == "box":
            bits = cell["connections"][pin]
            return self.input(("box", f"{instance}/{port_bit_name(pin, bits, bits.index(bit))}"))
        self.problems.add(f"{instance}/{pin} ({kind.kind}) drives logic")
        return self.input((self.prefix, "cut", bit))

    def close(self):
        while self.pending:
            bit = self.pending.pop()
            self.gates.wires.append(f"  wire \\{self.prefix}{bit}\n")
            self.gates.connect(f"\\{self.prefix}{bit}", self.drive(bit))


def write_equiv(path, gates, inputs, outputs):
    with open(path, "w") as target:
        target.write("module \\equiv\n")
        target.writelines(f"  wire input {number + 1} \\{name}\n" for number, name in enumerate(inputs))
        target.writelines(f"  wire \\{name}\n" for name in outputs)
        target.writelines(gates.wires)
        target.writelines(gates.cells)
        for number, name in enumerate(outputs):
            target.write(f"  cell $equiv $e{number}\n    connect \\A \\g_{name}\n"
                         f"    connect \\B \\d_{name}\n    connect \\Y \\{name}\n  end\n")
        target.writelines(gates.connections)
        target.write("end\n")


# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

UNPROVEN = re.compile(r"Unproven \$equiv [^:]*: \\g_(o\d+) \\d_o\d+")
EQUIV_COUNT = re.compile(r"Found (\d+) \$equiv cells in equiv")


def prove(work, outputs):
    script = work / "prove.ys"
    script.write_text(f"read_rtlil {work / 'equiv.il'}\nhierarchy -top equiv\n"
                      "equiv_simple\nequiv_status\n")
    text = gate_netlist.run(["yosys", "-s", str(script)], PROOF_LIMIT, log=work / "prove.log")
    counts = EQUIV_COUNT.findall(text)
    if not counts or int(counts[-1]) != len(outputs):
        raise Failure(f"{counts[-1] if counts else 'no'} $equiv cells for {len(outputs)} "
                      f"compared outputs (see {work / 'prove.log'})")
    return set(UNPROVEN.findall(text))


def witness(work, unproven):
    # A model shows an output different. Without one in the time limit it
    # stays undecided, never equal.
    script = work / "witness.ys"
    lines = [f"read_rtlil {work / 'equiv.il'}", "hierarchy -top equiv"]
    for name in sorted(unproven, key=lambda name: int(name[1:])):
        lines.append(f"log MECO_POINT {name}")
        lines.append(f"sat -prove g_{name} d_{name} -timeout {WITNESS_LIMIT} "
                     f"w:g_{name} w:d_{name} %u %ci*")
    script.write_text("\n".join(lines) + "\n")
    text = gate_netlist.run(["yosys", "-s", str(script)], PROOF_LIMIT, log=work / "witness.log")
    verdicts = {}
    point = None
    for line in text.splitlines():
        if line.startswith("MECO_POINT "):
            point = line.split()[1]
        elif point and "model found: FAIL" in line:
            verdicts[point] = "changed"
        elif point and "no model found: SUCCESS" in line:
            verdicts[point] = "equal"
    return {name: verdicts.get(name, "undecided") for name in unproven}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(target, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    target.write(f"{rule}\n{'  '.join(f'{cell:{width}s}' for cell, width in zip(header, widths)).rstrip()}\n{rule}\n")
    for row in rows:
        target.write("  ".join(f"{str(cell):{width}s}" for cell, width in zip(row, widths)).rstrip() + "\n")
    target.write(f"{rule}\n\n")


def write_report(path, args, summary, rows, spares):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as target:
        target.write("Register comparison\n===================\n\n")
        target.write(f"The next-state functions of the registers in ``{args.gold.name}`` (gold) and "
                     f"``{args.database.parent.name}/{args.database.name}`` (database) are compared "
                     f"with ``{args.scan_enable}`` held at 0. The counts are given below.\n\n")
        table(target, ("Item", "Count"), summary)
        if rows:
            target.write("The differences are listed below.\n\n")
            table(target, ("Kind", "Name", "Reason"), [(kind, f"``{name}``", reason) for kind, name, reason in rows])
        if spares:
            target.write("The spare flops, which are in the database only, are listed below.\n\n")
            table(target, ("Spare flop",), [(f"``{name}``",) for name in spares])


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def masters_in(path):
    with open(path) as source:
        return set(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", source.read()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gold", type=Path, help="synthesised netlist of the revised RTL")
    parser.add_argument("database", type=Path, help="database (.odb) or its netlist")
    parser.add_argument("--work", type=Path, default=Path("build/meco_diff"))
    parser.add_argument("--out", type=Path, help="table of the differences")
    parser.add_argument("--list", type=Path, help="one line per difference: kind and name")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--rename", type=Path,
                        help="table of eco/meco_map.py: spare flops taken as registers of the revision")
    parser.add_argument("--platform", type=Path, default=KIT)
    args = parser.parse_args()
    started = time.time()
    args.work.mkdir(parents=True, exist_ok=True)
    if args.rename:
        for line in args.rename.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "register":
                RENAMED[fields[2]] = fields[1]
        if not RENAMED:
            raise Failure(f"{args.rename} names no register")

    # Netlists and cell kinds
    (args.work / "database").mkdir(exist_ok=True)
    (args.work / "gold").mkdir(exist_ok=True)
    gold_netlist = gate_netlist.netlist_of(args.gold, args.work / "gold")
    database_netlist = gate_netlist.netlist_of(args.database, args.work / "database")
    masters = masters_in(gold_netlist) | masters_in(database_netlist)
    liberty = liberty_files(args.platform, masters)
    if not liberty:
        raise Failure(f"no Liberty files under {args.platform}")
    log(f"INFO  netlists {gold_netlist} and {database_netlist}, {len(liberty)} Liberty files")

    with ThreadPoolExecutor(2) as pool:
        gold_job = pool.submit(export_json, gold_netlist, liberty, args.work, "gold")
        database_job = pool.submit(export_json, database_netlist, liberty, args.work, "database")
        gold_module, database_module = gold_job.result(), database_job.result()
    used = {cell["type"] for module in (gold_module, database_module) for cell in module["cells"].values()}
    cells = read_liberty(liberty, used)
    missing = sorted(used - cells.keys())
    if missing:
        raise Failure(f"no Liberty cell for {', '.join(missing[:8])}")
    kinds = {name: Kind(cell) for name, cell in cells.items()}
    gold = Design(gold_module, kinds, args.scan_enable, "gold")
    database = Design(database_module, kinds, args.scan_enable, "database")
    if not database.scan_enable_bits:
        raise Failure(f"the database has no port {args.scan_enable} to hold at 0")
    log(f"INFO  gold: {len(gold_module['cells'])} cells, {len(gold.registers)} flops; "
        f"database: {len(database_module['cells'])} cells, {len(database.registers)} flops "
        f"({time.time() - started:.0f} s)")

    # Registers by name
    rows = []
    undecided = []
    points = Points()
    compared = {}
    added = sorted(gold.registers.keys() - database.registers.keys())
    only_database = sorted(database.registers.keys() - gold.registers.keys())
    spares = [name for name in only_database if SPARE.match(name)]
    removed = [name for name in only_database if not SPARE.match(name)]
    rows += [("added", name, "register in the gold netlist only") for name in added]
    rows += [("removed", name, "register in the database only") for name in removed]
    common = sorted(gold.registers.keys() & database.registers.keys())
    for name in common:
        clocks = []
        for design in (gold, database):
            instance = design.registers[name]
            kind = kinds[design.cell(instance)["type"]]
            if kind.problem:
                clocks.append((None, None, f"{design.tag} {instance}: {kind.problem}"))
                continue
            root, sense, _, problem = design.clock(design.pin_bit(instance, kind.clock_pin))
            clocks.append((root, kind.edge ^ (1 - sense), problem and f"{design.tag}: {problem}"))
        problems = [clock[2] for clock in clocks if clock[2]]
        if problems:
            undecided.append(("register", name, "; ".join(problems)))
        elif clocks[0][:2] != clocks[1][:2]:
            rows.append(("changed", name, f"clock {clocks[0][0]} edge {clocks[0][1]} "
                                          f"against {clocks[1][0]} edge {clocks[1][1]}"))
        else:
            compared[points.output(("register", name))] = ("register", name, name, name)

    # Primary outputs, without the scan outputs, which only the database
    # drives
    scan_outputs = [label for label in gold.outputs if label.split("[")[0] == SCAN_OUT]
    for label in sorted(gold.outputs.keys() ^ database.outputs.keys()):
        rows.append(("port", label, "output port in one netlist only"))
    for label in sorted(gold.outputs.keys() & database.outputs.keys()):
        if label.split("[")[0] == SCAN_OUT:
            continue
        compared[points.output(("port", label))] = ("port", label, gold.outputs[label],
                                                    database.outputs[label])

    # Macro pins and macro clocks
    for instance in sorted(gold.boxes.keys() ^ database.boxes.keys()):
        rows.append(("macro", instance, "macro in one netlist only"))
    for instance in sorted(gold.boxes.keys() & database.boxes.keys()):
        gold_cell, database_cell = gold.boxes[instance], database.boxes[instance]
        kind = kinds[gold_cell["type"]]
        if database_cell["type"] != gold_cell["type"]:
            rows.append(("macro", instance, f"{gold_cell['type']} against {database_cell['type']}"))
            continue
        for pin, bits in gold_cell["connections"].items():
            if gold_cell["port_directions"][pin] != "input":
                continue
            if pin == kind.clock_pin:
                clocks = [design.clock(design.pin_bit(instance, pin)) for design in (gold, database)]
                problems = [clock[3] for clock in clocks if clock[3]]
                if problems:
                    undecided.append(("macro", instance, "; ".join(problems)))
                elif clocks[0][:2] != clocks[1][:2]:
                    rows.append(("macro", f"{instance}/{pin}", "clock root or edge differs"))
                else:
                    compared[points.output(("box_clock", instance))] = ("box_clock", f"{instance}/{pin}",
                                                                       instance, instance)
                continue
            other = database_cell["connections"].get(pin, [])
            for index, bit in enumerate(bits):
                label = f"{instance}/{port_bit_name(pin, bits, index)}"
                if len(other) != len(bits):
                    rows.append(("macro", label, "pin width differs"))
                    continue
                compared[points.output(("box_pin", label))] = ("box_pin", label, bit, other[index])

    # Both sides, cut open, in one module
    gates = Gates()
    sides = []
    for design, prefix, column in ((gold, "g", 2), (database, "d", 3)):
        cut = Cut(design, points, gates, prefix)
        for output, entry in compared.items():
            kind, item = entry[0], entry[column]
            if kind == "register":
                cut.register(output, item)
            elif kind == "box_clock":
                cut.box_clock(output, item)
            else:
                cut.bit(output, item)
        cut.close()
        sides.append(cut)
        log(f"INFO  {design.tag}: {len(cut.cells)} logic cells in the compared cones, "
            f"{cut.undriven} undriven or undefined bits")
        for problem in sorted(cut.problems):
            undecided.append(("cut", problem, "a cell that is not logic drives a compared cone"))
    inputs = sorted(set().union(*(cut.used for cut in sides)), key=lambda name: int(name[1:]))
    outputs = list(compared)
    write_equiv(args.work / "equiv.il", gates, inputs, outputs)
    log(f"INFO  {len(outputs)} compared outputs, {len(inputs)} cut inputs, {gates.count} gates "
        f"({time.time() - started:.0f} s)")

    # Proof, then a model for each output left unproven
    unproven = prove(args.work, outputs)
    log(f"INFO  equiv_simple: {len(outputs) - len(unproven)} proven, {len(unproven)} unproven "
        f"({time.time() - started:.0f} s)")
    verdicts = witness(args.work, unproven) if unproven else {}
    for output, verdict in sorted(verdicts.items(), key=lambda item: int(item[0][1:])):
        kind, label = compared[output][:2]
        if verdict == "changed":
            reason = {"register": "next-state function", "port": "output function",
                      "box_pin": "macro input function", "box_clock": "macro clock enable"}[kind]
            rows.append(("changed" if kind == "register" else
                         "port" if kind == "port" else "macro", label, reason))
        elif verdict == "undecided":
            undecided.append((kind, label, f"no model within {WITNESS_LIMIT} s"))

    # Report
    rows += [("undecided", f"{kind} {name}", reason) for kind, name, reason in undecided]
    counts = defaultdict(int)
    for row in rows:
        counts[row[0]] += 1
    compared_kinds = defaultdict(int)
    for entry in compared.values():
        compared_kinds["macro" if entry[0].startswith("box") else entry[0]] += 1
    summary = [("registers compared", compared_kinds["register"]),
               ("registers changed", counts["changed"]),
               ("registers added (gold only)", len(added)),
               ("registers removed (database only)", len(removed)),
               ("spare flops (database only)", len(spares)),
               ("outputs compared", compared_kinds["port"]),
               ("outputs changed or unmatched", counts["port"]),
               ("macro pins compared", compared_kinds["macro"]),
               ("macro pins changed or unmatched", counts["macro"]),
               ("scan outputs not compared", len(scan_outputs)),
               ("undecided", len(undecided))]
    for kind, name, reason in rows:
        log(f"{kind:10s}  {name}  ({reason})")
    if args.out:
        write_report(args.out, args, summary, rows, spares)
    if args.list:
        args.list.parent.mkdir(parents=True, exist_ok=True)
        args.list.write_text("".join(f"{kind}\t{name}\n" for kind, name, _ in rows)
                             + "".join(f"spare\t{name}\n" for name in spares))
    log(f"meco_diff: {compared_kinds['register']} registers compared, {counts['changed']} changed, "
        f"{len(added)} added, {len(removed)} removed, {len(spares)} spare flops, "
        f"{counts['port']} of {compared_kinds['port']} outputs and "
        f"{counts['macro']} of {compared_kinds['macro']} macro pins changed, "
        f"{len(undecided)} undecided ({time.time() - started:.0f} s)")
    return 1 if undecided else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"meco_diff: FAIL  {error}")
        sys.exit(2)
