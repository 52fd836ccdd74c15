# ctx_cache: connection context staging cache

`ctx_cache` holds the 128-byte connection contexts that the transmit and
receive engines of one 200G port of a storage SmartNIC work on. An engine
acquires a connection by its 24-bit ID and gets a 9-bit slot handle, reads
and rewrites the context's two 512-bit rows by handle, and releases it.
Contexts are fetched from host memory over a 512-bit AXI4 master and written
back when a dirty slot is reused. Hints from the transmit scheduler and the
receive parser prefetch contexts ahead of the acquires. The store is four
ways of 128 sets (512 slots) in 16 `fakeram_256x128` macros, with the tags in
two `fakeram7_128x64` macros. The block is built flat in ASAP7 for an
800 MHz core clock and a 400 MHz control clock (AXI4-Lite registers).

![Placed layout](runs/place-4.png)

*Run place-4 (commit `0675679`) after detailed placement: cells as a density
map, macros in blue, pins in red. North row banks 0 and 1, south row banks 2
and 3, tag macros below the north gap.*

## Status

The design is **not signed off**. The RTL is complete at full size, passes
every run of its testbench and the mutant bars, and is placed on the
designed floorplan. Placed setup timing still misses. Clock trees, routing,
the full sign-off run, the kit-update ECO and the hand-off views are not built
yet. RTL freeze is not declared.

The targets of the requirements are compared below with the latest measured
figures. Timing is at SS (0.63 V, 100 C) with 5% OCV, after placement with
ideal clocks and before any timing repair. The RTL figures come from commit
`0675679`, whose RTL is unchanged at the commit of this file.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, slack >= 0 | WNS -136 ps, TNS -190 ns | place-4 |
| Control clock, setup at SS | 2.5 ns, slack >= 0 | met, worst +376 ps | place-4 |
| Hold at SS and FF | slack >= 0 | not measured (no clock tree) | |
| Clock insertion delay | core 350 ps, control 420 ps | not measured | |
| Clock skew | 80 ps | not measured | |
| Port budgets | engine 500, hints 560, AXI4 625, AXI4-Lite 1,250 ps | in the SDC; one engine output group fails by 54 ps | place-4 |
| SLVT share | at most 25% of cells | 0% | place-4 |
| Static IR drop | 2% per rail | not measured | |
| Hitting acquires per cycle | at least 0.99 | 1.00 | bench `+test=workload` |
| Rows per bank per cycle | at least 0.99 | 1.00 | bench `+test=workload` |
| Hit acquire latency | at most 5 cycles | 4 | bench `+test=workload` |
| First read row latency | at most 5 cycles | 4 | bench `+test=workload` |
| Outline aspect (height:width) | 1.5 | 1.50 (228 x 339 um die) | place-4 |
| Starting utilization | 48% | 48% at floorplan, 52.0% placed | place-4 |
| Synthesized cells | planned 52,000 | 93,151 | place-4 |
| Kit update ECO | no banned cell, < 5% changed | not started | |

The synthesized size is 1.8 times the planned 52,000 cells with `WAYS = 4`,
mostly because of about 19,500 flip-flops. The specification's size section
gives the corrected figures and a count per unit.

Verification on the RTL (signoff `lock`, `design`, `bench`, `mutants`): all
nine bench runs pass, and the mutant draw caught 45 of 50 (bars 26 of 30 and
14 of 20). The two Murphi models pass (`make model`, 2.29 M and 0.89 M
states), and the reference model's 29 tests pass.

## Open items

- Placed setup timing misses by 136 ps, against the aim of about -62 ps at
  placement. Four placement runs took WNS from -730 ps to -136 ps, and
  `runs/place-4.rst` names the three remaining causes and their RTL fixes.
- Mutant survivors without a better test yet: the fetch tracker's pair-free
  flag, the reset value of a slot state, a pseudo-LRU update, and the
  write-back-buffered update of two single slots.
- No bench run can tell a drained R beat (of a fetch issued before a core
  reset) from a fill, so removing the drain rule in the fetch tracker is not
  caught by the bench.
- Gate-level simulation, coverage, the scan shift simulation and the
  four-state reset simulation have not been run.
- Clock trees, routing, GDS, the full sign-off run, the kit-update ECO and the
  hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) are not built yet.
- Flat timing across a hierarchy does not apply: the block is one flat level.

## Building and testing

The test command is `make ci` (what `.ci/run` calls after installing what it
uses). It runs:

- `signoff run signoff/ctx_cache.toml --only lock,design,bench,mutants`
  (the testbench on the RTL, and mutants),
- `python3 -m pytest model` (the Python reference model's tests),
- the flow through global placement, with the checks that fail on an
  unconstrained endpoint, an unmatched constraint, an illegal macro or an
  unconnected supply, and `scripts/check_floorplan.py` (utilization,
  keep-outs, pin sides, macro orientation, scan chains, routing layers),
- `signoff run --early` on the globally placed database.

Other targets: `make place` (through detailed placement), `make model` (the
two Murphi models, outside CI), `make signoff` (every level from a clean
checkout, then the full sign-off run).

## Tools

The project needs these tools, all installed on the `chip` machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command, configured in `signoff/` |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement |
| Verilator | the testbench |
| rumur (Debian package) | the Murphi models of `make model` |
| Python 3 with pytest (PyPI) | the reference model's tests |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench; `tb/models/` the SRAM macro models |
| `model/` | Murphi protocol models and the Python reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, hooks, floorplan, power grid and scan scripts |
| `scripts/` | own checks and the layout picture generator |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review table, integration notes |
| `runs/` | run table and run records |
| `tests/cases/` | inputs that make the own checks fail |

Figures in this file come from commit `0675679` (RTL) and the runs named in
the table.
