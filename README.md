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

![Layout](runs/eco-2.png)

*Run eco-2, the pre-update database after its closure round: standard cells
as a density map, fill and taps left out, macros in blue, pins in red. North
row banks 0 and 1, south row banks 2 and 3, tag macros below the north gap.
The gaps between the banks of each row are kept free of logic.*

## Status

The design is **not signed off**. RTL freeze was declared at commit
`7b94ab9`. Since then the RTL changed once, at commit `4317109`, for two
reasons from run pass-2's sign-off: the write crossbar registers its
selects at every data macro, and sixteen copies of WLAST select the WDATA
rows. The frozen outline is a die of 228.096 um by 339.120 um
(die_area_um2 = 77,351.9, a locked goal) with a core of 223.776 um by
334.800 um, fixed in `flow/config.mk`.

The pre-update database is built in four steps after the first detailed
routing: the closure round (`flow/eco_round.tcl`, which moves the clock
cells to SLVT, repairs on sign-off's parasitics and routes every net anew),
the Vt-swap margin step for the kit update (`flow/eco_margin.tcl`), the
finishing steps, and the fix round (the same round on the finished
database, with its own sign-off parasitics, rerouting only what it touches).
The kit-update database is the same round again on the pre-update one
(`make eco`). Each detailed routing runs in an openroad session of its own.
The rounds give the nets that their repairs split or make a lumped
capacitance merged into sign-off's SPEF before the hold repair, keep delay
cells off port nets, leave clock nets alone, and clear leftover markers with
`flow/eco_cleanup.tcl`. An incremental round that stops on DRT-1231 is
retried twice with the stopping pins' nets added, then routed in full.

Runs eco-2 and eco-3 ran these steps by hand on pass-3's routed database.
The fix round of run eco-2 is still the pre-update database of record: its
sign-off (23 groups pass) left two M2 shorts, 16 slew pins and 3 hold
endpoints at FF (worst -3.9 ps) in `signoff/pending`. The kit round on it
(run eco-3) found no banned instance, changed 1.05% of the instances (limit
5%) and kept outline, pins and macros, but its sign-off fails on 91 shorts,
setup -116.9 ps at SS from `m_axi_rvalid`, hold -11.4 ps at FF and 4 slew
pins. Run eco-4 (`runs/eco-4.rst`) found the causes of those misses and
changed the rounds for them (commit `e98a4ec`).

Run eco-4 also takes the clean-checkout build past its base stages, with
`make signoff` at commit `e98a4ec` and then `make final` at `ea3961c`. The
closure round routed every net with no violation left (53 minutes, 30.8
GB), and the margin step's 52 Vt swaps took the kit what-if's SS setup from
-76.1 ps to +20.2 ps. The fix
round's incremental routing stopped three times on DRT-1231, each time on
a pin of an untouched net that the router had ripped up, and its full
routing then ended with no violation (60 minutes, 31.0 GB), and `make
final` completed. That database has not yet been signed off, and neither
database is signed off.

The targets of the requirements are compared below with the latest measured
figures, those of run eco-2's fix round database unless the row says
otherwise.
Timing is at SS (0.63 V, 100 C) with 5% OCV unless the row says otherwise.
Every figure names its run. Runs eco-2 and pass-3 are of the RTL of commit
`4317109`; run pass-2 of `7b94ab9`. Timing that involves the SRAM macros
rests on their typical-only Liberty views and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, slack >= 0 | +50.9 ps (sign-off, every endpoint; pass-3: -111.6 ps on 111 endpoints) | eco-2, fix round |
| Hold at SS, TT and FF | slack >= 0 | +21.1 ps at SS, +11.4 ps at TT, -3.9 ps at FF on 3 endpoints (pass-3: -19.6 ps at FF on 761) | eco-2, fix round |
| Clock insertion delay | core 350 ps, control 420 ps | core 333.4 ps, control 319.3 ps at SS (`scripts/clock_tree.tcl` on sign-off's SPEF, every corner and mode passes; pass-3: 367.4, 351.5) | eco-2, fix round |
| Clock skew | 80 ps | core 56.7 ps, control 69.6 ps at SS (own script, same database) | eco-2, fix round |
| Clock-pin slew at TT | 60 ps | 47.9 ps with M2-M5 capacitance 15% up (`make own-margin`); sign-off's clock group passes | eco-2, fix round |
| Port budgets | engine 500, hints 560, AXI4 625, AXI4-Lite 1,250 ps | in the SDC; met within the setup and hold rows above | eco-2, fix round |
| Slew and capacitance | Liberty limits | 16 pins over the slew limit at SS, worst 0.459 ns, behind the fix round's new repeaters; capacitance met (closure round: 27 and 2) | eco-2, fix round |
| SLVT share | at most 25% of cells | 1.61% (1,839 of 114,064 cells, the clock cells and the margin step's 60 swaps) | eco-2, fix round |
| Static IR drop | 2% per rail | 1.89% (11.9 mV on VDD and on VSS; the closure round read 2.11% at four SLVT trunk buffers, which the fix round gives LVT again; pass-3: 1.60%) | eco-2, fix round |
| Routing, DRC, LVS | clean | closure round: 0 router violations, 0 DRC markers on 157 of 782 windows, LVS pass; fix round: 2 M2 shorts | eco-2 |
| Kit-update margin | plan: setup >= 0 at SS with M2-M5 capacitance 15% up | +6.8 ps (`make own-margin`; closure round +20.5 ps after the margin step's 60 Vt swaps, -48.6 ps before it; pass-3: -181.8 ps); FF hold -3.5 ps on 2 endpoints in the same what-if | eco-2, fix round |
| Hitting acquires per cycle | at least 0.99 | 1.00 | bench `+test=workload`, commit `4317109` |
| Rows per bank per cycle | at least 0.99 | 1.00 | bench `+test=workload`, commit `4317109` |
| Hit acquire latency | at most 5 cycles | 4 | bench `+test=workload`, commit `4317109` |
| First read row latency | at most 5 cycles | 4 | bench `+test=workload`, commit `4317109` |
| Outline aspect (height:width) | 1.5 | 1.50 (228.096 x 339.120 um die, frozen) | pass-3 |
| Starting utilization | 48% | 48.09% at floorplan, 49% placed | pass-3 |
| Synthesized cells | planned 52,000 | 91,310 (sign-off's count) | eco-2 |
| Power at SS | none set | 125.9 mW with the bench's workload (sign-off, closure round) | eco-2 |
| Kit update ECO | no banned cell, < 5% changed | 0 banned, 1,203 of 114,064 instances changed (1.05%), outline, pins and macros unchanged (`scripts/eco_compare.py`); kit database's sign-off fails: setup -116.9 ps at SS, hold -11.4 ps at FF, 91 shorts, 4 slew pins; IR 1.92%, power 127.0 mW | eco-3, kit round |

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

- The pre-update database is not closed. The fix round of run eco-2 misses
  LVS and routing on two M2 shorts, 16 slew pins at SS and 3 hold endpoints
  at FF (worst -3.9 ps). The clean-checkout build of run eco-4 has
  completed `make final`, its fix round routed in full with no violation;
  its sign-off, own checks and kit round come next.
- Incremental ECO routing stops on DRT-1231 on pins of untouched nets,
  which keep their wires but have no guides, once the router rips them up
  in its repair iterations. Adding each stopping pin's nets and running
  again found new pins twice in run eco-4 (at 2,033 s and 2,220 s), so a
  fix or kit round that reroutes about 10,000 nets ends in a full routing
  (about an hour), which moves every net that its hold repair timed. The
  kit update asks that only the touched nets be rerouted.
- A full routing on the round's database has not yet been judged at
  sign-off after a fix round. The closure round's full routing left 149
  hold endpoints at FF (worst -6.7 ps) for the fix round to repair.
- The lumped parasitics (0.2 fF/um of the pins' half-perimeter) cover the
  nets changed before the hold repair; the nets that the hold repair splits
  itself still keep their SPEF networks.
- In the kit-capacitance what-if of the fix round's database of run eco-2,
  FF hold misses by 3.5 ps on 2 endpoints; setup meets the plan's margin.
- The kit-update database (run eco-3) misses routing and LVS on 91 shorts,
  setup at SS by 116.9 ps from `m_axi_rvalid`, hold by 11.4 ps at FF and
  4.1 ps at TT, and slew on 4 pins (`signoff/pending`). Its frozen table
  now leaves placement to `scripts/eco_compare.py` and has not run again.
- `make views VIEW_DB=kit` now writes the change list of
  `scripts/eco_compare.py` as `eco_changes.rst` beside the kit-update
  views. Its rule ran on the databases of run eco-3 (0 banned, 1.05%
  changed); the whole `make views` has not run since.
- Release 1.0 has not been made.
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
| `make final` | clock tree, routing, the closure round (flow variant `eco`, on sign-off's parasitics of the database before it), the Vt-swap margin step, the fix round (flow variant `fix`, the pre-update final database) and the GDS |
| `make eco` | the kit-update ECO: banned masters and raised M2-M5 RC from the installed kit (`scripts/kit_update.py`), then the routed ECO round as flow variant `kit` |
| `make signoff` | both databases from a clean checkout, `signoff run --record` on `signoff/ctx_cache.toml` and `signoff/ctx_cache_eco.toml`, and the own scripts on both: scan shift, four-state reset simulation, clock insertion and skew at every corner and mode, Vt mix and utilization, the kit-update margin of the pre-update database, and `scripts/eco_compare.py` |
| `make signoff-eco` | sign-off of the kit-update database alone and `scripts/eco_compare.py` |
| `make views` | the hand-off views of both databases into `build/views/` (`VIEW_DB=fix` or `kit` for one) |
| `make model` | the two Murphi models, outside CI |

Each flow stage is redone only when the content of its inputs changes.
`scripts/layout_image.py` draws the density map of the run records.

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
from commits `44b1680` (synthesis to placement), `eac326e` (tree) and
`e492ed0` (routing), on the RTL of commit `4317109`, which is also the RTL
of the verification figures. Run eco-2 started from pass-3's routed
database: its closure round ran at `b4bd9b0`, its margin and finishing
steps at `907bc6b` and `f40b2ec`, its fix round at `94ca188`, and its kit
round's first tries at `cd7a779`. Run eco-3's second fix round ran at
`bed73b3`, the views of the fix round's database at `bed73b3`, and its
kit round, finishing steps and sign-off at `ef77add` (the routing by a
copy of the round's code with the end at iteration 10, as `b254ff0`). Run eco-4's
probes ran at `fafb54f` and `e98a4ec` on eco-3's databases, and its
clean-checkout build at `e98a4ec` (closure round and margin step) and
`ea3961c` (fix round).
