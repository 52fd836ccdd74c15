=====================================================================
Run lay-5: the design of 51d6ead from synthesis, trunk on the straps
=====================================================================

1 Run
=====

This run lays out the design of runs lay-3 and lay-4 (RTL of ``51d6ead``,
die of 226.800 um by 340.200 um, ``scan_en`` tree) again from synthesis,
in an empty build folder, on twelve threads. Synthesis to global placement
ran from the checkout of ``25839df`` with the flow changes of ``a92d060``
uncommitted (neither touches those stages' inputs); resize to the
pre-update final database ran at ``a92d060`` (``make final JOBS=12
FLOW_THREADS=12``; the stage log marks the stages from ``finish`` on
``+dirty`` for an uncommitted README edit, which is no flow input).
``a92d060`` changes three things against run lay-4:

- ``flow/cts_pre.tcl`` centres every trunk buffer of both clocks on the
  VSS strap on M5 nearest to its node that lies clear of the macros and
  their halos, and on that strap's VDD partner (section 3).
- ``flow/eco_round.tcl`` applies the dont-use list again after the SLVT
  Liberty is read, since the SLVT twins of the barred cells
  (``HB1xp67_ASAP7_75t_SL`` among them) were free to every repair of the
  round; after the hold repair it lumps the new nets, repairs slew again
  with the HB cells barred, and repairs hold once more (section 5).
- ``flow/flow.mk``: a slew step of Vt swaps (``flow/eco_slew.tcl``, stage
  ``eco-slew``) follows the margin step, and stage ``pre-finish`` writes
  the pre-update final database to the ``pre`` folder. The fix round
  (lay-4: 1 h 22 min, a second full routing) is no longer run; its rules
  are kept in ``flow/fix_round.mk``, outside the build.

Beside the flow the machine ran one CI dry run at ``a92d060`` (during
detailed routing, at nice 19), and, after the flow, the sign-off run of
section 7 with the own scan, reset and cell-mix scripts. The stage log
``build/flow/stamps/history.tsv`` gives the times below.

2 Stages run
============

================  ========  ================  =========
Stage             Commit    Ended (UTC)       Seconds
================  ========  ================  =========
synth             25839df   2026-12-30 01:26        122
floorplan         25839df   2026-12-30 01:26         24
macros            25839df   2026-12-30 01:26          1
taps              25839df   2026-12-30 01:26         10
pdn               25839df   2026-12-30 01:26         12
global-place      25839df   2026-12-30 01:34        433
resize            a92d060   2026-12-30 01:35         55
detail-place      a92d060   2026-12-30 01:36         72
cts               a92d060   2026-12-30 01:43        440
global-route      a92d060   2026-12-30 02:08      1,494
detail-route      a92d060   2026-12-30 02:56      2,851
finish            a92d060   2026-12-30 03:03        426
eco-parasitics    a92d060   2026-12-30 03:11        476
eco               a92d060   2026-12-30 04:10      3,579
eco-margin        a92d060   2026-12-30 04:19        502
eco-slew          a92d060   2026-12-30 04:22        163
pre-finish        a92d060   2026-12-30 04:28        398
================  ========  ================  =========

Synthesis to the pre-update final database took 3 h 4 min (lay-4: 3 h 16
min to the closure round's finished database and 4 h 38 min to the fix
round's).

3 Clock trunk on the straps
===========================

The tree stage built the same trunk as before (96 core trunk buffers at
splits 4, 2, 1 and 0, 480 taps in 58 regions; control clock 20 leaf
buffers, 7 taps, 2 branch buffers). A probe of ``4_cts.odb`` (``odb``,
each trunk buffer's centre against the VSS M5 straps that pass its y)
found all 98 trunk buffers within 0.11 um of a VSS strap after
legalization; in run lay-4 the seven ``BUFx24`` of node ``4_1`` stood 4.4
um from the nearest one. The stage's setup repair reached +21.954 ps and
its hold repair inserted 7,567 buffers (lay-4: +23.274 ps, 6,987), since
the moved nodes change the leaf arrivals (``cts_post``: latest register
339.9 ps).

4 Global and detailed routing
=============================

Global routing: no overflow (44.18% of the capacity used), 2,526,267 um,
and its repair inserted 751 buffers in 429 nets for 431 slew violations.
Detailed routing ended with no marker after eight iterations (55,552,
9,550, 7,198, 203, 12, 2, 2, 0), 2,264,340 um of wire, in 47 minutes at a
peak of 24.3 GB. Sign-off's parasitics of that database, read by the
closure round::

  worst slack max -50.8
  worst slack min -27.4

5 Closure round
===============

The round's log (``5_4_eco.log``)::

  [INFO RSZ-0034] Found 447 slew violations.
  [INFO RSZ-0038] Inserted 523 buffers in 444 nets.
  worst slack max 20.5
  eco: 958 nets changed or made by the repairs, 958 of them with lumped parasitics
  worst slack min -23.0
  eco: 0 HB delay cells stand as long-wire repeaters before the hold repair
  [INFO RSZ-0046] Found 3795 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1183 hold buffers.
  eco: 0 HB delay cells stand as long-wire repeaters after the hold repair
  eco: 8327 nets changed or made by the repairs, 8327 of them with lumped parasitics
  [INFO RSZ-0034] Found 8 slew violations.
  [INFO RSZ-0039] Resized 1 instances.
  eco: 0 HB delay cells stand as long-wire repeaters after the second design repair
  worst slack min 4.9
  [INFO RSZ-0046] Found 4 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 4 hold buffers.
  worst slack max 20.5
  worst slack min 12.0
  eco: 4241 new cells, 9 resized or moved, 1796 Vt swaps in place
  eco: full routing: 89424 nets lose their wires, 0 trunk layer rules back to default width

With the SLVT twins barred, no repair made an HB delay cell a long-wire
repeater (lay-4's round: 359 ``wire*`` HB instances), and the hold repair
needed 1,183 buffers where lay-4's needed 3,841. That the lay-4 repeaters
were ``HB1xp67_ASAP7_75t_SL`` made by the design repair, and not by the
hold repair, is inferred from these counts; lay-4's database is gone, so
their Vt was not read. The second design repair found 8 slew violations
on the lumped nets and resized one cell; the last hold repair took 4
endpoints back to 12 ps.

Every net was routed again on its kept guides: no marker after six
iterations (56,932, 10,061, 7,468, 234, 9, 0) in 2,976 s, at a peak of
33.3 GB, with 2,269,344 um of wire. Both cleanup passes had nothing to
do. The round took 3,502 s.

6 Margin and slew steps
=======================

The margin step (setup at SS with the kit update's raised capacitance,
hold at FF with the stock rules, the flow's extraction)::

  margin: slow setup before: WNS -29.0 ps, TNS -644.4 ps, 77 endpoints failing
  margin: fast hold before:  WNS -2.3 ps, TNS -2.6 ps, 2 endpoints failing
  margin: 37 Vt swaps, SLVT 1.67% of the cells before, 1.70% after
  margin: slow setup after:  WNS 20.8 ps, TNS 0.0 ps, 0 endpoints failing
  margin: fast hold after:   WNS -2.3 ps, TNS -2.6 ps, 2 endpoints failing

The step does not repair hold; its estimate of -2.3 ps at FF on two
endpoints is the flow's extraction, and sign-off read +7.5 ps (section 7).
The slew step, on the same two extractions, made 9 Vt swaps on 6 drivers
(for example ``place38202`` ``BUFx2`` R to L to SL: ``_095502_/B2`` 320.0
to 271.4 ps) and left 8 pins over its target of 304 ps (95% of 320 ps)
with the raised rules at SS: ``_091208_/A1`` (305.8 ps, no faster Vt
lowered it) and 7 pins of the nets of two flops whose swaps it may not make
(``u_tx_write_port.bank_data[188]``, ``u_host_axi_master.fill_data[292]``)::

  slew: worst setup at slow 20.8 ps, worst hold at fast -2.3 ps after
  slew: 9 Vt swaps, 8 cell pins over 304.0 ps left, step done in 112 s

7 Sign-off of the pre-update final database
===========================================

``signoff run signoff/ctx_cache.toml --record -j 12`` at ``a92d060`` (the
README edit uncommitted) on the ``pre`` folder::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  electrical   13 of 13 items passed, 626 s
  PASS  slack        36 of 36 items passed, 629 s
  PASS  ir           2 of 2 items passed, 877 s
  PASS  drc          3 of 3 items passed, 1076 s
  PASS  routing      5 of 5 items passed, 1265 s
  PASS  exceptions   3 of 3 items passed, 2707 s
  PASS  clocks       16 of 16 items passed, 2709 s
  PASS  constrained  19 of 19 items passed, 2709 s
  PASS  sdc          21 of 21 items passed, 2712 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ctx_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(excerpt; size, placement, structure, design, bench, crossings, equiv,
coverage, mutants, lvs, grid, power, gatesim, parasitics, corners, rtl,
macros and goals passed as well). The run took 45 minutes. Its figures
replace release 1.0's pre-update rows of ``runs/signoff.csv``
(``ctx_cache`` rows; the ``ctx_cache_eco`` rows are still release 1.0's
kit-update database): setup slack 0.038353 ns, hold slack 0.007167 ns,
108,680 timed endpoints (release 1.0: 88,192; this layout times
``scan_en`` in shift mode), 1 exception (release 1.0: 2), 91,516
synthesized cells by sign-off's count, 2,269,340 um of wire, 125.96 mW.

The worst paths of ``timing/*/*/setup.rpt`` and ``hold.rpt``: setup +38.4
ps at SS (input ``rx_acq_rsp_ready`` to ``u_rx_acquire.outstanding[3]``),
+176.4 ps at TT and +252.8 ps at FF; hold +25.5, +17.0 and +7.5 ps at SS,
TT and FF (FF: input ``tx_acq_req_conn_id[4]`` to
``u_tx_acquire.input_entry[28]``). Shift mode: setup +3,843.2 ps at SS
(``scan_en`` with its 5 ns budget), hold as in func. Worst slew at SS
0.2958 ns (``place35074/A``, limit 0.32). Static IR drop: VSS 1.79% (11.3
mV, worst at the tap ``core_clk_tap_12_7``, 70.578, 107.46 um), VDD 1.71%
(10.8 mV, the tap ``core_clk_tap_12_17`` beside it); run lay-4 read 2.016%
on VSS at trunk node ``4_1``.

The own scripts on the same database::

  PASS  SLVT 1.70% of cells (2005 of 117600), limit 25.0%
  INFO  utilization 33.42%: 17287.5 um2 of counted cells over 74920.2 um2 of core less 23194.0 um2 of macros
  scan_shift: 0 failures in 357 s
  reset_xsim: 0 failures over edges 9 to 41, 36 s

``make own-clock`` (``scripts/clock_tree.tcl`` on sign-off's SPEF, every
corner and mode) and ``make own-margin`` (``scripts/cap_whatif.tcl``, M2 to
M5 capacitance 15% up, each corner in a session of its own)::

  PASS  core_clk insertion 332.6 ps at u_tx_read_port.read_next_valid$_SDFF_PN0_/CLK, limit 350 ps
  PASS  core_clk skew 63.2 ps, earliest 269.4 ps at u_tx_read_port.g_entry[1].stored[61]$_DFF_P_/CLK, limit 80 ps
  PASS  ctl_clk insertion 307.0 ps at u_control_regs.cfg_ctx_base[12]$_SDFFE_PN0P_/CLK, limit 420 ps
  PASS  ctl_clk skew 31.0 ps, earliest 276.0 ps at u_control_regs.command_wb_mask[2]$_SDFFE_PN0P_/CLK, limit 80 ps
  PASS  setup WNS 10.0 ps, TNS 0.0 ps, 0 endpoints failing at SS
  PASS  hold WNS 7.9 ps, TNS 0.0 ps, 0 endpoints failing at FF
  PASS  clock-pin slew 55.0 ps at TT on 19677 pins, worst at u_rx_read_port.g_entry[0].stored[366]$_DFF_P_/CLK, limit 60 ps

(the clock lines are those of SS, func mode; every one of the six corner and mode runs passed, func and shift alike; core insertion 281.8 ps and skew 57.4 ps at TT, 259.5 ps and 57.6 ps at FF)

.. image:: lay-5.png

8 Views and state
=================

``make views VIEW_DB=pre`` at ``a92d060`` (the README edit uncommitted)
wrote the pre-update database's hand-off views (GDS, abstract LEF,
netlist, a Liberty model and SPEF for each of SS, TT and FF, each model in
an openroad session of its own and without ``set_driving_cell``, and both
mode SDCs) and read them back: every check passed (abstract 226.8 x 340.2
um, 3,740 signal pins, 18 SRAM macros in the netlist, FF clock-to-output
below SS's on every port sampled; worst 553.2 ps at FF against 920.7 ps at
SS).

The pre-update final database of the design of ``51d6ead`` is signed off.
The kit-update ECO, the spare and metal-only stages on this layout, their
sign-off, own scripts and views were not run: by run eco-5's times the kit
chain alone (raised-rule extraction, round, cleanup passes, move step,
finishing steps) took about 2 h 40 min, and with its sign-off it would not
have ended within the work period. The build folder is not kept past the
session.

9 Weaknesses seen in this run
=============================

- The margin step's own extraction read -2.3 ps of hold at FF on two
  endpoints and the step does not repair hold; sign-off read +7.5 ps. The
  FF hold margin of the database is 7.5 ps, 7.2 ps in sign-off's figures
  (``hold_slack_ns``).
- The slew step left 8 pins over its 304 ps target with the raised rules;
  sign-off, with the stock rules, read 0.2958 ns at worst. Under the kit
  update's rules these pins are the first to watch.
- The worst drop is now at the taps of region 12 of the core clock (1.79%
  on VSS), 0.21 points under the limit; taps are not placed on the straps.
