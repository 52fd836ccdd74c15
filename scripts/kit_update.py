#!/usr/bin/env python3
# ============================================================================
# kit_update.py    Kit update: banned masters and raised wire capacitance
# ============================================================================

import argparse
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

CAP_FACTOR = 1.15
RAISED_LAYERS = (2, 3, 4, 5)
SIGNAL_LAYERS = (2, 3, 4, 5, 6, 7)
FLAVOURS = ("RVT", "LVT", "SLVT")

parser = argparse.ArgumentParser()
parser.add_argument("--platform", type=Path,
                    default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
parser.add_argument("--corner", default="SS")
parser.add_argument("--out", type=Path, default=Path("build/kit"))
args = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)")
AREA = re.compile(r"^\s*area\s*:\s*([-0-9.eE+]+)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")


def read_liberty(path):
    """Cells of one file, each with area, input pins and output functions."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as source:
        for line in source:
            match = CELL.match(line)
            if match:
                cell = {"area": None, "inputs": [], "functions": {}}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = PIN.match(line)
                if match and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                match = AREA.match(line)
                if match and pin is None:
                    cell["area"] = float(match.group(1))
                if pin is not None:
                    match = DIRECTION.match(line)
                    if match and depth == pin_depth + 1:
                        if match.group(1) == "input":
                            cell["inputs"].append(pin)
                    match = FUNCTION.match(line)
                    if match and depth == pin_depth + 1:
                        cell["functions"][pin] = match.group(1)

            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def evaluate(expression, values):
    """Liberty Boolean function: ! and ' invert, * and & and, + and | or, ^ xor."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(expression)
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = conjunction() != value
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(expression)
    return result


def truth_table(cell):
    """Input names and each output's values over every input combination."""
    inputs = sorted(cell["inputs"])
    if not cell["functions"] or not inputs or len(inputs) > 8:
        return None
    tables = []
    for output, function in sorted(cell["functions"].items()):
        if not set(re.findall(r"[A-Za-z_]\w*", function)) <= set(inputs):
            return None
        values = tuple(evaluate(function, dict(zip(inputs, bits)))
                       for bits in itertools.product((False, True), repeat=len(inputs)))
        tables.append((output, values))
    return tuple(inputs), tuple(tables)


def parity_kind(table):
    """'xor' or 'xnor' for a single-output parity cell of two or more inputs."""
    if table is None or len(table[1]) != 1 or len(table[0]) < 2:
        return None
    inputs, ((_, values),) = table
    parity = tuple(sum(bits) % 2 == 1
                   for bits in itertools.product((False, True), repeat=len(inputs)))
    if values == parity:
        return "xor"
    if values == tuple(not bit for bit in parity):
        return "xnor"
    return None


# ----------------------------------------------------------------------------
# Cells of every flavour at one corner
# ----------------------------------------------------------------------------

library_dir = args.platform / "lib" / "NLDM"
cells = {}
for flavour in FLAVOURS:
    paths = sorted(library_dir.glob(f"asap7sc7p5t_*_{flavour}_{args.corner}_nldm_*.lib*"))
    if not paths:
        fail(f"no {flavour} Liberty at {args.corner} under {library_dir}")
    for path in paths:
        for name, cell in read_liberty(path).items():
            if cell["area"] is None:
                fail(f"{name} in {path.name} has no area")
            cell["flavour"] = flavour
            cells[name] = cell
print(f"INFO  {len(cells)} cells read from {library_dir} at {args.corner}")

# ----------------------------------------------------------------------------
# Banning rules
# ----------------------------------------------------------------------------

rules = []

complex_gate = re.compile(r"^(AOI|OAI)\d")
rules.append(("SLVT AOI and OAI with three or four inputs",
              sorted(name for name, cell in cells.items()
                     if cell["flavour"] == "SLVT" and complex_gate.match(name)
                     and len(cell["inputs"]) in (3, 4))))

tables = {name: truth_table(cell) for name, cell in cells.items()}
kinds = {name: parity_kind(table) for name, table in tables.items()}
for kind in ("xor", "xnor"):
    for flavour in FLAVOURS:
        family = {name: cells[name]["area"] for name in cells
                  if kinds[name] == kind and cells[name]["flavour"] == flavour}
        smallest = min(family.values(), default=None)
        rules.append((f"smallest {kind.upper()} by area in {flavour}",
                      sorted(name for name, area in family.items() if area == smallest)))

banned = []
for title, matches in rules:
    print(f"RULE  {title}: {len(matches)}")
    for name in matches:
        cell = cells[name]
        print(f"      {name:28s} {len(cell['inputs'])} inputs  {cell['area']:.5f} um2")
    if not matches:
        fail(f"rule '{title}' matches no cell")
    banned += matches

args.out.mkdir(parents=True, exist_ok=True)
(args.out / "banned.txt").write_text("".join(f"{name}\n" for name in sorted(set(banned))))

# Only the flavours that the session loaded are found, so absent names are
# skipped quietly.
with open(args.out / "dont_use.tcl", "w") as target:
    target.write("set kit_banned_masters {\n")
    target.writelines(f"  {name}\n" for name in sorted(set(banned)))
    target.write("}\n\n")
    target.write("foreach master $kit_banned_masters {\n")
    target.write("  set lib_cells [get_lib_cells -quiet */$master]\n")
    target.write("  if {[llength $lib_cells] > 0} {\n")
    target.write("    set_dont_use $lib_cells\n")
    target.write("  }\n")
    target.write("}\n")

# Candidates for each banned master: the same truth table on the same pins,
# nearest threshold voltage first (SLVT last among equals), then nearest area.
# The edit step keeps a same-footprint candidate ahead of the rest.
def vt_distance(banned_flavour, flavour):
    return abs(FLAVOURS.index(banned_flavour) - FLAVOURS.index(flavour))


