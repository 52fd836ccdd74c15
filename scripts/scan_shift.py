#!/usr/bin/env python3
# ============================================================================
# scan_shift.py    Scan shift simulation through every chain
# ============================================================================

import argparse
import random
import sys
import time
from collections import defaultdict
from pathlib import Path

import gate_netlist
from gate_netlist import Failure

CHAINS         = 16
CONTROL_CHAIN  = 15
SHIFT_PERIOD   = 10.0            # ns, the specification's shift clock
EXTRA_CYCLES   = 100
SEED           = 7
COMPILE_LIMIT  = 900             # s
RUN_LIMIT      = 1800            # s

BUFFERS   = ("BUF", "HB")
INVERTERS = ("INV",)


# ----------------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------------

class Graph:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.loads = defaultdict(list)
        self.driver = {}
        self.aliases = defaultdict(list)
        self.source = {}
        self.inputs = set()
        self.outputs = set()
        for name, (direction, _, _) in netlist.ports.items():
            bits = netlist.port_bits(name)
            (self.inputs if direction == "input" else self.outputs).update(bits)

        unknown = set()
        for cell in netlist.cells:
            model = models.get(gate_netlist.kit_name(cell.master))
            if model is None:
                unknown.add(cell.master)
                continue
            for pin, net in cell.pins.items():
                if not isinstance(net, str):
                    continue
                if pin in model["input"]:
                    self.loads[net].append((cell, pin))
                elif pin in model["output"]:
                    self.driver[net] = (cell, pin)
        if unknown:
            raise Failure(f"no model for {', '.join(sorted(unknown)[:8])}")
        for left, right in netlist.assigns:
            self.aliases[right].append(left)
            self.source[left] = right

    def output_net(self, cell):
        model = gate_netlist.kit_name(cell.master)
        pins = [pin for pin in cell.pins if pin in ("Y", "QN", "Q")]
        if len(pins) != 1:
            raise Failure(f"{cell.name} ({model}) has no single output")
        return pins[0], cell.pins[pins[0]]

    def scan_sinks(self, net):
        """Scan inputs and output ports reached from a net through buffers."""
        sinks = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and net.startswith("scan_out["):
                sinks.append(("port", net, inverted))
            for alias in self.aliases.get(net, ()):
                pending.append((alias, inverted))
            for cell, pin in self.loads.get(net, ()):
                if pin == "SI" and gate_netlist.is_flop(cell.master):
                    sinks.append(("flop", cell, inverted))
                elif cell.master.startswith(BUFFERS + INVERTERS):
                    _, output = self.output_net(cell)
                    if output is not None:
                        pending.append((output, inverted ^ cell.master.startswith(INVERTERS)))
        return sinks

    def clock_root(self, net, cache):
        start = net
        if start in cache:
            return cache[start]
        root = "no clock"
        for _ in range(64):
            if net is None:
                break
            if net in self.inputs:
                root = net
                break
            if net in self.source:
                net = self.source[net]
                continue
            if net not in self.driver:
                root = f"undriven net {net}"
                break
            cell, _ = self.driver[net]
            if "CLK" in cell.pins:
                net = cell.pins["CLK"]
            elif cell.master.startswith(BUFFERS + INVERTERS):
                net = cell.pins.get("A")
            else:
                root = f"{cell.master} {cell.name}"
                break
        cache[start] = root
        return root


# ----------------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------------

