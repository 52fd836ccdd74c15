===================================================================
Run eco-5: pre-update sign-off, Vt step on the fix round, kit round
===================================================================

1 Run
=====

This run signs off the pre-update database of the clean-checkout build of
runs eco-3 and eco-4 (build folder checked out at ``762863c``, whose flow
inputs are those of ``ea3961c``), adds a Vt-swap step on the fix round's
routed database for the one class it missed (commit ``97b924f``), signs off
the result, runs the kit round on it, and signs off the kit-update
database. The flow steps and sign-offs ran on eight threads
(``FLOW_THREADS=8``, ``-j 8``), the views and own checks on two or three,
and no two detailed routings, nor a routing and a sign-off, ran side by
side. CI dry runs ran beside the kit round and the kit sign-off.

2 Sign-off of the fix round's database
======================================

``signoff run signoff/ctx_cache.toml --record -j 8`` on the database that
``make final`` had written in run eco-4 (2,156 s)::

  FAIL  lvs          7 of 8 items passed, 388 s
          fail pending/*: nothing fails under the pending row ctx_cache:lvs:*: remove the row
  FAIL  electrical   13 of 14 items passed, 585 s
          fail pending/*: nothing fails under the pending row ctx_cache:electrical:*: remove the row
  OPEN  slack        35 of 36 items passed, 588 s
          fail setup/func/SS: -0.030384 ns (at least 0), tx_wr_handle[8] to u_write_crossbar.g_bank[0].g_slice[2].select_tx$_DFF_P_/D; 7 of 42292 endpoints miss, by 0.1278 ns in all
  PASS  ir           2 of 2 items passed, 956 s
  FAIL  routing      5 of 6 items passed, 1499 s
          fail pending/*: nothing fails under the pending row ctx_cache:routing:*: remove the row
  PASS  drc          3 of 3 items passed, 1606 s
  SIGNOFF FAIL ctx_cache (not signed off): 23 passed; failed: routing, lvs, electrical; open: slack

Routing, LVS and the electrical group failed only on the pending rows of
eco-2's fix round database, whose misses this database does not have: 0
router violations, 0 shorts, 0 opens, 0 slew or capacitance pins (worst
slew 0.294 ns at SS against 0.32). Hold met at every corner after the full
routing that ended the fix round, which run eco-4 had named as the first
risk:

=========  ===========  ==========
Corner     Setup (ps)   Hold (ps)
=========  ===========  ==========
SS         -30.4        +22.6
TT         +207.4       +13.2
FF         +299.3       +4.9
=========  ===========  ==========

IR drop read 1.935% on VDD and 1.929% on VSS (at most 2%), at the core
clock's trunk buffers ``core_clk_trunk_4_1_0_3`` and ``_4``; power 126.0 mW.

The one miss is setup at SS on seven select flops of the write crossbar,
from the input ``tx_wr_handle[8]``. The fix round's hold repair had put a
delay cell behind the port buffer, and the full routing gave the path its
new wires after the repair had timed it::

       Cap      Slew     Delay      Time   Description
                        0.5000    0.8106 v input external delay
    1.6945    0.0174    0.0037    0.8143 v tx_wr_handle[8] (in)
    5.4088    0.0366    0.0446    0.8589 v input1953/Y (BUFx2_ASAP7_75t_R)
    5.5562    0.1114    0.1639    1.0227 v hold60045/Y (HB4xp67_ASAP7_75t_R)
   10.2851    0.0516    0.0739    1.0967 v place47320/Y (BUFx3_ASAP7_75t_R)
    ...
    9.2681    0.1591    0.1051    1.4596 ^ _156185_/Y (NOR2x1_ASAP7_75t_R)
                        0.0075    1.4671 ^ u_write_crossbar.g_bank[0].g_slice[2].select_tx$_DFF_P_/D
                                 -0.0304   slack (VIOLATED)

3 Vt step on the fix round's database
=====================================

The port path needs its delay cell for hold at FF, so the fix is a Vt swap
of the logic behind it, which keeps footprints, places and wires. Commit
``97b924f`` adds the stage ``flow-fix-margin``: the margin step's scripts
(``flow/eco_margin.tcl``, ``scripts/cap_whatif.tcl``,
``flow/eco_margin_apply.py``) run unchanged on a copy of the fix round's
routed database in flow variant ``fixvt``, and the finishing steps run
there and copy their results to the fix folder. Its target is the margin
step's: setup 20 ps above zero at SS with the kit update's raised M2 to M5
capacitance, which also covers the stock RC, and no new hold miss at FF.
The hold delay cells are held (3,296 of them).

The step (478 s)::

  margin: slow setup before: WNS -52.3 ps, TNS -348.9 ps, 14 endpoints failing
  margin: fast hold before:  WNS 2.1 ps, TNS 0.0 ps, 0 endpoints failing
  margin: 11 Vt swaps, SLVT 1.91% of the cells before, 1.92% after
  margin: slow setup after:  WNS 20.1 ps, TNS 0.0 ps, 0 endpoints failing
  margin: fast hold after:   WNS 2.1 ps, TNS 0.0 ps, 0 endpoints failing
  margin_apply: 11 Vt swaps applied, 119305 routed nets keep their wires

Ten of the eleven swaps went to SLVT, among them ``place47320`` and
``_156185_`` of the port path above; the others are on the paths that the
raised RC makes fail. The what-if of ``scripts/cap_whatif.tcl`` on the same
database before the swaps read -70.4 ps at SS on 23 endpoints, 18 ps below
the step's own figure.

4 Sign-off of the pre-update database
=====================================

``make final`` at ``97b924f`` ran the finishing steps on the swapped
database (424 s) and copied them to the fix folder, and the stale pending
rows were removed (``85c3f4c``). ``signoff run signoff/ctx_cache.toml
--record -j 8`` then passed (2,293 s)::

  PASS  lvs          7 of 7 items passed, 362 s
  PASS  electrical   13 of 13 items passed, 638 s
  PASS  slack        36 of 36 items passed, 640 s
  PASS  ir           2 of 2 items passed, 1241 s
  PASS  drc          3 of 3 items passed, 1577 s
  PASS  routing      5 of 5 items passed, 1663 s
  PASS  clocks       16 of 16 items passed, 2275 s
  figures: ... setup_slack_ns=0.025107 hold_slack_ns=0.004905 timed_endpoints=88192 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS ctx_cache: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a checkout without the locked limits beside
it; ``signoff/ctx_cache.limits.toml`` is the locked file, copied unchanged.

====================  ==============================================================
Figure                Sign-off (mode func)
====================  ==============================================================
Setup                 +25.1 ps at SS (``m_axi_arready`` to ``m_axi_araddr[55]``),
                      +207.4 ps at TT, +305.4 ps at FF
Output setup          +81.6 ps at SS
Hold                  +22.6 ps at SS, +13.2 ps at TT, +4.9 ps at FF
                      (``bank_data[473]`` to ``bank_data[418]/SI``, a scan link)
Slew, capacitance     0 pins over; worst slew 0.294 ns at SS (limit 0.32 ns)
Clock-pin slew at TT  47.2 ps (limit 60 ps)
Port-register skew    core 24.1 ps, control 46.8 ps at SS
IR drop               1.935% VDD, 1.929% VSS (limit 2%)
Power                 126.0 mW at SS on the workload test
Routing, LVS, DRC     0 violations, 0 shorts, 0 opens; DRC deck 0 markers judged
                      on 157 of 782 windows
====================  ==============================================================

The DRC deck runs on a draw of 157 of the die's 782 windows, so the other
windows were not checked by it; sign-off's routing group read 0 rule
violations, shorts and opens over the whole die.

5 Own checks of the pre-update database
=======================================

``make -k own-checks`` on the same database (1,450 s, beside the kit
round's first steps) passed every check::

  PASS  all 19643 flops are on a chain
  scan_shift: 0 failures in 390 s
  reset_xsim: 0 failures over edges 9 to 41, 36 s
  PASS  core_clk insertion 329.9 ps at u_fetch_tracker.pair_conn[70]$_DFFE_PP_/CLK, limit 350 ps
  PASS  core_clk skew 57.2 ps, earliest 272.6 ps at u_rx_read_port.g_entry[2].stored[68]$_DFF_P_/CLK, limit 80 ps
  PASS  ctl_clk insertion 307.1 ps at u_control_regs.cfg_ctx_base[42]$_SDFFE_PN0P_/CLK, limit 420 ps
  PASS  ctl_clk skew 63.7 ps, earliest 243.4 ps at u_control_regs.s_axil_rdata[7]$_DFFE_PP_/CLK, limit 80 ps
  INFO  utilization 32.84%: 16988.1 um2 of counted cells over 74920.2 um2 of core less 23194.0 um2 of macros
  PASS  SLVT 1.92% of cells (2211 of 115357), limit 25.0%
  PASS  setup WNS 2.6 ps, TNS 0.0 ps, 0 endpoints failing at SS
  PASS  hold WNS 4.2 ps, TNS 0.0 ps, 0 endpoints failing at FF
  PASS  clock-pin slew 50.2 ps at TT on 19661 pins, worst at u_rx_read_port.g_entry[0].stored[508]$_DFF_P_/CLK, limit 60 ps

The clock lines are those at SS in mode func; TT and FF read less
(core insertion 279.9 and 257.3 ps). The last three lines are the kit
update's what-if (M2 to M5 capacitance 15% up): setup meets the plan's
margin by 2.6 ps, 17.5 ps less than the Vt step's own figure, and FF hold
by 4.2 ps. The what-if's planted case (``check-cases-margin``) failed as
it must.

6 Views of the pre-update database
==================================

``make views VIEW_DB=fix`` at ``85c3f4c`` on the signed-off database and
its sign-off SPEF took 6 minutes 56 seconds on three threads, beside the
kit round's detailed routing, and every read-back passed::

  PASS  netlist holds 18 SRAM macros (18 expected)
  PASS  abstract size 228.096 x 339.12 um against the die's 228.096 x 339.12 um
  PASS  abstract signal pins (3740) match the netlist's port bits (3740)
  PASS  model has 3740 signal pins for the netlist's 3740 port bits
  PASS  FF worst clock-to-output 556.9 ps is below SS's 903.2 ps

The models' figures are in the integration notes, section 6.5. The
clock insertion that the SS model carries is 234.4 to 303.8 ps on
``core_clk`` and 219.8 to 286.7 ps on ``ctl_clk``.

The own clock script, which now also reports the paths between the two
clocks (commit ``ab53033``), read on the same database and sign-off SPEF
in mode func::

  FF  INFO  hold ctl_clk to core_clk: 8.0 ps, u_control_regs.cfg_ctx_base[55]$_SDFFE_PN0P_/QN to u_host_axi_master.m_axi_awaddr[55]$_DFFE_PP_/D
  FF  INFO  hold core_clk to ctl_clk: 19.0 ps, u_control_regs.command_ack$_DFF_P_/QN to u_control_regs.s_axil_bvalid$_SDFFE_PN0P_/D
  SS  INFO  setup ctl_clk to core_clk: 68.9 ps, u_control_regs.cfg_ctx_base[7]$_SDFFE_PN0P_/QN to u_host_axi_master.m_axi_awaddr[51]$_DFFE_PP_/D
  SS  INFO  setup core_clk to ctl_clk: 127.3 ps, u_writeback_unit.entry_state[18]$_SDFF_PN0_/QN to u_control_regs.s_axil_rdata[16]$_DFFE_PP_/D

7 Kit round on the signed-off database
======================================

``make eco`` at ``85c3f4c`` (flow inputs as ``97b924f``) extracted the
signed-off database with the kit update's raised M2 to M5 rules and ran the
kit round on it, flow variant ``kit``. The round found no banned instance
(the flow's dont-use list already keeps out the smallest XOR and XNOR
cells, and no SLVT AOI or OAI cell with three or four inputs was used),
and cleared the guides of every net, so that it reroutes only what it
touches::

  kit_edits: 0 banned instances
  [INFO RSZ-0034] Found 99 slew violations.
  [INFO RSZ-0038] Inserted 61 buffers in 65 nets.
  worst slack max 20.1
  eco: 117 nets changed or made by the repairs, 117 of them with lumped parasitics
  worst slack min 3.5
  [INFO RSZ-0046] Found 85 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 84 hold buffers.
  worst slack min 8.0
  eco: 145 new cells, 39 resized or moved, 0 Vt swaps in place
  eco: 0 neighbour nets added, 359 nets to reroute
  [INFO DRT-0199]   Number of violations = 3970.
  [INFO DRT-0199]   Number of violations = 149.
  ...
  [INFO DRT-0199]   Number of violations = 24.
  eco: detailed routing (incremental) took 2025 s
  eco: round done in 2413 s

The incremental routing of 359 nets did not stop on DRT-1231. Its peak
memory was 37.5 GB (router's report), more than the full routings of
run eco-4 (31.0 GB). The 24 markers it left after its tenth iteration
were 15 M2 shorts, 2 spacing and 7 end-of-line markers, each between a
new net (``net56xxx`` or ``net60xxx``) and a net that the round did not
touch, two of them leaf clock nets.

The round's own line ``119450 nets have new wires, 119091 of them
untouched by the edits`` is wrong: ``dbWire getLength`` returns a pointer
in Tcl, so its signature differs for every net. ``scripts/eco_compare.py``
now compares the wires in Python (commit ``b1f0f5b``); between the round's
input and its routed database it reads::

  PASS  184 of 115357 instances changed beyond the banned ones (0.16%, limit 5%)
  INFO  signal nets of eco_in.odb: 119348; wires unchanged 119133, wires changed 215, removed 0, added 145

The cleanup's first pass rerouted the 41 nets of the cells that the
markers touch (13 of them without guides, routed globally first) and left
5 markers after 1,779 s, at two places by the north macros' pins
(``read_data[24]`` of macro 3 of bank 0 against ``net45576``, and
``bank_write_data[95]`` against ``net60146``). Its second pass took the
58 nets within a micron.

The second pass left 2 shorts after 1,722 s::

  violation type: Short
    srcs: net:bank_write_data\[95\] net:net60146
    bbox = (44.5630, 224.6760) - (44.5910, 224.6940) on Layer M2
  violation type: Short
    srcs: net:g_bank\[0\].u_bank.g_macro\[3\].u_sram.read_data\[22\] net:net45576
    bbox = (127.7770, 224.9820) - (127.8590, 225.0000) on Layer M2

Each lies at the pin of a long-wire repeater that the round's design repair
had added: ``wire60143`` (``BUFx2``, input ``net45576``) under the M2 wire
of ``read_data[22]``, and ``wire60149`` (``BUFx2``, output ``net60146``)
under that of ``bank_write_data[95]``. The two through-nets have names
with escaped brackets. ``cleanup_nets`` in ``flow/eco_markers.tcl`` reads a
marker's sources as a Tcl list, which drops the backslashes, so
``findNet`` finds no such net and neither cleanup pass rerouted them: the
router could move only the repeaters' nets and made the same short again.
A probe confirmed that ``findNet`` finds ``bank_write_data\[95\]`` only
with its backslashes.

8 Move step on the kit database
===============================

Changing ``flow/eco_markers.tcl`` would rerun every round from the closure
round on, since the rounds hash it, so the fix for this build is a new
step after the kit round (commit ``bf6d9d9``): ``flow/eco_move.tcl`` moves
each cell that a marker touches and that the pre-update database does not
have four rows south, with every other cell locked, destroys the wires of
its nets, and the cleanup's two passes run again, all in flow variant
``kitm`` on a copy of the round's database and report::

  eco_move: 2 markers, 2 new cells to move: wire60149 wire60143
  eco_move: wire60149 now at (44.496, 223.560)
  eco_move: wire60143 now at (127.764, 223.830)
  eco_move: 4 nets of the moved cells lose their wires, 2 marker nets their guides
  eco_cleanup: pass 1: 2 markers, 2 nets within 0.0 um rerouted (2 routed globally first)

The move step reads the markers' sources the same way, so it too leaves
the two through-nets as they are.

The first pass rerouted the two repeaters' input nets and the nets that
had lost their wires, and left one short next to the moved ``wire60143``,
between its output ``net60140`` and the untouched ``_044010_``::

  [INFO DRT-0199]   Number of violations = 76.
  [INFO DRT-0199]   Number of violations = 2.
  ...
  eco_cleanup: pass 1: 1 markers left after 1647 s

``_044010_`` has no brackets in its name, so the second pass found it and
took the 21 nets within a micron, and routed clean::

  eco_cleanup: pass 2: 1 markers, 21 nets within 1.0 um rerouted (17 routed globally first)
  [INFO DRT-0199]   Number of violations = 324.
  [INFO DRT-0199]   Number of violations = 10.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  eco_cleanup: pass 2: 0 markers left after 1693 s

The step took 3,409 s (peak 24.9 GB in its routings), and the finishing
steps 457 s.

9 Sign-off of the kit-update database
=====================================

``signoff run signoff/ctx_cache_eco.toml --record -j 8`` at ``bf6d9d9`` on
the kit-update database (2,352 s) passed every group but one::

  PASS  frozen       4 of 4 items passed, 392 s
  FAIL  electrical   11 of 13 items passed, 516 s
          fail slew/func/SS: 1 pins over; worst _092100_/C1 0.3208 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst _092100_/C1 0.3208 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 520 s
  PASS  lvs          7 of 7 items passed, 564 s
  PASS  ir           2 of 2 items passed, 1000 s
  PASS  routing      5 of 5 items passed, 1353 s
  PASS  drc          3 of 3 items passed, 1733 s
  PASS  goals        6 of 6 items passed, 0 s
  figures: ... setup_slack_ns=0.001398 hold_slack_ns=0.007978 ... eco_changed_cells_pct=0.1671
  SIGNOFF FAIL ctx_cache_eco (not signed off): 27 passed; failed: electrical

The one miss is the slew at the far end of ``net40675``, a 182 um net from
``place40678`` (``BUFx5``, RVT) to three ``OA222x2`` inputs, which the kit
round did not touch: 0.3208 ns at SS against 0.32 ns, with the kit update's
M2 to M5 capacitance (0.294 ns was the worst slew of the pre-update
database with the stock RC). The round's design repair, with a 10% slew
margin on the same raised-RC parasitics, did not pick this net; why was
not found in this run. It is listed in ``signoff/pending``.

=====================  ======================  ======================
Figure                 Pre-update (section 4)  Kit update
=====================  ======================  ======================
Setup at SS            +25.1 ps                +1.4 ps (``tx_wr_handle[8]``
                                               to ``select_tx``)
Setup at TT, FF        +207.4, +305.4 ps       +188.3, +288.7 ps
Hold at SS, TT, FF     +22.6, +13.2, +4.9 ps   +22.3, +14.9, +8.0 ps
Slew pins over         0                       1 (0.3208 ns at SS)
Clock-pin slew at TT   47.2 ps                 50.2 ps
IR drop VDD, VSS       1.935%, 1.929%          1.968%, 1.961%
Power at SS            126.0 mW                127.0 mW
Routing, LVS, DRC      clean                   clean
Frozen outline, pins,  n/a                     0 changes
pin order, logic
Changed instances      n/a                     0.1671% (goal at most 4.99)
=====================  ======================  ======================

``scripts/eco_compare.py`` on the two final databases::

  PASS  die and core outline unchanged
  PASS  3742 pins unchanged
  PASS  18 macros unchanged
  PASS  0 banned instances in 6_final.odb
  PASS  184 of 115357 instances changed beyond the banned ones (0.16%, limit 5%)
  INFO  signal nets of 6_final.odb: 119348; wires unchanged 119058, wires changed 290, removed 0, added 145

The kit round's run time from the signed-off database: extraction with the
raised rules, the round (2,413 s), its two cleanup passes (1,779 s and
1,722 s), the move step (3,409 s) and the finishing steps (457 s).

.. image:: eco-5-kit.png

10 Own checks and views of the kit-update database
==================================================

``make views VIEW_DB=kit`` at ``bf6d9d9`` on the kit-update database and
its sign-off SPEF (raised RC) took 469 s on three threads, beside the own
checks, and every read-back passed, the change list's comparison among
them::

  PASS  184 of 115357 instances changed beyond the banned ones (0.16%, limit 5%)
  PASS  abstract signal pins (3740) match the netlist's port bits (3740)
  PASS  FF worst clock-to-output 584.0 ps is below SS's 943.0 ps

The SS model carries 242.0 to 314.3 ps of insertion on ``core_clk`` and
224.5 to 296.0 ps on ``ctl_clk`` (pre-update: 234.4 to 303.8 and 219.8 to
286.7 ps); the worst clock-to-output at SS is 943.0 ps (pre-update 903.2).

``make -k own-checks-kit`` on the same database::

  PASS  all 19643 flops are on a chain
  scan_shift: 0 failures in 410 s
  reset_xsim: 0 failures over edges 9 to 41, 34 s
  PASS  core_clk insertion 341.0 ps at u_fetch_tracker.pair_conn[70]$_DFFE_PP_/CLK, limit 350 ps
  PASS  core_clk skew 60.4 ps, earliest 280.6 ps at u_rx_read_port.g_entry[2].stored[68]$_DFF_P_/CLK, limit 80 ps
  PASS  ctl_clk insertion 316.9 ps at u_control_regs.cfg_ctx_base[42]$_SDFFE_PN0P_/CLK, limit 420 ps
  PASS  ctl_clk skew 68.9 ps, earliest 248.1 ps at u_control_regs.s_axil_rdata[7]$_DFFE_PP_/CLK, limit 80 ps
  INFO  utilization 32.87%: 17001.7 um2 of counted cells over 74920.2 um2 of core less 23194.0 um2 of macros
  PASS  SLVT 1.89% of cells (2183 of 115502), limit 25.0%
  eco_compare: 0 failures

The clock lines are at SS in mode func (TT 289.6 ps, FF 265.1 ps of core
insertion). Every own check passes on the kit-update database; the
capacitance what-if does not run on it, since it is the pre-update
database's margin for this update.

11 What is left
===============

* The kit-update database's one slew pin. Its driver ``place40678`` can
  take a faster Vt or size on its routed database, as the Vt step does for
  setup, once the reason the round's design repair missed it is known.
* ``cleanup_nets`` in ``flow/eco_markers.tcl`` drops the backslashes of
  escaped net names (section 7), and the rounds' ``nets have new wires``
  line counts every net. Both are in files that every round hashes.
* The release run: one ``make signoff`` from a clean checkout at one
  commit, then ``signoff run --release`` on both configurations.