with open(args.out / "replacements.tcl", "w") as target:
    target.write("set kit_replacements [dict create]\n")
    for name in sorted(set(banned)):
        cell = cells[name]
        if tables[name] is None:
            fail(f"{name} has no combinational function to match")
        candidates = [other for other in cells
                      if other not in banned and tables[other] == tables[name]]
        candidates.sort(key=lambda other: (vt_distance(cell["flavour"], cells[other]["flavour"]),
                                           cells[other]["flavour"] == "SLVT",
                                           abs(cells[other]["area"] - cell["area"]), other))
        if not candidates:
            fail(f"{name} has no allowed cell of the same function")
        target.write(f"dict set kit_replacements {name} {{{' '.join(candidates)}}}\n")
        print(f"SWAP  {name:28s} -> {' '.join(candidates[:4])}")

# ----------------------------------------------------------------------------
# Layer RC for the flow
# ----------------------------------------------------------------------------

set_rc = args.platform / "setRC.tcl"
if not set_rc.is_file():
    fail(f"{set_rc} is missing")

LAYER_RC = re.compile(r"^set_layer_rc\s+-layer\s+M(\d+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")
WIRE_RC = re.compile(r"^set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")

base = {}
lines = set_rc.read_text().splitlines()
for line in lines:
    match = LAYER_RC.match(line.strip())
    if match:
        base[int(match.group(1))] = float(match.group(3))
missing = [layer for layer in SIGNAL_LAYERS if layer not in base]
if missing:
    fail(f"{set_rc.name} gives no capacitance for M{missing[0]}")
raised = {layer: cap * (CAP_FACTOR if layer in RAISED_LAYERS else 1.0) for layer, cap in base.items()}

# The platform's wire RC is an average over the routing layers, so it rises
# by the share of M2 to M5 in the capacitance of M2 to M7.
wire_factor = sum(raised[layer] for layer in SIGNAL_LAYERS) / sum(base[layer] for layer in SIGNAL_LAYERS)

layer_lines = 0
with open(args.out / "layer_rc.tcl", "w") as target:
    target.write(f"# {set_rc} with M2 to M5 capacitance x{CAP_FACTOR}\n")
    for line in lines:
        stripped = line.strip()
        layer_match = LAYER_RC.match(stripped)
        wire_match = WIRE_RC.match(stripped)
        if layer_match:
            layer = int(layer_match.group(1))
            stripped = (f"set_layer_rc -layer M{layer} -resistance {layer_match.group(2)}"
                        f" -capacitance {raised[layer]:.5E}")
            layer_lines += layer in RAISED_LAYERS
        elif wire_match:
            capacitance = float(wire_match.group(3)) * wire_factor
            stripped = (f"set_wire_rc {wire_match.group(1)} -resistance {wire_match.group(2)}"
                        f" -capacitance {capacitance:.5E}")
        elif stripped.startswith("set_wire_rc"):
            fail(f"unparsed line in {set_rc.name}: {stripped}")
        target.write(stripped + "\n")
if layer_lines != len(RAISED_LAYERS):
    fail(f"{layer_lines} of {len(RAISED_LAYERS)} layers raised in layer_rc.tcl")
print(f"RC    layer_rc.tcl: M2 to M5 capacitance x{CAP_FACTOR}, wire RC x{wire_factor:.4f}")

# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------

# A table is headed 'Metal N KIND ...'. Its rows hold the spacing, the
# coupling and fringe capacitance, and the resistance, so only the second and
# third columns are scaled. RESOVER tables carry resistance alone.
rules_path = args.platform / "rcx_patterns.rules"
if not rules_path.is_file():
    fail(f"{rules_path} is missing")

HEADER = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
DIST = re.compile(r"^DIST\s+count\s+(\d+)\s+width\s+\S+")
NUMBER_ROW = re.compile(r"^\s*[-0-9.eE+]+(\s+[-0-9.eE+]+){3}\s*$")

scaled_rows = {layer: 0 for layer in RAISED_LAYERS}
kept_rows = 0
metal = kind = None
expected = None
with open(rules_path) as source, open(args.out / "rcx_patterns_kit.rules", "w") as target:
    for number, line in enumerate(source, 1):
        header = HEADER.match(line)
        dist = DIST.match(line)
        if header:
            metal, kind = int(header.group(1)), header.group(2)
        elif dist:
            expected = int(dist.group(1))
        elif line.startswith("END DIST"):
            if expected != 0:
                fail(f"{rules_path.name}:{number}: table ends {expected} rows short")
            expected = None
        elif expected is not None:
            if not NUMBER_ROW.match(line):
                fail(f"{rules_path.name}:{number}: unparsed row: {line.rstrip()}")
            expected -= 1
            if metal in RAISED_LAYERS and kind != "RESOVER":
                fields = line.split()
                fields[1] = f"{float(fields[1]) * CAP_FACTOR:g}"
                fields[2] = f"{float(fields[2]) * CAP_FACTOR:g}"
                line = " ".join(fields) + "\n"
                scaled_rows[metal] += 1
            else:
                kept_rows += 1
        target.write(line)
for layer, count in scaled_rows.items():
    if count == 0:
        fail(f"no capacitance row of Metal {layer} in {rules_path.name}")
print("RC    rcx_patterns_kit.rules: "
      + ", ".join(f"M{layer} {count} rows" for layer, count in scaled_rows.items())
      + f" scaled, {kept_rows} rows kept")
print(f"PASS  kit update written to {args.out}: {len(set(banned))} banned masters")
