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

![Layout](runs/pass-3.png)

*Run pass-3, detailed-routed database before the ECO round: standard cells
as a density map, fill and taps left out, macros in blue, pins in red. North
row banks 0 and 1, south row banks 2 and 3, tag macros below the north gap.
The gaps between the banks of each row are kept free of logic.*

## Status

The design is **not signed off**. RTL freeze was declared at commit
`7b94ab9`. Since then the RTL changed once, at commit `4317109`, for two
reasons from run pass-2's sign-off: the write crossbar registers its
selects at every data macro, and sixteen copies of WLAST select the WDATA
rows. The frozen outline is a die of 228.096 um by 339.120 um
(die_area_um2 = 77,351.9, now a locked goal) with a core of 223.776 um by
334.800 um, fixed in `flow/config.mk`.

Run pass-3 (`runs/pass-3.rst`) is a `make signoff` from a clean checkout of
the closure changes, one for each class of pass-2's misses. It routed with
181 router violations, all on the double-width clock trunk,
and its figures before the ECO round are in the table below. The routed ECO
round (`runs/eco-1.rst`, `flow/eco_round.tcl`) now routes only the nets it
touches and their neighbours: on pass-3 it repaired setup and hold in the
flow's estimate and brought its detailed routing from 57,173 violations to
3,346 in two iterations, then stopped twice on a pin without an access
point and was ended for time. Sign-off (`signoff run --record`, 47 minutes)
ran on the database before the round: 21 groups pass, among them LVS, the
power grid, power, corners, equivalence and the gate-level bench. IR drop,
the clocks and the record fail only on their stale pending rows, which are
now removed. Slack, electrical rules, routing and DRC stay open in
`signoff/pending`. The figures are in `runs/signoff.csv`.

