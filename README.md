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

![Layout](runs/eco-5.png)

*Run eco-5, the pre-update final database: standard cells as a density
map, fill and taps left out, macros in blue, pins in red. North row banks 0
and 1, south row banks 2 and 3, tag macros below the north gap. The gaps
between the banks of each row are kept free of logic.*

## Status

**Release 1.0** is commit `555a07f`. Both databases are **signed off**:
one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that
commit gave SIGNOFF PASS for `signoff/ctx_cache.toml` (the pre-update
database) and for `signoff/ctx_cache_eco.toml` (the kit-update database),
each with the release bars, the locked limits compared and the figures
compared with `runs/signoff.csv`, and every own script passed on both
(run eco-6, `runs/eco-6.rst`). `signoff/pending` is empty. `make views`
built the hand-off views of both databases (`doc/integration.rst`). The
kit update changed 187 of the 115,357 instances, 0.16%
(`scripts/eco_compare.py`; sign-off's own count 0.1697%), none banned, with outline, pins, macros and logic unchanged.

**Release 1.1** is under way and not released. It adds `ERROR[3]`
(`host_error`) for R beats and B responses that answer no request of the
block, and reads version 2 (`0x43584302`) in `ID`, delivered as a
metal-only ECO on spare cells of the tape-out database. What has landed:

- The revision is one patch set over the RTL, testbench and reference
  model (`eco/rev2/rev2.patch`, design file `eco/rev2/design.json`),
  which `make rev2` applies to copies in `build/rev2`; `rtl/`, `tb/`,
  `model/` and `design.json` are those of release 1.0. On the revision all
  11 bench runs pass, coverage is 1,277 of 1,277 lines and 506 of 506
  branches, mutants 30 of 30 and 20 of 20, and the model's 36 tests pass;
  CI runs these beside the 1.0 checks (CI dry runs green at `4380226` in
  1,318 s and at `74fccff` in 1,364 s).
- Spare cells (`eco/spare_plan.py`, `eco/spare_edits.tcl`, `make spare`):
  142 clusters of 20 gates and ties, 86 on a 20 um grid and 14 at each of
  the control registers, fetch tracker, write-back unit and host master,
  with 86 spare scan flops (4 on `ctl_clk`, chain 15), 319.1 um2 or 1.88% of
  the standard-cell area (specification, section 12.1). The spare
  database (flow variant `spare`, a spare round and a fix round on the
  kit-update database) passed sign-off: SIGNOFF PASS for
  `signoff/ctx_cache_spare.toml` at `230c3c1` with `--record` (29 groups;
  setup +1.4 ps at SS, hold +7.2 ps at FF, IR 1.970%, 0 cells moved,
  removed or resized, frozen outline, pins, pin order and logic with the
  172 listed spare registers; run spare-1), and every own script passed
  on it (scan shift through all 16 chains with the spare flops, reset,
  clock insertion and skew equal to the kit-update database's within
  0.2 ps, FF hold between the clocks +11.7 ps).
- `make signoff` builds all four databases and runs the sign-off of all
  four configurations and the own scripts on each (`make signoff-meco`
  for the metal-only database alone); `make views VIEW_DB=meco` builds the
  metal-only database's views with its change list (built at `b6f581d`,
  every read-back passed; integration notes, section 7.1). `make signoff`
  has not yet run the four configurations in one run.
