#!/usr/bin/env python3
# ============================================================================
# reset_xsim.py    Four-state reset simulation of the netlist
# ============================================================================

import argparse
import sys
import time
from pathlib import Path

import gate_netlist
from gate_netlist import Failure

CORE_PERIOD          = 1.25      # ns, the specification's core_clk
CORE_RESET_CYCLES    = 8         # the specification's minimum lengths
HOST_RESET_CYCLES    = 8
CONTROL_RESET_CYCLES = 4         # ctl_clk cycles
CHECK_CYCLES         = 32        # core_clk cycles after the resets end
COMPILE_LIMIT        = 900       # s
RUN_LIMIT            = 600       # s

CLOCKS = ("core_clk", "ctl_clk")
RESETS = ("core_rst_n", "host_rst_n", "ctl_rst_n")

# Handshake outputs, in the order of the interface specification's port tables
CONTROL_OUTPUTS = [
    "sched_hint_ready",
    "parse_hint_ready",
    "tx_acq_req_ready",
    "tx_acq_rsp_valid",
    "tx_acq_rel_ready",
    "tx_rd_req_ready",
    "tx_rd_rsp_valid",
    "tx_wr_ready",
    "rx_acq_req_ready",
    "rx_acq_rsp_valid",
    "rx_acq_rel_ready",
    "rx_rd_req_ready",
    "rx_rd_rsp_valid",
    "rx_wr_ready",
    "m_axi_awvalid",
    "m_axi_wvalid",
    "m_axi_bready",
    "m_axi_arvalid",
    "m_axi_rready",
    "s_axil_awready",
    "s_axil_wready",
    "s_axil_bvalid",
    "s_axil_arready",
    "s_axil_rvalid",
]


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def testbench(module, ports, cycles, path):
    lines = ["`timescale 1ns/1ps", "", "module reset_xsim_tb;", ""]
    connections = []
    for name, (direction, msb, lsb) in ports.items():
        width = "" if msb is None else f"[{msb}:{lsb}] "
        if direction == "input":
            # Every sink is ready and no source is valid
            value = 1 if name.endswith("ready") else 0
            lines.append(f"  reg  {width}{name} = {value};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f"    .{name}({name})")
    half = CORE_PERIOD / 2
    lines += [
        "",
        "  integer edge_count = 0;",
        "",
        f"  {module} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // ctl_clk rises on every second rising edge of core_clk",
        "  always begin",
        f"    #{half};",
        "    core_clk = 1;",
        "    ctl_clk = ~ctl_clk;",
        "    edge_count = edge_count + 1;",
        f"    #{half};",
        "    core_clk = 0;",
        "  end",
        "",
        "  initial begin",
        f"    repeat ({CORE_RESET_CYCLES}) @(posedge core_clk);",
        f"    #{half / 2} core_rst_n = 1;",
        "  end",
        "",
        "  initial begin",
        f"    repeat ({HOST_RESET_CYCLES}) @(posedge core_clk);",
        f"    #{half / 2} host_rst_n = 1;",
        "  end",
        "",
        "  initial begin",
        f"    repeat ({CONTROL_RESET_CYCLES}) @(posedge ctl_clk);",
        f"    #{half / 2} ctl_rst_n = 1;",
        "  end",
        "",
        "  initial begin",
        f"    repeat ({cycles}) begin",
        "      @(negedge core_clk);",
        "      $display(\"SAMPLE %0d %b%b%b %b\", edge_count, core_rst_n, host_rst_n, ctl_rst_n, {"
        + ", ".join(CONTROL_OUTPUTS) + "});",
        "    end",
        "    $display(\"SAMPLE DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a gate-level netlist")
    parser.add_argument("design", help="flat netlist (.v) or database (.odb)")
    parser.add_argument("--work", default="build/reset_xsim", help="folder for the simulation files")
    arguments = parser.parse_args()

    start = time.time()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    # Icarus 13 does not elaborate the RTL, which indexes arrays of vectors
    # by loop variables in always_comb, so a gate-level netlist is simulated.
    netlist_path = gate_netlist.netlist_of(arguments.design, work)
    ports = gate_netlist.ports(netlist_path)
    module = gate_netlist.module_name(netlist_path)

    # Port list against the netlist
    missing = [name for name in CONTROL_OUTPUTS + list(CLOCKS + RESETS) if name not in ports]
    if missing:
        raise Failure(f"{netlist_path} lacks the ports {', '.join(missing)}")
    unlisted = [name for name, (direction, _, _) in ports.items()
                if direction == "output" and name.endswith(("valid", "ready")) and name not in CONTROL_OUTPUTS]
    if unlisted:
        raise Failure(f"handshake outputs missing from the checked list: {', '.join(unlisted)}")
    wide = [name for name in CONTROL_OUTPUTS if ports[name][1] is not None]
    if wide:
        raise Failure(f"control outputs wider than one bit: {', '.join(wide)}")

    # Simulation
    reset_edges = max(CORE_RESET_CYCLES, HOST_RESET_CYCLES, 2 * CONTROL_RESET_CYCLES)
    cycles = reset_edges + 1 + CHECK_CYCLES
    bench = work / "reset_xsim_tb.v"
    testbench(module, ports, cycles, bench)
    models = gate_netlist.library(gate_netlist.kit_models())
    sources = gate_netlist.simulation_sources(netlist_path, work, models)
    lines = gate_netlist.simulate(bench, "reset_xsim_tb", sources, work, COMPILE_LIMIT, RUN_LIMIT)

    samples = []
    done = False
    for line in lines:
        fields = line.split()
        if line == "SAMPLE DONE":
            done = True
        elif len(fields) == 4 and fields[0] == "SAMPLE" and fields[1].isdigit() \
                and len(fields[2]) == len(RESETS) and len(fields[3]) == len(CONTROL_OUTPUTS):
            samples.append((int(fields[1]), fields[2], fields[3]))
        elif "$finish called" not in line:
            raise Failure(f"unparsed simulation line: {line}")
    if not done or len(samples) != cycles:
        raise Failure(f"simulation printed {len(samples)} of {cycles} cycles")

    # The resets end at the first edge that samples them all at 1, and every
    # sample taken after that edge is checked.
    ending = [edge for edge, resets, _ in samples if resets == "111"]
    if not ending:
        raise Failure("the resets never ended in simulation")
    end_edge = ending[0] + 1
    checked = [(edge, values) for edge, _, values in samples if edge >= end_edge]
    if len(checked) < CHECK_CYCLES:
        raise Failure(f"only {len(checked)} cycles after the resets")
    first_known = next((edge for edge, _, values in samples if set(values) <= set("01")), None)

    print(f"INFO  netlist {netlist_path}")
    print(f"INFO  core_rst_n and host_rst_n {CORE_RESET_CYCLES} core_clk cycles, ctl_rst_n "
          f"{CONTROL_RESET_CYCLES} ctl_clk cycles, all from time 0, ending at core_clk edge {end_edge}")
    if first_known is None:
        print(f"INFO  the {len(CONTROL_OUTPUTS)} control outputs are never all known")
    else:
        print(f"INFO  all {len(CONTROL_OUTPUTS)} control outputs known from edge {first_known}")
    print(f"{'':6}{'output':<20} {'unknown':>8} {'first':>6} {'after reset':<12}")
    failures = 0
    for index, name in enumerate(CONTROL_OUTPUTS):
        unknown = [edge for edge, values in checked if values[index] not in "01"]
        trace = "".join(values[index] for _, values in checked[:12])
        passed = not unknown
        failures += not passed
        first = str(unknown[0]) if unknown else "-"
        print(f"{'PASS' if passed else 'FAIL':<6}{name:<20} {len(unknown):>8} {first:>6} {trace:<12}")
    print(f"reset_xsim: {failures} failures over edges {end_edge} to {checked[-1][0]}, "
          f"{time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        gate_netlist.fail(str(error))