def walk(graph, chain, cache):
    """Follow one chain from scan_in to scan_out by its SI pins."""
    net = f"scan_in[{chain}]"
    flops = []
    members = set()
    clocks = set()
    inverted = 0
    while True:
        sinks = graph.scan_sinks(net)
        others = [sink for sink in sinks if sink[0] == "port" and sink[1] != f"scan_out[{chain}]"]
        if others:
            return flops, clocks, inverted, f"reaches {others[0][1]}"
        if len(sinks) == 0:
            return flops, clocks, inverted, f"broken after {len(flops)} flops at net {net}"
        if len(sinks) > 1:
            return flops, clocks, inverted, f"forks after {len(flops)} flops at net {net}"
        kind, target, parity = sinks[0]
        inverted ^= parity
        if kind == "port":
            return flops, clocks, inverted, None
        if target.name in members:
            return flops, clocks, inverted, f"loops back to {target.name}"
        flops.append(target)
        members.add(target.name)
        clocks.add(graph.clock_root(target.pins.get("CLK"), cache))
        pin, net = graph.output_net(target)
        inverted ^= pin == "QN"
        if net is None:
            return flops, clocks, inverted, f"{target.name} output is open"


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def testbench(netlist, cycles, path):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for name, (direction, msb, lsb) in netlist.ports.items():
        width = "" if msb is None else f"[{msb}:{lsb}] "
        kind = "reg " if direction == "input" else "wire"
        initial = " = 0" if direction == "input" else ""
        lines.append(f"  {kind} {width}{name}{initial};")
        connections.append(f"    .{name}({name})")
    half = SHIFT_PERIOD / 2
    lines += [
        "",
        f"  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "",
        f"  {netlist.module} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // Both clocks toggle in one block, so their edges coincide",
        "  always begin",
        f"    #{half};",
        "    core_clk = ~core_clk;",
        "    ctl_clk = ~ctl_clk;",
        "  end",
        "",
        "  initial begin",
        f"    $readmemb(\"{path.parent / 'pattern.mem'}\", pattern);",
        "    scan_en = 1;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge core_clk);",
        "      scan_in = pattern[cycle];",
        "      #1;",
        "      $display(\"SHIFT %b\", scan_out);",
        "    end",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def compare(sent, seen, length, inverted):
    """Bits checked and mismatches, with scan_out[k] = scan_in[k - length]."""
    checked = 0
    wrong = 0
    for cycle in range(length, len(seen)):
        expected = sent[cycle - length] ^ inverted
        checked += 1
        if seen[cycle] != str(expected):
            wrong += 1
    return checked, wrong


def measured_lag(sent, seen, window):
    """The shift length seen in simulation, by correlation."""
    for lag in range(0, len(seen) - window + 1):
        for inverted in (0, 1):
            if all(seen[cycle] == str(sent[cycle - lag] ^ inverted) for cycle in range(lag, len(seen))):
                return lag
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate-level netlist")
    parser.add_argument("design", help="database (.odb) or flat netlist (.v)")
    parser.add_argument("--work", default="build/scan_shift", help="folder for the simulation files")
    arguments = parser.parse_args()

    start = time.time()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    netlist_path = gate_netlist.netlist_of(arguments.design, work)
    models = gate_netlist.library(gate_netlist.kit_models())
    netlist = gate_netlist.read(netlist_path)
    for port in ("core_clk", "ctl_clk", "scan_en", "scan_in", "scan_out"):
        if port not in netlist.ports:
            raise Failure(f"{netlist_path} has no port {port}")
    graph = Graph(netlist, models)
    print(f"INFO  netlist {netlist_path}, {len(netlist.cells)} cells, read in {time.time() - start:.0f} s")

    # Structure
    cache = {}
    chains = []
    chained = set()
    failures = 0
    for chain in range(CHAINS):
        flops, clocks, inverted, fault = walk(graph, chain, cache)
        expected = {"ctl_clk"} if chain == CONTROL_CHAIN else {"core_clk"}
        if fault is None and not flops:
            fault = "holds no flop"
        if fault is None and clocks != expected:
            fault = f"clocked by {', '.join(sorted(clocks))}, expected {', '.join(sorted(expected))}"
        chained.update(flop.name for flop in flops)
        chains.append((chain, flops, clocks, inverted, fault))

    flops = [cell for cell in netlist.cells if gate_netlist.is_flop(gate_netlist.kit_name(cell.master))]
    outside = [cell.name for cell in flops if cell.name not in chained]

    # Simulation
    longest = max(len(entry[1]) for entry in chains)
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(SEED)
    sent = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    (work / "pattern.mem").write_text("".join(
        "".join(str(sent[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n" for cycle in range(cycles)))
    bench = work / "scan_shift_tb.v"
    testbench(netlist, cycles, bench)
    sources = gate_netlist.simulation_sources(netlist_path, work, models)
    simulated = time.time()
    lines = gate_netlist.simulate(bench, "scan_shift_tb", sources, work, COMPILE_LIMIT, RUN_LIMIT)
    simulated = time.time() - simulated

    samples = []
    done = False
    for line in lines:
        if line.startswith("SHIFT DONE"):
            done = True
        elif line.startswith("SHIFT "):
            word = line.split()[1]
            if len(word) != CHAINS:
                raise Failure(f"unparsed simulation line: {line}")
            samples.append(word)
        elif "$finish called" not in line:
            raise Failure(f"unexpected simulation line: {line}")
    if not done or len(samples) != cycles:
        raise Failure(f"simulation printed {len(samples)} of {cycles} cycles")

    # Results
    print(f"INFO  {cycles} shift cycles at {SHIFT_PERIOD} ns, simulated in {simulated:.0f} s")
    print(f"{'':6}{'chain':>5}  {'clock':<17} {'flops':>6} {'shifted':>8} {'checked':>8} {'wrong':>6}")
    for chain, members, clocks, inverted, fault in chains:
        seen = [sample[CHAINS - 1 - chain] for sample in samples]
        checked, wrong = compare(sent[chain], seen, len(members), inverted)
        lag = measured_lag(sent[chain], seen, EXTRA_CYCLES // 2)
        if fault is None and wrong:
            fault = f"{wrong} of {checked} bits wrong" + \
                (f", the output follows the input after {lag} cycles" if lag is not None else "")
        shifted = "none" if lag is None else str(lag)
        passed = fault is None
        failures += not passed
        clock = ",".join(sorted(clocks)) or "-"
        print(f"{'PASS' if passed else 'FAIL':<6}{chain:>5}  {clock:<17} {len(members):>6} {shifted:>8} "
              f"{checked:>8} {wrong:>6}" + ("" if passed else f"  {fault}"))

    if outside:
        failures += 1
        print(f"FAIL  {len(outside)} of {len(flops)} flops are on no chain, such as {outside[0]}")
    else:
        print(f"PASS  all {len(flops)} flops are on a chain")

    print(f"scan_shift: {failures} failures in {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        gate_netlist.fail(str(error))