- The metal-only ECO (`eco/meco_diff.py`, `eco/meco_patch.py`,
  `eco/meco_map.py`, `eco/meco_timing.tcl`, `eco/meco_route.tcl`, `make
  meco`, flow variant `meco`) is **signed off** on the spare database:
  SIGNOFF PASS for `signoff/ctx_cache_meco.toml` at `b6f581d` with
  `--record` (29 groups; run meco-2), and every own script passed on it.
  `eco/meco_diff.py` found 5 added and 3 changed registers; the third
  mapping (commit `b6f581d`) put the patch on 165 of the 2,926 spares
  (114 gates, 46 buffers, 5 flops), and the routing of its 295 touched
  nets left 3 markers, which a second pass on the 5 nets they name
  cleared, with no DRT-1231 stop. `scripts/meco_compare.py` and sign-off's
  `frozen` group (outline, pins, pin order, `base_layers`) both found 0
  cells added, removed, resized or moved and no wire changed below V1
  (298 nets rerouted), so the change is metal-only. `equiv` passed against
  the revision's synthesis, so `files.synth` is the revision's synthesised
  netlist and no spliced netlist was needed; `rtl` and `gatesim` (the
  revision's 11 bench runs, `stray` and `host_error` among them, on the
  ECO netlist) passed. Setup at SS is +0.8 ps (the database's own
  `tx_wr_handle[8]` path, +1.4 ps on the spare database), hold +22.8 /
  +15.0 / +7.2 ps at SS / TT / FF, worst slew 0.3184 ns at SS (limit
  0.32 ns, on a patch net), IR 1.970%, 127.1 mW. It took three routed
  mappings (runs meco-1 and meco-2): the first missed setup by 21.9 ps and
  hold at FF by 5.6 ps, the second the slew limit on one net (0.3244 ns),
  and each following mapping added rules for the cause
  (specification, section 12.2).

The release run found every flow stage up to date in the build folder of
the clean-checkout build of runs eco-4 to eco-6, by the content of each
stage's inputs, and ran the two sign-offs and the own scripts; it did not
rebuild the databases from an empty build folder in one run (about ten
hours of flow on this machine).

RTL freeze was declared at commit `7b94ab9`. Since then the RTL changed
once, at commit `4317109`, for two reasons from run pass-2's sign-off: the
write crossbar registers its selects at every data macro, and sixteen
copies of WLAST select the WDATA rows. The frozen outline is a die of
228.096 um by 339.120 um (die_area_um2 = 77,351.9, a locked goal) with a
core of 223.776 um by 334.800 um, fixed in `flow/config.mk`.

