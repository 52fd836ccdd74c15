#!/usr/bin/env python3
# ============================================================================
# meco_planted.py    Synthesized netlist with one gate or clock altered
# ============================================================================

import re
import sys
from collections import Counter

fault, source, target, expected = sys.argv[1:5]
with open(source) as netlist:
    text = netlist.read()

INSTANCE = re.compile(r"^  (\w+) (\\\S+ |\w+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
NAND = "NAND2x1_ASAP7_75t_R"
AND = "AND2x2_ASAP7_75t_R"
CLOCKS = ("core_clk", "ctl_clk")

instances = []
uses = Counter()
for found in INSTANCE.finditer(text):
    pins = dict(PIN.findall(found.group(3)))
    instances.append((found, pins))
    uses.update(pins.values())
flops = [(found, pins) for found, pins in instances if found.group(1).startswith("DFF")]
loads = {pins["D"]: (found.group(2).strip(), pins["CLK"]) for found, pins in flops}


def register(instance):
    return re.sub(r"\$_[A-Z]+_[A-Z0-9]+_$", "", instance.lstrip("\\"))


# One NAND2 that drives the D pin of one flop and nothing else becomes an
# AND2, so exactly that register changes. A flop on a gated clock is taken
# first, because its next-state function also holds the gate's enable.
if fault == "gate":
    candidates = []
    for found, pins in instances:
        net = pins.get("Y")
        if found.group(1) == NAND and re.fullmatch(r"_\d+_", net or "") and uses[net] == 2 and net in loads:
            instance, clock = loads[net]
            candidates.append((clock in CLOCKS, found.group(2).strip(), found, instance))
    if not candidates:
        sys.exit(f"meco_planted: no {NAND} drives a flop alone in {source}")
    _, gate, found, instance = sorted(candidates, key=lambda item: item[:2])[0]
    start = found.start(1)
    altered = text[:start] + AND + text[start + len(NAND):]
    line = f"changed\t{register(instance)}\n"
    print(f"meco_planted: {gate} made {AND}, register {register(instance)} changes")

# The first flop on the core clock is clocked from its own D net, which no
# comparison can trace to a clock port.
elif fault == "clock":
    found, pins = sorted(((found, pins) for found, pins in flops if pins["CLK"] == CLOCKS[0]),
                         key=lambda item: item[0].group(2))[0]
    block = found.group(0)
    altered = text[:found.start()] + block.replace(".CLK(core_clk)", f".CLK({pins['D']})") \
        + text[found.end():]
    line = f"undecided\tregister {register(found.group(2).strip())}\n"
    print(f"meco_planted: {found.group(2).strip()} clocked from {pins['D']}")

else:
    sys.exit(f"unknown fault {fault}")

with open(target, "w") as netlist:
    netlist.write(altered)
with open(expected, "w") as listing:
    listing.write(line)