The targets of the requirements are compared below with the latest measured
figures. Timing is at SS (0.63 V, 100 C) with 5% OCV unless the row says
otherwise. Every figure names its run. Run pass-3 is of the RTL of commit
`4317109`; run pass-2 of `7b94ab9`. Timing that involves the SRAM macros rests
on their typical-only Liberty views and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, slack >= 0 | -111.6 ps on 111 endpoints (slot controller claim path; sign-off, before the ECO round) | pass-3 |
| Write data into the macros, setup at SS | slack >= 0 | +140.3 ps (own STA on sign-off's SPEF; pass-2: -78.9 ps on 235 endpoints) | pass-3 |
| Hold at SS and FF | slack >= 0 | -8.6 ps at SS on 1 endpoint, -19.6 ps at FF on 761 endpoints (sign-off, before the ECO round) | pass-3 |
| Clock insertion delay | core 350 ps, control 420 ps | core 367.4 ps, control 351.5 ps at SS on sign-off's SPEF (`scripts/clock_tree.tcl`; pass-2: 422.4, 373.8) | pass-3 |
| Clock skew | 80 ps | core 57.6 ps, control 68.5 ps at SS (own script); sign-off's clock skew 62.5 ps, port skew 47.9 ps | pass-3 |
| Clock-pin slew at TT | 60 ps | 48.8 ps (sign-off; pass-2: 147.3 ps on 79 control-clock pins) | pass-3 |
| Port budgets | engine 500, hints 560, AXI4 625, AXI4-Lite 1,250 ps | in the SDC; `m_axi_wdata` output setup +181.2 ps (own STA on sign-off's SPEF; pass-2: -23.4 ps) | pass-3 |
| Slew and capacitance | Liberty limits | 22 pins over the slew limit at SS, worst 0.374 ns (pass-2: 1,050); capacitance and port buffers met | pass-3 |
| SLVT share | at most 25% of cells | 0% | pass-2 |
| Static IR drop | 2% per rail | 1.60% (10.08 mV, worst rail; sign-off, macro power as the specification gives it; pass-2: 3.50%) | pass-3 |
| Routing, DRC, LVS | clean | 181 router violations and 67 width and bend DRC markers, all on the double-width clock trunk; no V1.S.2 marker (157 of 782 windows); LVS pass | pass-3 |
| Hitting acquires per cycle | at least 0.99 | 1.00 | bench `+test=workload`, commit `4317109` |
| Rows per bank per cycle | at least 0.99 | 1.00 | bench `+test=workload`, commit `4317109` |
| Hit acquire latency | at most 5 cycles | 4 | bench `+test=workload`, commit `4317109` |
| First read row latency | at most 5 cycles | 4 | bench `+test=workload`, commit `4317109` |
| Outline aspect (height:width) | 1.5 | 1.50 (228.096 x 339.120 um die, frozen) | pass-3 |
| Starting utilization | 48% | 48.09% at floorplan, 49% placed | pass-3 |
| Synthesized cells | planned 52,000 | 91,328 | pass-3 |
| Kit update ECO | no banned cell, < 5% changed | 0 banned cells in pass-2; repair dry run without routing: 1.73% changed, 0.31% SLVT | kit dry run |

The synthesized size is 1.8 times the planned 52,000 cells with `WAYS = 4`,
mostly because of about 19,600 flip-flops. The specification's size section
gives the corrected figures and a count per unit.

Verification on the RTL of commit `4317109` (`signoff run --only
lock,design,bench,coverage,mutants`): all nine bench runs pass, they cover
100% of the lines and 99.8% of the branches, and the mutant draw caught 30
of 30 and 20 of 20 (bars 26 and 14). The RTL against its synthesized netlist
is proved except two points of the fetch tracker's busy count, which rest
on 20,000 random cycles. The two Murphi models passed on the RTL of
`7b94ab9` (`make model`), and the RTL change does not touch the protocol.
The reference model's 30 tests pass.

## Open items

- Setup at SS misses by 111.6 ps before the ECO round, on the slot
  controller's claim path (`claim_valid` to `claim_old_conn`), which a
  45 ps skew between the launching and capturing leaves makes worse.
- The clock trunk's double-width rule left 181 Rect Only markers that the
  router could not clear. The trunk is now at double spacing only (commit
  `b082a2e`), and the ECO round reroutes the nets of the router's report
  under their final names (commit `88fef0d` and after). Neither change has
  run yet.
- The ECO round's detailed routing can stop on a pin without an access point
  (DRT-1231) on a net it was not given. It then restarts on its own, at the
  cost of a full sweep of the die (about 25 minutes).
- The core clock's insertion at SS is 367.4 ps against 350 ps. Skew,
  the control clock and the clock-pin slew are met.
- With M2 to M5 capacitance 15% up (`make own-margin`), SS setup misses by
  181.8 ps and FF hold by 22.2 ps on the database before its ECO round.
- The kit-update ECO (`make eco`) and the hand-off views of both databases
  (`make views`) have not run on a closed database. The views were built
  once from pass-2's database.
- A branch of the fetch tracker (an R beat for an ID with no read
  outstanding) is reached only by a faulty host, which the interface
  specification leaves undefined, so branch coverage is 99.8%.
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

Other targets are listed below.

| Target | What it does |
|---|---|
| `make place` | the flow through detailed placement, with its checks |
| `make final` | clock tree, routing, the routed ECO round (flow variant `eco`, on sign-off's parasitics of the database before it), the Vt-swap margin step and the GDS |
| `make eco` | the kit-update ECO: banned masters and raised M2-M5 RC from the installed kit (`scripts/kit_update.py`), then the routed ECO round as flow variant `kit` |
| `make signoff` | both databases from a clean checkout, `signoff run --record` on `signoff/ctx_cache.toml` and `signoff/ctx_cache_eco.toml`, and the own scripts on both: scan shift, four-state reset simulation, clock insertion and skew at every corner and mode, Vt mix and utilization, the kit-update margin of the pre-update database, and `scripts/eco_compare.py` |
| `make signoff-eco` | sign-off of the kit-update database alone and `scripts/eco_compare.py` |
| `make views` | the hand-off views of both databases into `build/views/` (`VIEW_DB=fix` or `kit` for one) |
| `make model` | the two Murphi models, outside CI |

Each flow stage is redone only when the content of its inputs changes. The
routed ECO round has not yet finished a run (see the open items), so `make
final` and everything after it stop there today. `scripts/layout_image.py`
draws the density map of the run records.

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
| `flow/` | ORFS configuration, hooks, floorplan, power grid, scan, routed ECO round and view scripts |
| `scripts/` | own checks and the layout picture generator |
| `signoff/` | sign-off configurations (pre-update and kit-update databases) and the locked limits |
| `eco/` | the kit-update ECO: edits, repair and its make rules |
| `doc/` | specification, interface, design review table, integration notes |
| `runs/` | run table and run records |
| `tests/cases/` | inputs that make the own checks fail |

Figures in this file come from the runs named beside them. Run pass-3 ran
from commits `44b1680` (synthesis to placement), `eac326e` (tree), `e492ed0`
(routing) and `1b32fe9` (ECO round), on the RTL of commit `4317109`, which is
also the RTL of the verification figures.
