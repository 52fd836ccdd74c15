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

![Layout](runs/pass-2.png)

*Run pass-2 (frozen RTL of commit `7b94ab9`), final database: standard
cells as a density map, fill and taps left out, macros in blue, pins in red.
North row banks 0 and 1, south row banks 2 and 3, tag macros below the north
gap. The gaps between the banks of each row are kept free of logic.*

## Status

The design is **not signed off**. RTL freeze is declared at commit
`7b94ab9`. The frozen outline is a die of 228.096 um by 339.120 um
(die_area_um2 = 77,351.9) with a core of 223.776 um by 334.800 um, fixed in
`flow/config.mk`. After freeze, an RTL change needs a reason from a report,
a review or a failing test, named in its commit.

Run pass-2 (`runs/pass-2.rst`) is the first `make signoff` from a clean
checkout to reach GDS and a complete `signoff run` in both modes. It ran
from commit `d013cfe`, and its finishing stage was redone with the net
renaming of commit `0d6ec9c`. Global routing finished without overflow and
detailed routing with no violation. Sign-off passed 16 groups, among them
equivalence, crossings and structure. Seven more (LVS, antennas, routing,
the gate-level bench, power, corners and parasitics) had every item met and
failed only on their pending rows from pass-1, which are now removed. Setup and hold timing, electrical rules, the control
clock's pin slew, IR drop, two DRC markers and the run record are open, and
each stands in `signoff/pending` with its figure and cause. The own scan
shift, four-state reset and Vt checks pass. The core clock tree and the
kit-update margin fail. The timing ECO on the routed database has not yet
completed a run.

The targets of the requirements are compared below with the latest measured
figures. Timing is at SS (0.63 V, 100 C) with 5% OCV unless the row says
otherwise. Every figure names its run. Run pass-2 is of the RTL of commit
`7b94ab9`, built from `d013cfe` and `0d6ec9c`. Timing that involves the SRAM
macros rests on their typical-only Liberty views and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, slack >= 0 | -78.9 ps on 235 endpoints (routed, sign-off, estimate) | pass-2 |
| Control clock, setup at SS | 2.5 ns, slack >= 0 | +133 ps (routed, sign-off) | pass-2 |
| Hold at SS and FF | slack >= 0 | -43.5 ps at SS, -31.7 ps at FF on 338 endpoints (routed, sign-off) | pass-2 |
| Clock insertion delay | core 350 ps, control 420 ps | core 422.4 ps, control 373.8 ps (routed SPEF) | pass-2 |
| Clock skew | 80 ps | core 126.4 ps, control 47.9 ps (routed SPEF) | pass-2 |
| Clock-pin slew at TT | 60 ps | 147.3 ps on 79 control-clock pins (sign-off) | pass-2 |
| Port budgets | engine 500, hints 560, AXI4 625, AXI4-Lite 1,250 ps | in the SDC; output setup -23.4 ps on `m_axi_wdata` (sign-off) | pass-2 |
| SLVT share | at most 25% of cells | 0% | pass-2 |
| Static IR drop | 2% per rail | 3.50% VDD, 3.32% VSS (sign-off, macro power estimated) | pass-2 |
| Routing, DRC, LVS | clean | 0 router violations, 2 V1.S.2 DRC markers, LVS pass | pass-2 |
| Hitting acquires per cycle | at least 0.99 | 1.00 | bench `+test=workload`, commit `7b94ab9` |
| Rows per bank per cycle | at least 0.99 | 1.00 | bench `+test=workload`, commit `7b94ab9` |
| Hit acquire latency | at most 5 cycles | 4 | bench `+test=workload`, commit `7b94ab9` |
| First read row latency | at most 5 cycles | 4 | bench `+test=workload`, commit `7b94ab9` |
| Outline aspect (height:width) | 1.5 | 1.50 (228.096 x 339.120 um die, frozen) | pass-2 |
| Starting utilization | 48% | 48.09% at floorplan, 51.6% placed, 53.4% after the tree | pass-2 |
| Synthesized cells | planned 52,000 | 93,852 | pass-2 |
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

- Timing on the routed database misses setup at SS by 78.9 ps (write data
  into the bank 3 macros behind a 24-load `OR3x4`) and hold by 43.5 ps at
  SS and 31.7 ps at FF (scan inputs), with 1,050 pins over the slew limit on
  long nets. The ECO stage (`make flow-eco`) is meant to repair them on the
  routed database. Its repair reached +20.8 ps setup and +5.0 ps hold in
  the flow's estimate, but its detailed routing reroutes the whole design
  instead of the 1,155 touched nets (4.8 million violations halfway through
  the first iteration, memory full), so the stage is faulty as written.
- The core clock tree reads 296 to 422 ps with 126 ps of skew on the routed
  SPEF, against 350 and 80 ps. About 300 ps is spent from the port to the
  taps.
- The control clock's tree-builder leaves drive 18 registers each over about
  50 um, which gives 147.3 ps of clock-pin slew at TT against 60 ps.
- Five scan ports are wired straight to a flop, where sign-off wants a
  buffer.
- Static IR drop is 3.50% against 2%, worst at the east tag macro. The M8
  and M9 mesh at a 21.6 um pitch needs to be denser over the centre band.
- Two V1.S.2 via spacing markers remain in the south strip, on the 157 of
  782 windows that the DRC deck drew.
- `runs/signoff.csv` is written by the first sign-off run with `--record`
  after the ECO.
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
models, outside CI), `make flow-eco` (slew, setup and hold repair on the routed
database, as the flow variant `eco`; faulty as written, see the open items) and `make signoff` (every
stage from a clean checkout, then the full sign-off run and the own scripts:
scan shift, four-state reset simulation, clock insertion and skew, Vt mix and
utilization, and the kit-update margin). Each flow stage is redone only when
the content of its inputs changes. `scripts/gds_image.py` draws a GDS as a
PNG. On the GDS of pass-2 its picture was hard to read, so the run records
use the density map of `scripts/layout_image.py`.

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
