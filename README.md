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

![Layout](runs/pass-1.png)

*Run pass-1 (RTL of commit `cc0ce97`) after global routing: cells as a
density map, macros in blue, pins in red. North row banks 0 and 1, south row
banks 2 and 3, tag macros below the north gap. The gap between banks 2 and 3
and the south channels hold the densest logic, where global routing
overflowed.*

## Status

The design is **not signed off**. RTL freeze is declared at commit
`7b94ab9`. The frozen outline is a die of 228.096 um by 339.120 um
(die_area_um2 = 77,351.9) with a core of 223.776 um by 334.800 um, fixed in
`flow/config.mk`. After freeze, an RTL change needs a reason from a report,
a review or a failing test, named in its commit.

The first full pass (run pass-1) took the RTL of commit `cc0ce97` through
synthesis, placement and the clock trees from a clean checkout of `266b119`
with `make signoff`. It stopped in global routing with a total overflow of 57 after 30 extra iterations, and
the later stages were run by hand on that database (`runs/pass-1.rst`). No
`make signoff` run from a clean checkout has yet reached GDS. The frozen RTL
differs from the RTL of pass-1 only in the read of `WB_FAILED_CONN`, which
is masked by the entry's failed bit.

Detailed routing of pass-1 left 57,473 violations after its first iteration
and 45.9 GB of memory, and was stopped, so there is no GDS, SPEF or final
database, and `signoff run` has not run in full. The checks that need no
routing were run on the clock-tree database: placement, size, equivalence,
RTL match, crossings, grid, macros and structure pass, gate-level
simulation fails only the register test whose fault the frozen RTL fixes,
the own scan shift, four-state reset and Vt checks pass, and the clock tree
misses its insertion and skew limits. Every open sign-off item stands in `signoff/pending` with its figure
and cause.

The targets of the requirements are compared below with the latest measured
figures. Timing is at SS (0.63 V, 100 C) with 5% OCV unless the row says
otherwise. Every figure names its run. Runs pass-1 and place-5 are of the RTL
of commit `cc0ce97`, route-1 of `0675679`. Timing that involves the SRAM
macros rests on their typical-only Liberty views and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, slack >= 0 | +36 ps placed; +20.6 ps after the tree (flow estimate) | pass-1 |
| Control clock, setup at SS | 2.5 ns, slack >= 0 | met after the tree (flow estimate) | pass-1 |
| Hold at SS and FF | slack >= 0 | -66.7 ps after 22,734 hold buffers (flow estimate) | pass-1 |
| Clock insertion delay | core 350 ps, control 420 ps | core 724 ps, control 564 ps (clock-tree database, estimate) | pass-1 |
| Clock skew | 80 ps | core 240 ps, control 25 ps (estimate) | pass-1 |
| Port budgets | engine 500, hints 560, AXI4 625, AXI4-Lite 1,250 ps | in the SDC; met at placement (+36 ps on `m_axi_wdata`) | pass-1 |
| SLVT share | at most 25% of cells | 0% (clock-tree database) | pass-1 |
| Static IR drop | 2% per rail | not measured, no routed database | |
| Routing, DRC, LVS | clean | not reached; 57,473 violations after the first routing iteration | pass-1 |
| Hitting acquires per cycle | at least 0.99 | 1.00 | bench `+test=workload`, commit `7b94ab9` |
| Rows per bank per cycle | at least 0.99 | 1.00 | bench `+test=workload`, commit `7b94ab9` |
| Hit acquire latency | at most 5 cycles | 4 | bench `+test=workload`, commit `7b94ab9` |
| First read row latency | at most 5 cycles | 4 | bench `+test=workload`, commit `7b94ab9` |
| Outline aspect (height:width) | 1.5 | 1.50 (228.096 x 339.120 um die, frozen) | pass-1 |
| Starting utilization | 48% | 48.09% at floorplan, 51.7% placed, 54.4% after the tree | pass-1 |
| Synthesized cells | planned 52,000 | 93,679 | pass-1 |
| Kit update ECO | no banned cell, < 5% changed | not started | |

The synthesized size is 1.8 times the planned 52,000 cells with `WAYS = 4`,
mostly because of about 19,500 flip-flops. The specification's size section
gives the corrected figures and a count per unit.

Verification on the frozen RTL (`signoff run --only
lock,design,bench,coverage,mutants`, commit `7b94ab9`): all nine bench runs
pass, they cover 100% of the lines and 99.8% of the branches, and the mutant
draw caught 30 of 30 and 20 of 20 (bars 26 and 14). The bench also passes on
the synthesized netlist of that RTL (`signoff run --only gatesim`, nine runs
from four starts each). The two Murphi models pass (`make model`): the slot
protocol model with 2.29 M states, and the lookup pipeline model, now with
the slot update written from the A4 registers, with 785,550 states. The
reference model's 30 tests pass.

## Open items

- The clock tree misses the insertion and skew limits. The tree builder puts
  7 to 13 buffer stages below the port, each 512-register clock gate sits at
  one corner of its registers, and the spread of 240 ps costs 22,734 hold
  buffers. A scripted H-tree with a gate copy per leaf group reached 307 to
  383 ps and 76 ps of skew in a global-route estimate, but made hold worse,
  and is not in the flow yet.
- Global routing overflows beside the south macro row, where the gap and the
  channels are full of logic and hold buffers, and detailed routing does not
  converge on that database. A global route with overflow is not taken to
  detailed routing: the detailed router refuses its guides (DRT-0352).
- No `make signoff` run from a clean checkout has reached GDS, so routing,
  extraction, sign-off timing, electrical rules, power, IR drop, DRC, LVS
  and the kit-update margin (`make own-margin`) are unchecked. The timing ECO
  stage on the routed database (`make flow-eco`) is written and has not run.
- The SDC sets no clock-path slew limit (`set_max_transition -clock_path`),
  so no own clock-slew step is needed beyond sign-off's clock-pin slew check
  and the 55 ps margin of `make own-margin`.
- A branch of the fetch tracker (an R beat for an ID with no read
  outstanding) is reached only by a faulty host, which the interface
  specification leaves undefined, so branch coverage is 99.8%.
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
models, outside CI), `make flow-eco` (setup and hold repair on the routed
database, as the flow variant `eco`; not yet run) and `make signoff` (every
stage from a clean checkout, then the full sign-off run and the own scripts:
scan shift, four-state reset simulation, clock insertion and skew, Vt mix and
utilization, and the kit-update margin). Each flow stage is redone only when
the content of its inputs changes. `scripts/gds_image.py` draws a GDS as a
PNG; it has not yet had a GDS of this block to draw.

## Tools

The project needs these tools, all installed on the `chip` machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command, configured in `signoff/` |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement, clock tree, routing, own timing checks |
| KLayout Python module (`$PYTHON_EXE`) | the GDS picture |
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

Figures in this file come from the runs named beside them, and from the RTL
of commit `cc0ce97` (runs) or `7b94ab9` (verification).
