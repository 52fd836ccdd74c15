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

![Placed layout](runs/place-5.png)

*Run place-5 (RTL of commit `cc0ce97`) after detailed placement: cells as a
density map, macros in blue, pins in red. North row banks 0 and 1, south row
banks 2 and 3, tag macros below the north gap.*

## Status

The design is **not signed off**. The RTL is complete at full size, passes
every run of its testbench, the coverage and the mutant bars, and meets setup
at SS after placement on the designed floorplan. The flow from the clock tree
to GDS is written, and one pass on the previous RTL (run route-1) reached
global route. Detailed routing, the full sign-off run, the kit-update ECO and
the hand-off views have not been run. RTL freeze is not declared.

The targets of the requirements are compared below with the latest measured
figures. Timing is at SS (0.63 V, 100 C) with 5% OCV, after placement with
ideal clocks and before any timing repair, unless the run is route-1. The RTL
figures come from commit `cc0ce97`, whose RTL is unchanged at the commit of
this file.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, slack >= 0 | WNS +21 ps, TNS 0 | place-5 |
| Control clock, setup at SS | 2.5 ns, slack >= 0 | met | place-5 |
| Hold at SS and FF | slack >= 0 | -118 ps at global route, previous RTL, scan inputs | route-1 |
| Clock insertion delay | core 350 ps, control 420 ps | core 477 to 708 ps, control 536 ps (estimate, previous RTL) | route-1 |
| Clock skew | 80 ps | core 231 ps, control 21 ps (estimate, previous RTL) | route-1 |
| Port budgets | engine 500, hints 560, AXI4 625, AXI4-Lite 1,250 ps | in the SDC, met at placement | place-5 |
| SLVT share | at most 25% of cells | 0% | place-5 |
| Static IR drop | 2% per rail | not measured | |
| Hitting acquires per cycle | at least 0.99 | 1.00 | bench `+test=workload` |
| Rows per bank per cycle | at least 0.99 | 1.00 | bench `+test=workload` |
| Hit acquire latency | at most 5 cycles | 4 | bench `+test=workload` |
| First read row latency | at most 5 cycles | 4 | bench `+test=workload` |
| Outline aspect (height:width) | 1.5 | 1.50 (228 x 339 um die) | place-4 |
| Starting utilization | 48% | 48% at floorplan, 51.5% placed | place-5 |
| Synthesized cells | planned 52,000 | 93,679 | place-5 |
| Kit update ECO | no banned cell, < 5% changed | not started | |

The synthesized size is 1.8 times the planned 52,000 cells with `WAYS = 4`,
mostly because of about 19,500 flip-flops. The specification's size section
gives the corrected figures and a count per unit.

Verification on the RTL of `cc0ce97` (signoff `lock`, `design`, `bench`,
`coverage`, `mutants`): all nine bench runs pass, they cover 100% of the
lines and 99.8% of the branches, and the mutant draw caught 29 of 30 and 20
of 20 (bars 26 and 14). The two Murphi models pass (`make model`, 2.29 M and
0.89 M states) on the pipeline before the slot write moved to A4, and the
reference model's 30 tests pass.

## Open items

- Setup slack at placement is +21 ps, short of the 40 ps the plan keeps for
  the kit update. `runs/place-5.rst` names the next two RTL changes.
- The clock tree of route-1 misses the insertion and skew limits, and its
  scan shift paths miss hold by up to 118 ps after 11,595 hold buffers. The
  scan chains now keep each clock gate's flops together; the effect has not
  been measured.
- Detailed routing, GDS, gate-level simulation, the full sign-off run and
  `signoff/pending` are not done. The own scripts of `make signoff` (scan
  shift, four-state reset simulation, clock insertion and skew, Vt mix) pass
  their planted cases in CI; the scan shift and reset simulations passed on
  the placed database of place-4, and the others have no final database yet.
- One mutant survives: the write-back unit's `freed_next` term stuck at 1
  (`rtl/writeback_unit.sv`, line 287). A branch of the fetch tracker (an R
  beat for an ID with no read outstanding) is reached only by a faulty host.
- The Murphi lookup model writes the slots in A3, so the late slot write of
  the specification's section 4.1 is covered by the testbench alone.
- The kit-update ECO and the hand-off views (GDS, LEF, Liberty, netlist, SPEF,
  SDC) are not built yet.
- Flat timing across a hierarchy does not apply: the block is one flat level.

## Building and testing

The test command is `make ci` (what `.ci/run` calls after installing what it
uses). It runs:

- `signoff run signoff/ctx_cache.toml --only lock,design,bench,coverage,mutants`
  (the testbench on the RTL, its coverage, and mutants),
- `python3 -m pytest model` (the Python reference model's tests),
- the flow through global placement, with the checks that fail on an
  unconstrained endpoint, an unmatched constraint, an illegal macro or an
  unconnected supply, and `scripts/check_floorplan.py` (utilization,
  keep-outs, pin sides, macro orientation, scan chains, routing layers),
- `signoff run --early` on the globally placed database,
- each own check on its planted fault in `tests/cases/`, which must fail.

Other targets: `make place` (through detailed placement), `make final`
(clock tree, routing, extraction and GDS), `make model` (the two Murphi
models, outside CI), `make signoff` (every stage from a clean checkout, then
the full sign-off run and the own scripts). Each flow stage is redone only
when the content of its inputs changes.

## Tools

The project needs these tools, all installed on the `chip` machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command, configured in `signoff/` |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement |
| Verilator | the testbench |
| Icarus Verilog | the scan shift and four-state reset simulations |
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

Figures in this file come from commit `cc0ce97` (RTL) and the runs named in
the table.