The pre-update database is built in five steps after the first detailed
routing: the closure round (`flow/eco_round.tcl`, which moves the clock
cells to SLVT, repairs on sign-off's parasitics and routes every net anew),
the Vt-swap margin step for the kit update (`flow/eco_margin.tcl`), the
finishing steps, the fix round (the same round on the finished database,
with its own sign-off parasitics), and the same Vt-swap step on the fix
round's routed database (flow variant `fixvt`), whose finished results are
the pre-update final database in `build/flow/results/asap7/ctx_cache/fix`.
The kit-update database is the same round again on the pre-update one
(`make eco`, flow variant `kit`), then a move step for markers at new
cells (flow variant `kitm`) and a slew step of Vt swaps (flow variant
`kits`, `flow/eco_slew.tcl`). Each detailed routing runs in an openroad
session of its own. The rounds give the nets that their repairs split or
make a lumped capacitance merged into sign-off's SPEF before the hold
repair, keep delay cells off port nets, leave clock nets alone, and clear
leftover markers with `flow/eco_cleanup.tcl`. An incremental round that
stops on DRT-1231 is retried twice with the stopping pins' nets added, then
routed in full.

In the clean-checkout build the fix round's incremental routing stopped
three times on DRT-1231 and ended in a full routing (run eco-4). Sign-off of
that database met everything but setup at SS, -30.4 ps on 7 endpoints
behind a hold delay cell at input `tx_wr_handle[8]`; the Vt step's 11 swaps
(commit `97b924f`) closed it without moving a wire, and the database then
passed sign-off with +25.1 ps of setup at SS and +4.9 ps of hold at FF
(run eco-5). The kit-update database missed one slew pin at SS by
0.8 ps in run eco-5; the slew step's three Vt swaps (commit `f170194`)
took it to 0.2956 ns without moving a wire, and the database then passed
sign-off (run eco-6).

The targets of the requirements are compared below with the figures of
both databases of the clean-checkout build: the pre-update database from
the build at commit `97b924f`, signed off with `runs/signoff.csv` at
`85c3f4c` (run eco-5), and the kit-update database from the kit round at
`85c3f4c`, its move step at `bf6d9d9` and its slew step at `f170194`,
signed off with `runs/signoff.csv` at `f170194` (run eco-6). The release
run at `555a07f` read both databases' figures within sign-off's 2% of
that record (run eco-6). Timing is at SS (0.63 V, 100 C) with 5% OCV unless the row says
otherwise. Both are of the RTL of commit `4317109`. Timing that involves
the SRAM macros rests on their typical-only Liberty views and is an
estimate.

| Target | Limit | Pre-update database (eco-5) | Kit-update database (eco-6) |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, slack >= 0 | +25.1 ps (sign-off, every endpoint; before the Vt step -30.4 ps on 7) | +1.4 ps (sign-off; `tx_wr_handle[8]` to `select_tx`) |
| Hold at SS, TT and FF | slack >= 0 | +22.6 ps at SS, +13.2 ps at TT, +4.9 ps at FF | +22.3 ps at SS, +14.9 ps at TT, +8.0 ps at FF |
| Clock insertion delay | core 350 ps, control 420 ps | core 329.9 ps, control 307.1 ps at SS (`scripts/clock_tree.tcl` on sign-off's SPEF, every corner and mode) | core 341.0 ps, control 316.9 ps at SS (own script, every corner and mode) |
| Clock skew | 80 ps | core 57.2 ps, control 63.7 ps at SS (own script) | core 60.4 ps, control 68.9 ps at SS (own script) |
| Clock-pin slew at TT | 60 ps | 47.2 ps (sign-off); 50.2 ps with M2-M5 capacitance 15% up (`make own-margin`) | 50.2 ps (sign-off) |
| Port budgets | engine 500, hints 560, AXI4 625, AXI4-Lite 1,250 ps | in the SDC; met within the setup and hold rows (output setup +81.6 ps, output hold +31.5 ps) | in the SDC; output setup +50.9 ps, output hold +34.6 ps |
| Slew and capacitance | Liberty limits | 0 pins over at SS, TT and FF; worst slew 0.294 ns (limit 0.32) | 0 pins over at SS, TT and FF; worst slew 0.3074 ns at FF (limit 0.32); run eco-5 had 1 pin at 0.3208 ns before the slew step |
| SLVT share | at most 25% of cells | 1.92% (2,211 of 115,357 cells) | 1.89% (2,186 of 115,502 cells; run eco-6) |
| Static IR drop | 2% per rail | 1.935% on VDD, 1.929% on VSS, at two core clock trunk buffers | 1.968% on VDD, 1.961% on VSS |
| Routing, DRC, LVS | clean | 0 router violations, 0 shorts, 0 opens; DRC deck 0 markers on 157 of 782 windows; LVS pass | 0 router violations, 0 shorts, 0 opens; DRC deck 0 markers on 157 of 782 windows; LVS pass |
| Kit-update margin | plan: setup >= 0 at SS with M2-M5 capacitance 15% up | +2.6 ps; FF hold +4.2 ps in the same what-if (`make own-margin`) | does not apply |
| Kit update ECO | no banned cell, < 5% changed | does not apply | 0 banned; 187 of 115,357 instances changed (0.16%; sign-off's figure 0.1697%); outline, pins, pin order, macros and logic unchanged (`scripts/eco_compare.py`, sign-off's frozen group) |
| Power at SS | none set | 126.0 mW with the bench's workload | 127.0 mW |
| Hitting acquires per cycle | at least 0.99 | 1.00 (bench `+test=workload`, commit `4317109`) | same RTL |
| Rows per bank per cycle | at least 0.99 | 1.00 (same run) | same RTL |
| Hit acquire latency | at most 5 cycles | 4 (same run) | same RTL |
| First read row latency | at most 5 cycles | 4 (same run) | same RTL |
| Outline aspect (height:width) | 1.5 | 1.50 (228.096 x 339.120 um die, frozen; run pass-3) | unchanged |
| Starting utilization | 48% | 48.09% at floorplan (run pass-3); 32.84% of the core less macros at the end (`scripts/cell_mix.py`) | 32.87% of the core less macros (`scripts/cell_mix.py`) |
| Synthesized cells | planned 52,000 | 91,310 (sign-off's count) | same netlist |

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

Release 1.1 is open:

- No release run of 1.1 has been made: `make signoff` has not run the
  four configurations in one run, with `--release`, from an empty build
  folder. The rebuild from an empty build folder that it will rest on
  (run rel-1, started at `ba48c41`, checkout advanced to `aedff74`) has
  run every stage from synthesis to the pre-update final database (the
  closure round, its margin step, the fix round with its three DRT-1231
  stops and full routing, its Vt step and finishing steps; stage times in
  its record). That database is the same as the working build's, whose
  sign-off gave release 1.0's figures (same `6_final.def` and `6_final.v`,
  and the same repair, slack and marker lines in every round's log); it
  has not been signed off in this rebuild yet. The kit round, the spare
  and metal-only stages and the four sign-offs are still to run.
- The metal-only database's worst slew at SS is 1.6 ps under the limit,
  on a patch net (`spare_126_inv_1`, an `INVx1`, driving 69 um). The
  mapping's estimate (`eco/meco_timing.tcl`) read 0.2166 ns there, 32%
  under sign-off's 0.3184 ns; its limit of 0.25 ns assumed at most 28%, so
  a mapping that the estimate passes can still fail `electrical`. Its
  setup estimate read up to 170 ps more slack than sign-off on the first
  mapping's nine-stage path, since its lumped wire has no resistance.
- Setup at SS on the metal-only database is +0.8 ps on an untouched path
  of the database (`tx_wr_handle[8]` to `select_tx`), whose slack moved by
  0.6 to 1.2 ps between the spare database and the three routed ECOs with
  the rerouting near it; no mapping rule keeps patch wires away from it.
- The metal-only routing has left 2 or 3 markers in each of its three
  runs (in run meco-1 M2 shorts between patch nets and untouched nets
  beside spare clusters), which its second pass clears by rerouting the
  nets that they name (on V1 and above).
- The spare round's incremental routing left 783 markers, 483 of them
  shorts between the clusters' tie nets and M2 wires of nets that the round
  did not touch, which keep their wires and have no guides; the fix round
  cleared them by rerouting the nets that the router report named. A round
  that reroutes the nets crossing the new clusters is not written.
- `make check-meco-diff`, `make check-meco-compare` and
  `make check-meco-timing` (the planted cases of the metal-only tools) run
  on the release build's databases, outside CI. The timing estimate's slew
  check fails on the planted case (one INVx1 of the patch placed 150 um
  away: 555.6 ps against 0.25 ns at SS, its only failure; working build,
  target as committed in `32cec11`); its setup and hold checks were seen
  to fail only on real mappings (a replay of the first mapping: hold at
  FF -10.7 ps into `b_stray`), not on a planted case.

Release 1.0:

- Every target of the requirements is met on both databases. The items
  below are weaknesses and limits of what was run.
- The kit-update database's setup at SS is met by 1.4 ps only, and three
  of its pins stay between 0.304 and 0.308 ns of slew against 0.32 ns
  (the slew step's target is 5% under the limit; their drivers are
  already the widest buffers, run eco-6).
- The kit round's design repair left a pin 0.8 ps over the slew limit in
  run eco-5: it reported 8 slew violations at its 10% margin and changed
  no cell for them, reading wire-load models for the nets it changes
  (EST-0027). The slew step now mends such pins after the round; why the
  repair did not was not traced further.
- The slew step (`flow/eco_slew.tcl`) stops on a line of
  `report_check_types` that it cannot parse, and on a report whose text it
  does not catch (a 0.001 ps limit must list pins). Both guards are seen
  to fail in `make check-cases-kit` (CI), which runs the step's own
  procedures, taken from the file unchanged, on planted reports
  (`tests/cases/eco_slew_*.rpt`) in place of OpenSTA's: a line that the
  step does not know and an empty report each stop it with its error, and
  a report of OpenSTA's own gives its six misses. On a database they ran
  only in the step's one run.
- `cleanup_nets` in `flow/eco_markers.tcl` reads a marker's sources as a
  Tcl list, which drops the backslashes of escaped names, so the cleanup
  passes never reroute a marker's net whose name has brackets (such as
  `bank_write_data\[95\]`). This left the kit round's two shorts in run
  eco-5, which the move step (`flow/eco_move.tcl`, with the same reading)
  then cleared by moving the new cells. Fixing it reruns every round,
  since the rounds hash the file.
- The rounds' log line `N nets have new wires` counts every net, because
  `dbWire getLength` returns a pointer in Tcl; `scripts/eco_compare.py`
  gives the real count (kit update: 290 of 119,348 nets with changed
  wires, 145 added).
- The kit round's detailed routing peaked at 37.5 GB (router's report) on
  eight threads of a 47 GB machine.
- Both databases were built in one build folder from a clean checkout,
  advanced across commits with each stage redone when its inputs' content
  changed. The release run of `make signoff` at `555a07f` found every
  stage up to date and ran the sign-offs and own scripts only. The
  rebuild from an empty build folder of run rel-1, resumed across
  sessions, has remade the pre-update database byte for byte (same DEF
  and netlist); the kit-update database has not been remade from empty.
- Incremental ECO routing of about 10,000 nets stopped on DRT-1231 on pins
  of untouched nets, which keep their wires but have no guides, once the
  router ripped them up in its repair iterations; adding each stopping
  pin's nets found new pins twice (run eco-4). The pre-update database's
  fix round therefore ended in a full routing, which moved every net that
  its hold repair had timed; its sign-off passed all the same. The cause
  inside the router is not known.
- The lumped parasitics (0.2 fF/um of the pins' half-perimeter) cover the
  nets changed before the hold repair; the nets that the hold repair splits
  itself still keep their SPEF networks.
- The Vt steps time setup with their own session and SDC, and read 12 to
  18 ps more slack than `scripts/cap_whatif.tcl` on the same database
  (+20.1 ps against +2.6 ps on the pre-update database of run eco-5), so
  the kit-update margin is met by 2.6 ps only.
- Hold at FF is met by 4.9 ps on the pre-update database. The sign-off
  command's closing notes give flat timing at a chip 4 to 6 ps less hold
  inside a block than the block alone, which is about this margin; the
  block was not timed flat in a chip here.
- Sign-off's DRC deck checks 157 of the die's 782 windows; the other
  windows are covered only by the router's and sign-off's routing checks.
- A branch of the fetch tracker (an R beat for an ID with no read
  outstanding) is reached only by a faulty host, so branch coverage of the
  1.0 RTL is 99.8%. The release 1.1 revision flags such beats, and its
  testbench reaches every branch.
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
- each own check on its planted fault in `tests/cases/`, which must fail,
- the same function checks and model tests on the release 1.1 revision
  (`make check-function-rev2`, `make check-model-rev2`), and the planted
  cases of the spare hook (`make check-cases-spare`).

Other targets are listed below.

| Target | What it does |
|---|---|
| `make place` | the flow through detailed placement, with its checks |
| `make final` | clock tree, routing, the closure round (flow variant `eco`, on sign-off's parasitics of the database before it), the Vt-swap margin step, the fix round (flow variant `fix`), the same Vt-swap step on it (flow variant `fixvt`), and the finishing steps and GDS of the pre-update final database (copied to `fix`) |
| `make eco` | the kit-update ECO: banned masters and raised M2-M5 RC from the installed kit (`scripts/kit_update.py`), the routed ECO round as flow variant `kit`, the move step for markers at new cells (`flow/eco_move.tcl`, flow variant `kitm`), the slew step of Vt swaps (`flow/eco_slew.tcl`, flow variant `kits`), and the finishing steps (copied to `kit`) |
| `make signoff` | all four databases from a clean checkout, `signoff run --record` on `signoff/ctx_cache.toml`, `signoff/ctx_cache_eco.toml`, `signoff/ctx_cache_spare.toml` and `signoff/ctx_cache_meco.toml`, and the own scripts on each: scan shift, four-state reset simulation, clock insertion and skew at every corner and mode, Vt mix and utilization, the kit-update margin of the pre-update database, and `scripts/eco_compare.py`; `make signoff SIGNOFF_FLAGS=--release` is the release run, which compares the figures with `runs/signoff.csv` instead of recording them |
| `make signoff-eco` | sign-off of the kit-update database alone and `scripts/eco_compare.py` |
| `make views` | the hand-off views of the pre-update, kit-update and metal-only ECO databases into `build/views/` (`VIEW_DB=fix`, `kit` or `meco` for one; `meco` ships its change list) |
| `make rev2`, `make check-function-rev2`, `make check-model-rev2` | release 1.1: the revision's patched copies under `build/rev2`, and its function checks and model tests (both in CI) |
| `make spare` | release 1.1: the spare database from the kit-update one: plan (`eco/spare_plan.py`), spare round (flow variant `sparer`), fix round on its sign-off parasitics (`sparefix`), finishing steps (copied to `spare`) |
| `make signoff-spare` | sign-off of `signoff/ctx_cache_spare.toml` and the own scripts on the spare database |
| `make meco` | release 1.1: the revision's synthesis, the register comparison, the patch, its mapping onto spares with the timing estimate on the spare database's sign-off parasitics, and the metal-only routing (flow variant `meco`) |
| `make signoff-meco` | sign-off of `signoff/ctx_cache_meco.toml` and the own scripts on the metal-only database, with `scripts/meco_compare.py` against the spare database (`build/eco/meco_changes.rst`) |
| `make check-meco-diff`, `make check-meco-compare`, `make check-meco-timing` | planted cases of `eco/meco_diff.py`, `scripts/meco_compare.py` and the mapping's timing estimate (`eco/meco_timing.tcl`), outside CI because they read routed databases |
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
| `signoff/` | sign-off configurations (pre-update, kit-update, spare and metal-only ECO databases) and the locked limits |
| `eco/` | the kit-update ECO, the spare cells, the release 1.1 revision's patch set (`eco/rev2/`) and the metal-only ECO, with their make rules |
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
`ea3961c` (fix round). Run eco-5 continued that build: the pre-update
sign-off at `762863c`, the Vt step and finishing steps at `97b924f`, the
signed-off sign-off at `85c3f4c`, the kit round at `85c3f4c`, the move step
and the kit-update sign-off at `bf6d9d9`. Run eco-6 continued it: the slew
step, finishing steps and kit-update sign-off at `f170194`, the release
run of `make signoff` at `555a07f`, and the views at `555a07f`. Run
spare-1 continued the same build folder: the spare plan and the
kit-update database's sign-off parasitics at `ba48c41`, the spare round
at `884801b` (its hook as committed in `ff4ceea`), its finishing steps and
parasitics at `4380226`, and its fix round from `4380226`; the stage log
`build/flow/stamps/history.tsv` gives each stage's times and commit. The
revision's checks ran at `ff4ceea` and in the CI dry run at `4380226`; the
metal-only trials at `6dd4f2a`. Run meco-1 continued it: the first
mapping and its routing at `663c6d1`, its sign-off at `12ce941`, the
second mapping at `82c915b` with the repeatable patch of `860dfa1` (its
patch, map and routing stages ran from the working tree of `f251752`
with the content of `860dfa1`), and its sign-off and own scripts at
`860dfa1`. Run meco-2 continued it: the third mapping and its routing
ran from the working tree of `c2f7c87` with the content of `b6f581d`, its
finishing steps, sign-off, own scripts and views at `b6f581d`. The
release rebuild from an empty build folder (run rel-1) started at
`ba48c41` and was resumed at `7c3453d`, `b6f581d` and `aedff74`. The
planted cases of the slew step's guards (in CI) and of the mapping's
timing estimate (`make check-meco-timing`, run on the working build) were
added at `b51a029` and `32cec11`. The CI dry run on a clean clone with an
empty HOME passed at `32cec11` in 2,106 s (beside the closure round); the
commits after it change only documents.
