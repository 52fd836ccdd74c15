=====================================================================
Run lay-4: the design of 51d6ead from synthesis, closure to 12 ps
=====================================================================

1 Run
=====

This run lays out the design of run lay-3 (RTL of ``51d6ead``, die of
226.800 um by 340.200 um, ``scan_en`` tree) again from synthesis, in an
empty build folder, from a clone of the repository at ``6544760`` (``make
flow-eco-parasitics JOBS=12 FLOW_THREADS=12``), and continues it at
``f508bf8`` with the closure round, its margin step and its finishing steps
(``make flow-eco-finish``, the same thread count), and then with the fix
round, its Vt step and its finishing steps (``make flow-fix-finish``).
``f508bf8`` changes one thing against lay-3: the closure round repairs hold
to 12 ps (``CLOSURE_HOLD_MARGIN`` in ``flow/flow.mk``) in place of the
layout's 5 ps, so that its database can pass sign-off without the fix
round's second full routing. Beside the flow, the machine ran one CI dry
run (during global routing and the first 12 minutes of detailed routing),
the sign-off run of section 5 (beside the fix round's first 25 minutes),
the sign-off run of section 7, and the own scripts and probes of both
sections. The stage log ``build/flow/stamps/history.tsv`` gives the times
below.

2 Stages run
============

================  ========  ================  =========
Stage             Commit    Ended (UTC)       Seconds
================  ========  ================  =========
synth             6544760   2026-12-29 14:33        153
floorplan         6544760   2026-12-29 14:34         33
macros            6544760   2026-12-29 14:34          2
taps              6544760   2026-12-29 14:34         12
pdn               6544760   2026-12-29 14:34         14
global-place      6544760   2026-12-29 14:41        431
resize            6544760   2026-12-29 14:42         55
detail-place      6544760   2026-12-29 14:44         71
cts               6544760   2026-12-29 14:51        426
global-route      6544760   2026-12-29 15:12      1,305
detail-route      6544760   2026-12-29 16:08      3,352
finish            6544760   2026-12-29 16:17        532
eco-parasitics    6544760   2026-12-29 16:25        455
eco               f508bf8   2026-12-29 17:25      3,628
eco-margin        f508bf8   2026-12-29 17:37        678
eco-finish        f508bf8   2026-12-29 17:47        628
fix-parasitics    f508bf8   2026-12-29 18:17        539
fix               f508bf8   2026-12-29 19:12      3,297
fix-margin        f508bf8   2026-12-29 19:21        550
fix-finish        f508bf8   2026-12-29 19:30        536
================  ========  ================  =========

3 Same database as run lay-3 through detailed routing
=====================================================

Every stage up to the first routed database repeated run lay-3's figures,
with twelve threads in place of eight: synthesis 91,534 cells, the
``scan_en`` tree (515 chain buffers removed, 1,365 buffers for 19,691
loads), the clock tree stage's setup repair to +23.274 ps and its 6,987
hold buffers, no overflow at global routing (43.85% of the capacity used,
464 repair buffers in 262 nets), and detailed routing with the same markers
per iteration (53,173, 9,540, ..., 0) and the same 2,252,978 um of wire.
Detailed routing took 48 minutes on twelve threads (peak 24.4 GB), against
2 hours 14 minutes on eight threads beside CI runs in lay-3. Sign-off's
parasitics of the first routed database therefore read as in run lay-3
(setup -69.4 ps, hold -28.1 ps at FF), which the closure round's log
repeats::

  worst slack max -69.4
  worst slack min -28.1

4 Closure round with a hold margin of 12 ps
===========================================

Design repair (479 slew violations, 543 buffers) and setup repair (+20.6
ps) gave the figures of run lay-3. The hold repair, at 12 ps, then found
3,949 endpoints and inserted 3,841 hold buffers (lay-3 at 5 ps: 1,133),
with setup unchanged::

  [INFO RSZ-0046] Found 3949 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3841 hold buffers.
  worst slack max 20.6
  worst slack min 12.0
  eco: 4384 new cells, 6 resized or moved, 1822 Vt swaps in place
  eco: full routing: 87884 nets lose their wires, 0 trunk layer rules back to default width

Every net was routed again on its kept guides. Detailed routing ended with
no marker after five iterations (55,459, 10,043, 7,240, 179, 0) in 47
minutes on twelve threads, at a peak of 31.8 GB, with 2,257,310 um of
wire. The round took 3,628 s in all (lay-3: 8,169 s on eight threads).

The margin step (setup at SS with the kit update's raised capacitance, hold
at FF with the stock rules, the flow's extraction)::

  margin: slow setup before: WNS -84.6 ps, TNS -551.5 ps, 34 endpoints failing
  margin: fast hold before:  WNS 5.3 ps, TNS 0.0 ps, 0 endpoints failing
  margin: 38 Vt swaps, SLVT 1.97% of the cells before, 2.00% after
  margin: slow setup after:  WNS 20.8 ps, TNS 0.0 ps, 0 endpoints failing
  margin: fast hold after:   WNS 5.3 ps, TNS 0.0 ps, 0 endpoints failing

In run lay-3 the same step read -1.3 ps of hold at FF on the round's
database repaired to 5 ps.

5 Sign-off of the closure round's database
==========================================

``signoff run signoff/ctx_cache.toml -D variant=eco -j 12 --out
build/signoff/closure`` on the round's finished database, with the own
scan shift, reset and cell-mix scripts beside it. Every group but three
passed; ``slack`` met every corner and mode::

  PASS  slack        36 of 36 items passed, 865 s
  FAIL  electrical   1 of 13 items passed, 859 s
          fail slew/func/SS: 279 pins over; worst _091894_/A2 0.5797 ns (at most 0.32), _094854_/B2 0.5797 ns (at most 0.32)
          fail capacitance/func/SS: 30 pins over; worst wire55630/Y 33.25 fF (at most 23.04), wire55758/Y 32.97 fF (at most 23.04)
          fail slew/func/TT: 52 pins over; worst _091894_/A2 0.418 ns (at most 0.32), _094854_/B2 0.418 ns (at most 0.32)
          fail slew/func/FF: 2 pins over; worst _091894_/A2 0.3352 ns (at most 0.32), _094854_/B2 0.3352 ns (at most 0.32)
  FAIL  ir           1 of 2 items passed, 1160 s
          fail drop/VSS: 2.0179 % (at most 2), 12.7 mV at core_clk_trunk_4_1_1_1 (78.786, 43.2)
  PASS  drc          3 of 3 items passed, 1388 s
  PASS  routing      5 of 5 items passed, 1660 s

(shift mode repeats the func mode's electrical lines.) The worst paths of
``timing/func/*/setup.rpt`` and ``hold.rpt``: setup +47.0 ps at SS, hold
+26.1, +16.7 and +6.6 ps at SS, TT and FF. The hold repair to 12 ps thus
lost 5.4 ps at FF in the full routing and left hold met. The groups size,
structure, placement, design, bench, equiv, crossings, coverage, grid,
lvs, macros, power, parasitics, corners, gatesim, mutants and rtl passed
too. The group ``clocks`` was still running after 45 minutes (two
single-thread OpenSTA audits of SS) when the fix round's detailed routing
reached 26 GB, and the run was stopped so that the two would not exceed
the machine's 47 GB; it has no result. The own scripts on the same
database::

  PASS  SLVT 2.00% of cells (2343 of 116877), limit 25.0%
  PASS  all 19659 flops are on a chain
  reset_xsim: 0 failures over edges 9 to 41, 51 s

The slew misses sit on the nets of repeaters that the round made. A probe
of the two finished databases (``odb``) found the worst two, ``wire55630``
and ``wire55758``, absent from the first routed database and, in the
round's, ``HB1xp67`` delay cells driving 154 um and 151 um of wire to two
``OA222x2`` inputs each. The round's database holds 3,841 ``hold*`` and
359 ``wire*`` instances of ``HB`` masters, 226 of the latter driving more
than 50 um of wire; the first routed database holds none. The HB masters
are free only for the hold repair (``flow/eco_round.tcl``), so the hold
repair made these long-wire repeaters of the weakest delay cell, as in the
fix round of run eco-2 before the HB cells were kept out of the design
repair. The pins of lay-3's first routed database reappear here slower
(``_092286_/C1`` 0.3808 ns there, 0.522 ns here).

The drop on VSS is 0.1 mV over the limit, at a 19.8 uW ``BUFx24`` node of
the core clock trunk in the channel west of a south bank (average drop
1.19 mV). A probe of the database (``odb``, the VSS shapes within 8 um)
found the nearest VSS strap on M5 4.4 um west of the buffer (x = 74.35 um):
the core grid's strap at about x = 79.8 um is missing, inside the macro
grid's 2 um halo, and the macro grid's M5 straps start at x = 83.0 um. The
power grid's own comment wants the trunk buffers within 3 um of a strap.
The trunk builder (``flow/cts_pre.tcl``) places every buffer of a node at
the node's point, one for each eight loads, and legalization stacked the
seven ``BUFx24`` of node ``4_1`` (``core_clk_trunk_4_1_0_0`` to
``4_1_1_1``, about 19 to 20 uW each) in seven rows at x = 77.976 to
79.596 um, y = 42.93 to 45.09 um. Release 1.0 read 1.929% on VSS at a
trunk buffer. Neither repair round
moves the trunk; a grid or trunk change reruns the layout from the power
grid or the clock tree.

6 Fix round
===========

Since sign-off failed on the round's database, the fix round of the
committed flow ran on it (``make flow-fix-finish``, commit ``f508bf8``,
twelve threads). Stage fix-parasitics extracted sign-off's parasitics
again (539 s). The round's session read +45.8 ps of setup and +5.3 ps of
hold on them, and its repairs, at 10% slew margin and 8 ps hold, gave::

  [INFO RSZ-0034] Found 126 slew violations.
  [INFO RSZ-0038] Inserted 41 buffers in 101 nets.
  [INFO RSZ-0046] Found 13 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 13 hold buffers.
  worst slack max 46.9
  worst slack min 8.0
  eco: 54 new cells, 115 resized or moved, 0 Vt swaps in place
  eco: full routing: 119429 nets lose their wires, 0 trunk layer rules back to default width

Every net was routed again on its kept guides: no marker after six
iterations (55,669, 10,007, 7,108, 164, 1, 0) in 2,887 s, at a peak of
31.8 GB, with 2,256,848 um of wire; the stage took 3,297 s. Its Vt step
(stage fix-margin, the flow's extraction)::

  margin: slow setup before: WNS 17.8 ps, TNS 0.0 ps, 0 endpoints failing
  margin: fast hold before:  WNS 6.4 ps, TNS 0.0 ps, 0 endpoints failing
  margin: 3 Vt swaps, SLVT 1.91% of the cells before, 1.91% after
  margin: slow setup after:  WNS 21.7 ps, TNS 0.0 ps, 0 endpoints failing
  margin: fast hold after:   WNS 6.4 ps, TNS 0.0 ps, 0 endpoints failing

The finishing steps took 536 s. ``scripts/cell_mix.py`` on the finished
database: 116,931 cells, SLVT 1.91% (2,235), 33.29% of the core less
macros. The database still holds 245 ``wire*`` instances of ``HB``
masters, 108 of them driving more than 50 um of wire (the probe of
section 5): the design repair changed only those over its margin. The
picture ``runs/lay-4.png`` (``scripts/layout_image.py``) is of this
database.

7 Sign-off of the fix round's database
======================================

``signoff run signoff/ctx_cache.toml -j 12 --out build/signoff/fix`` on the
pre-update final database (flow variant ``fix``), with the own scan shift,
reset and cell-mix scripts beside it. Slack met every corner and mode, the
capacitance misses and all but four slew pins are gone, and the drop on
VSS stays over its limit::

  FAIL  electrical   11 of 13 items passed, 787 s
          fail slew/func/SS: 4 pins over; worst place39547/A 0.3406 ns (at most 0.32), place39546/A 0.3405 ns (at most 0.32)
          fail slew/shift/SS: 4 pins over; worst place39547/A 0.3406 ns (at most 0.32), place39546/A 0.3405 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 796 s
  FAIL  ir           1 of 2 items passed, 1204 s
          fail drop/VSS: 2.016 % (at most 2), 12.7 mV at core_clk_trunk_4_1_1_1 (78.786, 43.2)
  PASS  drc          3 of 3 items passed, 1231 s

The worst paths of ``timing/func/*/setup.rpt`` and ``hold.rpt``: setup
+48.5 ps at SS, hold +25.1, +16.4 and +6.0 ps at SS, TT and FF. The
groups size, placement, structure, bench, design, equiv, crossings,
coverage, mutants, grid, lvs, macros, gatesim, parasitics, corners, power
and rtl passed. The four slew pins are the loads of two nets: two of them
(``place39547/A``, ``place39546/A``) are on ``net39545``, which the
placement repair's ``place39548`` (``BUFx5``, RVT) drives over 170.7 um of
wire (probe of the database with ``odb``); ``_094270_/B2`` and
``_095454_/B2`` were not traced. They are 20.6 ps over the limit. The
slew step of the kit round (``flow/eco_slew.tcl``, Vt swaps of the driver
in place) is made for such pins; it did not run here, since the drop on
VSS fails the database whatever it gives. The groups ``routing`` (5 of 5,
1,554 s), ``clocks`` (16 of 16, 3,093 s), ``constrained`` and ``sdc``
passed, and the run ended::

  FAIL  record       16 of 18 items passed, 0 s
          fail exceptions: 1, recorded as 2 (within 0.02)
          fail timed_endpoints: 1.0868e+05, recorded as 88192 (within 1.76e+03)
  SIGNOFF FAIL ctx_cache (not signed off): 25 passed; failed: ir, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` compares with ``runs/signoff.csv``, recorded on release 1.0's
database, whose shift SDC held ``scan_en`` by case analysis; this layout
times it (one exception fewer, more endpoints), so the file is to be
recorded again on the first database of this layout that passes.
``scripts/clock_tree.tcl`` on sign-off's parasitics passed at every corner
and mode: core clock insertion 336.1 ps and skew 65.9 ps at SS, control
clock 300.5 ps and 29.7 ps. The other own scripts::

  PASS  SLVT 1.91% of cells (2235 of 116931), limit 25.0%
  PASS  all 19659 flops are on a chain
  reset_xsim: 0 failures over edges 9 to 41, 38 s

The pre-update database of this layout is therefore not signed off. Its
two misses have causes in the flow found above: the hold repair's
``HB1xp67`` long-wire repeaters, of which the fix round's design repair
mended those over its 10% margin, and a clock trunk node of seven
``BUFx24`` stacked 4.4 um from the nearest VSS strap.

8 State
=======

This run's databases are in the build folder of the machine's work period
in which it ran, and the next period starts without it. Nothing after the
pre-update database ran on this layout: the kit-update ECO, the spare and
metal-only stages, their sign-off and the views. The drop on VSS is not
mended by any round of the flow, since none moves the trunk; the next
layout needs a trunk that spreads a node's buffers or puts them on a
strap, or a grid that keeps its straps in the macro halos, from the clock
tree or the power grid on.
