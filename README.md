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

![Layout](runs/lay-5.png)

*Run lay-5, the pre-update final database of this commit's design on
the die of 226.800 um by 340.200 um, with the `scan_en` tree: standard
cells as a density map, fill and taps left out, macros in blue, pins in
red. North row banks 0 and 1, south row banks 2 and 3, tag macros below
the north gap. The gaps between the banks of each row are kept free of
logic.*

## Status

The pre-update final database of this commit's design is **signed off**
(SIGNOFF PASS, run lay-5); its kit-update, spare and metal-only databases
are not built, so the design is not released. It is release 1.0's
design with two RTL mends, `scan_en` timed in shift mode and a new die:

- Requests of both engines for one slot or row that are accepted at the
  same edge keep the order of the interface specification, section 8, also
  when the earlier one waits in its port's second entry behind a request
  for another bank (`rtl/engine_order.sv`). Release 1.0 could serve the
  other engine's request first, so an RX update could be overwritten by a
  TX update of the same edge, and a read could miss the other engine's
  update of the same edge. A read also waits while its own engine's write
  port holds an update of its slot for that order, so it never passes an
  update of its engine accepted before it or at the same edge.
- `CTX_BASE` is cleared by `host_rst_n` only. In release 1.0 a control
  reset alone cleared it, so fetches and write-backs of work claimed before
  the reset went to host address `c * 128`.
- The shift SDC leaves `scan_en` free with its budget of 50% of 10 ns, so
  sign-off times the port to every SE pin and clock gate test enable. Both
  release 1.0 mode SDCs held it by case analysis, so no mode timed it.
- The die is 226.800 um by 340.200 um (height/width 1.500, 77,157.4 um2)
  around the unchanged core of 223.776 um by 334.800 um. Release 1.0's die
  of 228.096 um by 339.120 um has an aspect of 1.487 and missed
  requirement 6.

The testbench has directed tests of the RTL cases, which fail on the RTL
before each mend and pass on this one (see Verification below). Run lay-5
(`runs/lay-5.rst`) laid the design out from synthesis to the pre-update
final database in an empty build folder (`make final`, 3 h 4 min on twelve
threads): the clock trunk's buffers stand on the M5 straps, the closure
round repairs slew again after its hold repair, and Vt-swap steps for the
kit update's margin and for slew follow it. `signoff run
signoff/ctx_cache.toml --record` gave SIGNOFF PASS on that database, and
`runs/signoff.csv` holds its figures; the own scripts and the hand-off
views (`make views VIEW_DB=pre`) passed on it. The kit-update ECO, the
spare and metal-only stages, their sign-off and views have not run on this
layout (see Open items). The figures in the table of targets below are
those of release 1.0, whose RTL and die differ, except in the last column.

**Release 1.0** is commit `555a07f` (tag `v1.0`). One `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit gave SIGNOFF
PASS for `signoff/ctx_cache.toml` (the pre-update database) and for
`signoff/ctx_cache_eco.toml` (the kit-update database), and every own script
passed on both (run eco-6). The kit update changed 187 of the 115,357
instances (0.16%), none banned, with outline, pins, macros and logic
unchanged. Its RTL has the two defects above, its `scan_en` is timed in no
mode, and its die misses the aspect of requirement 6.

**Release 1.1** is not released. It adds `ERROR[3]` (`host_error`) for R
beats and B responses that answer no request of the block, and reads version
2 (`0x43584302`) in `ID`, as a metal-only ECO on spare cells of the
kit-update database. The revision is one patch set over the RTL, testbench
and reference model (`eco/rev2/rev2.patch`, design file
`eco/rev2/design.json`), which `make rev2` applies to copies of `rtl/`,
`tb/` and `model/` in `build/rev2`, so it carries the RTL mends. On
the revision (its function checks and model tests at `5f514eb`)
all 12 bench runs pass, coverage is 100% of the lines (1,318) and branches (525), the
mutant draw caught 30 of 30 and 20 of 20, and the model's 37 tests pass. Its
spare database (run spare-1) and metal-only database (runs meco-1 and
meco-2) were signed off on release 1.0's layout, which the new die
replaces, so both are to be built again on the new kit-update database by
`make spare` and `make meco`.

