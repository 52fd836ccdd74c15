# ============================================================================
# gate_netlist.py    Gate-level netlist reading and Icarus set-up
# ============================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
MACRO_MODELS = sorted((ROOT / "tb" / "models").glob("*.sv"))

# The kit ships RVT models only, and the other flavours share their logic.
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Flops get a clock-to-output delay in simulation. Clock buffers and gates
# switch in zero time but in different delta cycles, so a flop clocked a few
# deltas late would otherwise take its neighbour's new value.
CLOCK_TO_OUTPUT_NS = 0.05


class Failure(Exception):
    pass


def run(command, timeout, log=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} did not finish within {timeout} s")
    if log is not None:
        Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-15:])
        raise Failure(f"{command[0]} exited with {result.returncode}\n{tail}")
    return result.stdout + result.stderr


# ----------------------------------------------------------------------------
# Netlist from a database
# ----------------------------------------------------------------------------

WRITE_NETLIST = """\
read_db {database}
set physical {{}}
foreach library [[ord::get_db] getLibs] {{
  foreach master [$library getMasters] {{
    set signals 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
        incr signals
      }}
    }}
    if {{$signals == 0}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""


def netlist_of(design, work, timeout=600):
    """Return a Verilog netlist for a database or netlist path."""
    design = Path(design)
    if not design.is_file():
        raise Failure(f"{design} does not exist")
    if design.suffix != ".odb":
        return design
    netlist = work / f"{design.stem}.v"
    script = work / "write_netlist.tcl"
    script.write_text(WRITE_NETLIST.format(database=design.resolve(), netlist=netlist))
    run(["openroad", "-exit", "-no_init", "-threads", "2", str(script)], timeout,
        log=work / "write_netlist.log")
    if not netlist.is_file():
        raise Failure(f"openroad wrote no {netlist}")
    return netlist


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def kit_models():
    files = sorted((KIT / "verilog" / "stdcell").glob("asap7sc7p5t_*.v"))
    if not files:
        raise Failure(f"no cell models under {KIT / 'verilog' / 'stdcell'}")
    if not MACRO_MODELS:
        raise Failure(f"no macro models under {ROOT / 'tb' / 'models'}")
    return files + MACRO_MODELS


def library(files):
    """Module name to its input and output pin names."""
    modules = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*([^;)]*)")
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = {"input": [], "output": [], "inout": []}
            for direction, names in declaration.findall(body):
                for pin in names.split(","):
                    pin = re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]", "", pin).strip()
                    if re.fullmatch(r"\w+", pin):
                        pins[direction].append(pin)
            modules[name] = pins
    return modules


def kit_name(master):
    return VT_SUFFIX.sub("_ASAP7_75t_R", master)


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class Cell:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.cells = []
        self.assigns = []

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = 1 if msb <= lsb else -1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def ports(path):
    """Port directions and ranges from the declarations of a netlist."""
    found = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?\\?([A-Za-z_]\w*)\s*;")
    with open(path) as lines:
        for line in lines:
            match = declaration.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                found[name] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
    if not found:
        raise Failure(f"{path}: no port declarations")
    return found


def module_name(path):
    names = []
    with open(path) as lines:
        for line in lines:
            found = re.match(r"\s*module\s+\\?([A-Za-z_][\w$]*)", line)
            if found:
                names.append(found.group(1))
    if len(names) != 1:
        raise Failure(f"{path}: {len(names)} modules, expected one flat module")
    return names[0]


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    for escaped, word, number, mark in TOKEN.findall(text):
        if escaped:
            yield "name", escaped
        elif word:
            yield "name", word
        elif number:
            yield "number", number
        else:
            yield "mark", mark


def read(path):
    """Read a flat structural netlist with one module."""
    netlist = Netlist()
    stream = list(tokens(Path(path).read_text()))
    position = 0

    def peek():
        return stream[position] if position < len(stream) else ("end", "")

    def take(expected=None):
        nonlocal position
        kind, value = peek()
        if kind == "end" or (expected is not None and value != expected):
            raise Failure(f"{path}: expected '{expected}' near token {position}, found '{value}'")
        position += 1
        return value

    def net():
        kind, value = peek()
        if kind == "number":
            take()
            return value
        if value == "{":
            take("{")
            parts = [net()]
            while take() == ",":
                parts.append(net())
            return tuple(parts)
        name = take()
        if peek()[1] == "[":
            take("[")
            index = take()
            if peek()[1] == ":":
                raise Failure(f"{path}: part select {name}[{index}:...] near token {position} is not read")
            take("]")
            name = f"{name}[{index}]"
        return name

    def statement_end():
        while take() != ";":
            pass

    modules = 0
    while peek()[0] != "end":
        keyword = take()
        if keyword == "module":
            modules += 1
            netlist.module = take()
            statement_end()
        elif keyword == "endmodule":
            continue
        elif keyword in ("input", "output", "inout", "wire"):
            msb = lsb = None
            if peek()[1] == "[":
                take("[")
                msb = int(take())
                take(":")
                lsb = int(take())
                take("]")
            while True:
                name = take()
                if keyword != "wire":
                    netlist.ports[name] = (keyword, msb, lsb)
                if take() == ";":
                    break
        elif keyword == "assign":
            left = net()
            take("=")
            right = net()
            take(";")
            netlist.assigns.append((left, right))
        else:
            name = take()
            take("(")
            pins = {}
            while peek()[1] != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = None if peek()[1] == ")" else net()
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            netlist.cells.append(Cell(keyword, name, pins))
    if modules != 1:
        raise Failure(f"{path}: {modules} modules, expected one flat module")
    return netlist


# ----------------------------------------------------------------------------
# Simulation netlist
# ----------------------------------------------------------------------------

CELL_LINE = re.compile(r"^(\s*)([A-Za-z]\w*_ASAP7_75t_(?:R|L|SL))(\s)")


def simulation_sources(netlist_path, work, models):
    """Rename cells to the kit's models and wrap the flops with a delay."""
    renamed = work / "netlist_sim.v"
    masters = set()

    def rename(found):
        master = found.group(2)
        masters.add(master)
        model = kit_name(master)
        if is_flop(model):
            model += "_delayed"
        return found.group(1) + model + found.group(3)

    with open(netlist_path) as source, open(renamed, "w") as target:
        for line in source:
            target.write(CELL_LINE.sub(rename, line, count=1))

    missing = sorted(master for master in masters if kit_name(master) not in models)
    if missing:
        raise Failure(f"no simulation model for {', '.join(missing[:8])}")

    shims = ["`timescale 1ns/1ps"]
    for model in sorted({kit_name(master) for master in masters if is_flop(kit_name(master))}):
        pins = models[model]
        outputs, inputs = pins["output"], pins["input"]
        shims.append(f"\nmodule {model}_delayed ({', '.join(outputs + inputs)});")
        shims.append(f"  output {', '.join(outputs)};")
        shims.append(f"  input {', '.join(inputs)};")
        shims.append(f"  wire {', '.join(pin + '_cell' for pin in outputs)};")
        connections = [f".{pin}({pin}_cell)" for pin in outputs] + [f".{pin}({pin})" for pin in inputs]
        shims.append(f"  {model} model ({', '.join(connections)});")
        for pin in outputs:
            shims.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {pin} = {pin}_cell;")
        shims.append("endmodule")
    wrappers = work / "flop_delay.v"
    wrappers.write_text("\n".join(shims) + "\n")
    return [wrappers, renamed]


def simulate(testbench, top, sources, work, compile_timeout, run_timeout):
    """Compile with Icarus and run; return the lines printed by the bench."""
    image = work / "sim.vvp"
    files = [str(path) for path in [testbench, *sources, *kit_models()]]
    run(["iverilog", "-g2012", "-o", str(image), "-s", top, *files], compile_timeout,
        log=work / "iverilog.log")
    output = run(["vvp", "-n", str(image)], run_timeout, log=work / "vvp.log")
    return output.splitlines()


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)