The targets of the requirements are compared below with release 1.0's
figures: the pre-update database from the build at commit `97b924f`,
signed off with `runs/signoff.csv` at `85c3f4c` (run eco-5), and the
kit-update database signed off at `f170194` (run eco-6). Timing is at SS
(0.63 V, 100 C) with 5% OCV unless the row says otherwise. Both are of the
RTL of commit `4317109`. Timing that involves the SRAM macros rests on
their typical-only Liberty views and is an estimate. The last column gives
what has been measured on the design of this commit.

| Target | Limit | Pre-update database (eco-5) | Kit-update database (eco-6) | This commit (pre-update database, run lay-5) |
|---|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, slack >= 0 | +25.1 ps (sign-off, every endpoint; before the Vt step -30.4 ps on 7) | +1.4 ps (sign-off; `tx_wr_handle[8]` to `select_tx`) | +38.4 ps (pre-update database of run lay-5, sign-off); -50.8 ps on its first routed database (sign-off's parasitics, read by the closure round) |
| Hold at SS, TT and FF | slack >= 0 | +22.6 ps at SS, +13.2 ps at TT, +4.9 ps at FF | +22.3 ps at SS, +14.9 ps at TT, +8.0 ps at FF | +25.5 ps at SS, +17.0 ps at TT, +7.5 ps at FF in the func mode's reports; 7.2 ps is the worst hold slack of sign-off's recorded figures (pre-update database of run lay-5) |
| Clock insertion delay | core 350 ps, control 420 ps | core 329.9 ps, control 307.1 ps at SS (`scripts/clock_tree.tcl` on sign-off's SPEF, every corner and mode) | core 341.0 ps, control 316.9 ps at SS (own script, every corner and mode) | core 332.6 ps, control 307.0 ps at SS (`scripts/clock_tree.tcl` on sign-off's SPEF, every corner and mode; pre-update database of run lay-5) |
| Clock skew | 80 ps | core 57.2 ps, control 63.7 ps at SS (own script) | core 60.4 ps, control 68.9 ps at SS (own script) | core 63.2 ps, control 31.0 ps at SS (own script, same database) |
| Clock-pin slew at TT | 60 ps | 47.2 ps (sign-off); 50.2 ps with M2-M5 capacitance 15% up (`make own-margin`) | 50.2 ps (sign-off) | `clocks` passed (sign-off, same database); 55.0 ps with M2-M5 capacitance 15% up (`make own-margin`) |
| Port budgets | engine 500, hints 560, AXI4 625, AXI4-Lite 1,250 ps | in the SDC; met within the setup and hold rows (output setup +81.6 ps, output hold +31.5 ps) | in the SDC; output setup +50.9 ps, output hold +34.6 ps | in the SDC; met within the setup and hold rows (sign-off, pre-update database of run lay-5) |
| `scan_en` budget | 50% of 10 ns in shift (integration notes: 50% of `core_clk` in func in release 1.0) | not timed (held by case analysis in both modes) | not timed | shift: +3,843.2 ps at SS (sign-off, pre-update database of run lay-5); func: -526.3 ps at SS (`scripts/scan_enable.tcl` on run lay-3's first routed database), missed |
| Slew and capacitance | Liberty limits | 0 pins over at SS, TT and FF; worst slew 0.294 ns (limit 0.32) | 0 pins over at SS, TT and FF; worst slew 0.3074 ns at FF (limit 0.32); run eco-5 had 1 pin at 0.3208 ns before the slew step | 0 pins over at SS, TT and FF; worst slew 0.2958 ns at SS (limit 0.32; pre-update database of run lay-5, sign-off) |
| SLVT share | at most 25% of cells | 1.92% (2,211 of 115,357 cells) | 1.89% (2,186 of 115,502 cells; run eco-6) | 1.70% (2,005 of 117,600 cells; pre-update database of run lay-5, `scripts/cell_mix.py`) |
| Static IR drop | 2% per rail | 1.935% on VDD, 1.929% on VSS, at two core clock trunk buffers | 1.968% on VDD, 1.961% on VSS | 1.71% on VDD, 1.79% on VSS, at two core clock taps (pre-update database of run lay-5, sign-off) |
| Routing, DRC, LVS | clean | 0 router violations, 0 shorts, 0 opens; DRC deck 0 markers on 157 of 782 windows; LVS pass | 0 router violations, 0 shorts, 0 opens; DRC deck 0 markers on 157 of 782 windows; LVS pass | 0 router markers; `routing`, `drc` (161 windows) and `lvs` passed (pre-update database of run lay-5, sign-off) |
| Kit-update margin | plan: setup >= 0 at SS with M2-M5 capacitance 15% up | +2.6 ps; FF hold +4.2 ps in the same what-if (`make own-margin`) | does not apply | +10.0 ps; FF hold +7.9 ps in the same what-if (`make own-margin`, pre-update database of run lay-5) |
| Kit update ECO | no banned cell, < 5% changed | does not apply | 0 banned; 187 of 115,357 instances changed (0.16%; sign-off's figure 0.1697%); outline, pins, pin order, macros and logic unchanged (`scripts/eco_compare.py`, sign-off's frozen group) | not run on this layout |
| Power at SS | none set | 126.0 mW with the bench's workload | 127.0 mW | 126.0 mW (sign-off, pre-update database of run lay-5) |
| Hitting acquires per cycle | at least 0.99 | 1.00 (bench `+test=workload`, commit `4317109`) | same RTL | 1.00 (sign-off's bench, run lay-5) |
| Rows per bank per cycle | at least 0.99 | 1.00 (same run) | same RTL | 1.00 (same run) |
| Hit acquire latency | at most 5 cycles | 4 (same run) | same RTL | 4 (same run) |
| First read row latency | at most 5 cycles | 4 (same run) | same RTL | 4 (same run) |
| Outline aspect (height:width) | 1.5 | 1.487 (228.096 x 339.120 um die; missed) | same die | 1.500 (226.800 x 340.200 um die; `scripts/check_floorplan.py`) |
| Starting utilization | 48% | 48.09% at floorplan (run pass-3); 32.84% of the core less macros at the end (`scripts/cell_mix.py`) | 32.87% of the core less macros (`scripts/cell_mix.py`) | 47.96% at floorplan; 33.42% of the core less macros on the pre-update database of run lay-5 (`scripts/cell_mix.py`) |
| Synthesized cells | planned 52,000 | 91,310 (sign-off's count) | same netlist | 91,534 (synthesis; 91,516 by sign-off's count, run lay-5) |

The synthesized size is 1.8 times the planned 52,000 cells with `WAYS = 4`,
mostly because of about 19,600 flip-flops. The specification's size section
gives the corrected figures and a count per unit.

Verification of the RTL of this commit (`signoff run --only
lock,design,bench,coverage,mutants`, the bench's ten runs): every run
passes, they cover 1,306 of 1,306 lines and 520 of 521 branches, and the
mutant draw caught 30 of 30 and 20 of 20 (bars 26 and 14). The missed
branch is the fetch tracker's R beat for an ID with no read outstanding,
which only a faulty host sends. Run `order` makes requests of both engines
for one slot meet at one edge while the first engine's port still holds an
update of a slot whose bank is filling, or while the TX read waits for
TX's own update in its write port's second entry, with and without an
earlier read of another bank by either engine (330 races over both rows
and the fill's timing). Its case `OWN_READ` adds an RX read of the slot
zero to two edges after the same-edge updates, while RX's update is held
for TX's, with and without a later RX update of another slot in RX's
second entry (198 races). On the RTL of `1b6cd31`, where such a read passed
RX's held update, the run fails: `RX read of handle 01d (connection
0c4526) row 0 returns a stale row`. Of 18 hand mutants of
`rtl/engine_order.sv` (on the RTL of `1b6cd31`) the run kills all but
one, which is equivalent (run order-1, `runs/order-1.rst`), and it kills
the three hand mutants of the read's wait for a held update (run order-2,
`runs/order-2.rst`).
Run `resets` checks every host address through a
control reset alone under a write-back and a fetch. It also cuts a
`CTX_BASE_HI` write by a control reset in each of its cycles and expects
the new value exactly when B was raised for the write (interface
specification, section 10.2), which kills the mutant that drops the
`ctl_rst_n` term from the register's write enable (run resets-1,
`runs/resets-1.rst`). On the RTL of release
1.0 both fail: `updates of handle 01d row 0 by both engines at one edge,
offset 0: the TX data remains` and `write-back sent with AWADDR
000000004ad79800, expected 00000abc4ad79800`. The reference model's 31
tests pass. Release 1.0's RTL against its synthesized netlist was proved
except two points of the fetch tracker's busy count, which rest on 20,000
random cycles. The two Murphi models (`make model`, unchanged since
`7b94ab9`) passed again at `ddddbf2`: 2,292,889 and 785,550 states, no
error. They model neither the engines' same-edge order nor `CTX_BASE`.
Equivalence of this RTL against its netlist has not been run; sign-off's
`equiv` group runs it on the final databases.

## Open items

The design of this commit:

- Its kit-update, spare and metal-only databases have not been built on
  this layout, so none of them is signed off, nor do they have views, and
  the release 1.0 figures of `runs/signoff.csv` (`ctx_cache_eco` rows)
  stay until the kit-update database of this layout is signed off. Run
  lay-5 built and signed off the pre-update final database from
  synthesis in 3 h 4 min plus 45 min of sign-off on twelve threads. By the
  times of run eco-5 the kit chain takes about 2 h 40 min more (extraction
  with the raised rules, round, cleanup passes, move step, finishing
  steps) and the spare and metal-only chains about 3 h with their
  sign-offs, so the whole chain is longer than the machine's eight-hour
  work period, and no build folder has outlasted one (runs lay-3 and
  lay-4). Until a work period can run it from synthesis to the end, the
  design of this commit has no release, and the RTL defects of release
  1.0 mended here stay in release 1.0's databases.
- The pre-update database's margins are small in three places: hold at
  FF (7.5 ps in the func reports, 7.2 ps in the recorded figures); the
  slew step left 8 pins over its 304 ps target with the kit update's
  raised rules (sign-off, with the stock rules, reads 0.2958 ns at worst,
  limit 0.32); and the VSS drop is 1.79% at the core clock taps of
  region 12, which are not placed on the straps (run lay-5).
- `scan_en` in functional mode: the integration notes of release 1.0 gave
  it 50% of `core_clk`, which no mode timed. The notes now require it to be
  static at 0 there, and only shift mode times it (50% of 10 ns). The
  functional budget is missed: `scripts/scan_enable.tcl` read -4,464 ps at
  SS on run lay-1's first routed database (a chain of about 33 `BUFx5`
  that global placement's repair built before `flow/scan_tree.tcl`), and -262 ps at
  1.25 ns in run route-1 of release 1.0. With the tree it reads -526.3 ps
  on run lay-3's first routed database, 355 ps of it in a chain of three
  buffers that repair added on the leaf net of the RX response buffer's
  clock gates, and most of the rest in the tree's two top stages.
- Run `order` kills two of the hand mutants (N05 and N12 of run order-1)
  in the cases of an update and a read at one fill offset only, and races
  no TX read held by spent read credit, since the specification gives no
  credit depth. Of the `CTX_BASE` writes cut by a control reset, only one
  offset reaches the edge that the write enable's `ctl_rst_n` term guards,
  and only `CTX_BASE_HI` is swept (run resets-1).

Release 1.1, on release 1.0's layout (runs spare-1, meco-1 and meco-2),
whose databases the new die replaces:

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

- Both databases met every target that sign-off and the own scripts
  check, but the die's aspect is 1.487 against 1.5, `scan_en` was timed
  in no mode, and the RTL has the two defects mended in this commit. The
  items below are weaknesses and limits of what was run.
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
  rebuild from an empty build folder of run rel-1 remade the pre-update
  database byte for byte (same DEF and netlist) and ended there; the
  kit-update database was not remade from empty.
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
  1.0 RTL is 99.8%, as is that of this commit. The release 1.1 revision
  flags such beats, and its testbench reaches every branch.
- Flat timing across a hierarchy does not apply: the block is one flat level.

## Building and testing

The test command is `make ci` (what `.ci/run` calls after installing what it
uses). It runs:

- `signoff run signoff/ctx_cache.toml --only lock,design,bench,coverage,mutants`
  (the testbench on the RTL, its coverage, and mutants),
- `python3 -m pytest model` (the Python reference model's tests),
- the flow through global placement, with the checks that fail on an
  unconstrained endpoint, an unmatched constraint, an illegal macro or an
  unconnected supply, and `scripts/check_floorplan.py` (the die's aspect,
  utilization, keep-outs, pin sides, macro orientation, scan chains,
  routing layers),
- `signoff run --early` on the globally placed database,
- each own check on its planted fault in `tests/cases/`, which must fail,
- the same function checks and model tests on the release 1.1 revision
  (`make check-function-rev2`, `make check-model-rev2`), and the planted
  cases of the spare hook (`make check-cases-spare`).

Other targets are listed below.

| Target | What it does |
|---|---|
| `make place` | the flow through detailed placement, with its checks |
| `make final` | clock tree, routing, the closure round (flow variant `eco`, on sign-off's parasitics of the database before it), the Vt-swap margin step, the Vt-swap slew step (flow variant `ecos`), and the finishing steps and GDS of the pre-update final database (copied to `pre`). The fix round that followed the closure round up to run lay-4 is in `flow/fix_round.mk`, which the build does not include; it ran at `f508bf8` |
| `make eco` | the kit-update ECO: banned masters and raised M2-M5 RC from the installed kit (`scripts/kit_update.py`), the routed ECO round as flow variant `kit`, the move step for markers at new cells (`flow/eco_move.tcl`, flow variant `kitm`), the slew step of Vt swaps (`flow/eco_slew.tcl`, flow variant `kits`), and the finishing steps (copied to `kit`) |
| `make signoff` | all four databases from a clean checkout, `signoff run --record` on `signoff/ctx_cache.toml`, `signoff/ctx_cache_eco.toml`, `signoff/ctx_cache_spare.toml` and `signoff/ctx_cache_meco.toml`, and the own scripts on each: scan shift, four-state reset simulation, clock insertion and skew at every corner and mode, Vt mix and utilization, the kit-update margin of the pre-update database, and `scripts/eco_compare.py`; `make signoff SIGNOFF_FLAGS=--release` is the release run, which compares the figures with `runs/signoff.csv` instead of recording them |
| `make signoff-eco` | sign-off of the kit-update database alone and `scripts/eco_compare.py` |
| `make views` | the hand-off views of the pre-update, kit-update and metal-only ECO databases into `build/views/` (`VIEW_DB=pre`, `kit` or `meco` for one; `meco` ships its change list) |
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
added at `b51a029` and `32cec11`. Run lay-1
ran from `c237b0e` in an empty build folder of its own. Run lay-2
continued that folder from `375461b`, which adds the `scan_en` tree, with
detailed routing and the stages after it from `5c6e410` (the same flow
inputs). Run lay-3, a layout of this commit's design, continued the
folder from `51d6ead`, with its closure round and fix parasitics at
`7bba579` (the same flow inputs) and its fix round from `6e19326`,
unfinished. Run lay-4 ran in an empty build folder from `6544760`
(synthesis to the first routed database's parasitics) and `f508bf8`
(closure round and fix round, the sign-off of each database, and the own
scan, reset and cell-mix scripts on each). Run lay-5 ran in an empty build folder from
`25839df` (synthesis to global placement, the flow changes of `a92d060`
uncommitted, which touch none of those stages' inputs) and `a92d060`
(resize to the pre-update final database, its sign-off with `--record`,
the own scripts and the views); the last column of the table of targets
gives its figures. The verification figures above are of `5f514eb`
(CI dry run), whose RTL is that of `51d6ead`; run order-1 is of
`1b6cd31`, run order-2 of `51d6ead` and `658a161`, run resets-1 of
`5f514eb`. The CI dry run on a clean clone with an empty HOME passed at
`5f514eb` in 2,606 s, beside run lay-3's closure round, at `6e19326`
in 2,625 s, beside its fix round, and at `f508bf8` in 1,871 s, beside run
lay-4's global and detailed routing, and at `a92d060` in 2,070 s, beside run
lay-5's detailed routing; the commits after it change only documents, run
records and `runs/signoff.csv`.
