=============================================================
Run lay-3: the design of 51d6ead laid out anew from synthesis
=============================================================

1 Run
=====

This run lays out the design of commit ``51d6ead`` from synthesis: the
RTL of run lay-2 with one more mend of the same-edge order, in which a read
also waits while its own engine's write port holds an update of its slot
for the other engine (``rtl/engine_read_port.sv``,
``rtl/engine_write_port.sv``), with the flow, constraints and die of run
lay-2 (``scan_en`` tree, die of 226.800 um by 340.200 um). It continues
the build folder of runs lay-1 and lay-2 from a clone of the repository
at that commit, with eight flow threads (``make flow-eco-parasitics
JOBS=8``); every stage from synthesis on was redone, because the content of
the RTL changed. The stage log ``build/flow/stamps/history.tsv`` of the
build folder gives the times below; the commit is the checkout's at the
stage's start.

2 Stages run
============

================  ========  =================================  =========
Stage             Commit    Ended (UTC)                        Seconds
================  ========  =================================  =========
synth             51d6ead   2026-12-28 15:37                         316
floorplan         51d6ead   2026-12-28 15:38                          67
macros            51d6ead   2026-12-28 15:38                           2
taps              51d6ead   2026-12-28 15:38                          14
pdn               51d6ead   2026-12-28 15:39                          17
global-place      51d6ead   2026-12-28 15:56                       1,026
resize            51d6ead   2026-12-28 15:58                         139
detail-place      51d6ead   2026-12-28 16:00                         119
cts               51d6ead   2026-12-28 16:16                         987
global-route      51d6ead   2026-12-28 16:58                       2,518
detail-route      51d6ead   2026-12-28 19:13                       8,062
finish            51d6ead   2026-12-28 19:25                         707
eco-parasitics    51d6ead   2026-12-28 19:36                         668
================  ========  =================================  =========

A CI dry run (55 min) and the testbench shared the machine with synthesis
to global routing, which is why those stages took longer than in run
lay-2, and a second CI dry run and the hand mutants of run order-2 shared
it with detailed routing.

3 Synthesis and placement
=========================

Synthesis gave 91,534 cells, 81 more than run lay-1's RTL (91,453), for
the comparator and gate that hold an RX read behind RX's held update.
Global placement printed::

  [INFO FLW-0923] Scan enable tree: 515 chain buffers removed, 1365 buffers for 19691 loads

``scripts/check_floorplan.py`` on the globally placed database passed
every check::

  PASS  aspect                   die 226.800 x 340.200 um, height/width 1.5000 (target 1.5 +/- 0.001)
  PASS  utilization              47.96% of macros and synthesized cells at floorplan (target 48.0 +/- 1.0)
  INFO  placed utilization       51.70% including scan, taps and repair

4 Clock tree and global routing
===============================

The clock tree stage's setup repair ended at +23.3 ps (placement
parasitics at SS, the flow's 20 ps margin) and its hold repair inserted
6,987 buffers::

    final |       0 |      61 |        5 |      0 |     0 |    +0.0% |   23.274 |   -16691.2 |        0.0 |      0 | u_rx_read_port.g_entry\[0\].u_gate.u_icg/ENA
  [INFO RSZ-0032] Inserted 6987 hold buffers.

Global routing had no overflow (M3 at 54.7% and M5 at 50.6% were the
fullest layers), and its repair inserted 464 buffers in 262 nets::

  Total          8912084       3908009           43.85%             0 /  0 /  0
  [INFO RSZ-0038] Inserted 464 buffers in 262 nets.

5 Detailed routing
==================

Detailed routing ran on eight threads and ended with no marker after
seven iterations, at a peak of 24.3 GB (2:13:51)::

  53173, 9540, 7247, 220, 12, 5, 0
  Total wire length = 2252978 um.

Run lay-2's routing had 53,059 markers after its first iteration, needed
eight iterations and laid 2,327,118 um of wire. The picture (``runs/lay-3.png``,
``scripts/layout_image.py`` on the finished database) shows the placement
of runs lay-1 and lay-2.

6 scan_en on the first routed database
======================================

``scripts/scan_enable.tcl`` (``SCAN_MODE=shift`` and ``func``) on the
finished database with sign-off's SS parasitics of stage eco-parasitics
gave::

  PASS  scan_en setup slack at SS in shift mode 3848.7 ps at u_rx_read_port.g_entry[2].u_gate.u_icg/SE
  PASS  scan_en hold slack at SS in shift mode 280.4 ps at u_rx_read_port.rd_rsp_valid$_SDFF_PN0_/SE
  FAIL  scan_en setup slack at SS in func mode -526.3 ps at u_rx_read_port.g_entry[2].u_gate.u_icg/SE
  PASS  scan_en hold slack at SS in func mode 280.4 ps at u_rx_read_port.rd_rsp_valid$_SDFF_PN0_/SE

The port reaches the worst pin 925 ps after its input delay. The worst pin
is again the test enable of a clock gate of the RX response buffer, at the
end of a chain of three buffers that repair added on one leaf net of the
tree (``load_slew47883`` to ``load_slew47885``, 355 ps, 261 ps of slew at
the pin)::

    41.34 1452.42 v scan_tree_buffer_657/Y (BUFx10_ASAP7_75t_L)
    64.73 1517.15 v load_slew47885/Y (BUFx24_ASAP7_75t_R)
   144.53 1661.68 v load_slew47884/Y (BUFx16f_ASAP7_75t_R)
   145.63 1807.30 v load_slew47883/Y (BUFx16f_ASAP7_75t_R)
    86.60 1893.90 v u_rx_read_port.g_entry[2].u_gate.u_icg/SE (ICGx4DC_ASAP7_75t_L)

The shift budget of 5 ns is met with 3.8 ns to spare; the functional
budget of release 1.0's notes (625 ps), which the notes no longer give,
stays missed by 526 ps. These are figures of the own script before the
closure round.

7 Sign-off timing before the closure round
==========================================

``signoff run signoff/ctx_cache.toml -D variant=base --only
parasitics,slack,clocks,electrical -j 8`` on the finished database passed
``parasitics`` and gave::

  fail setup/func/SS: -0.069423 ns (at least 0), u_slot_controller.claim_valid$_SDFF_PN0_/QN to u_slot_controller.result_action[2]$_DFF_P_/D; 57 of 42351 endpoints miss, by 0.9411 ns in all
  fail hold/func/SS: -0.002979 ns (at least 0), u_rx_read_port.g_entry[1].stored[265]$_DFF_P_/QN to u_rx_read_port.g_entry[1].stored[230]$_DFF_P_/SI; 2 of 42351 endpoints miss, by 0.005822 ns in all
  fail hold/func/TT: -0.018574 ns (at least 0), ...; 58 of 42351 endpoints miss, by 0.4036 ns in all
  fail hold/func/FF: -0.028082 ns (at least 0), u_slot_controller.release_set_read[126]$_SDFF_PN0_/QN to u_slot_controller.release_set_read[91]$_SDFF_PN0_/SI; 608 of 42351 endpoints miss, by 2.697 ns in all
  fail slew/func/SS: 25 pins over; worst _092286_/C1 0.3808 ns (at most 0.32), _093470_/C1 0.3796 ns (at most 0.32)

Shift mode showed the same hold and slew misses and met setup at every
corner. Its worst setup path at SS is ``scan_en`` to the test enable of
``u_rx_read_port.g_entry[2].u_gate.u_icg``, with a slack of +3.8397 ns
(``timing/shift/SS/setup.rpt``), within 9 ps of the own script's figure
of section 6.

The functional misses are of the kind that the closure and fix rounds
repair (run lay-1's first routed database: -74.8 ps of setup on 324
endpoints, -27.3 ps of hold at FF on 976). The group ``clocks`` had not
ended after 61 minutes (two single-thread OpenSTA audits of func mode were
still running) and was stopped without a result, to land between runs;
run lay-1 passed it (16 of 16) on the same clock tree code.

8 Closure round
===============

The chain was resumed at ``7bba579``, whose flow inputs are those of
``51d6ead`` (``make final JOBS=8``): every stage up to eco-parasitics was
found up to date, and the closure round (flow variant ``eco``) ran on the
finished database with sign-off's parasitics of section 7.

===============  ========  ================  =========
Stage            Commit    Ended (UTC)       Seconds
===============  ========  ================  =========
eco              7bba579   2026-12-29 00:05      8,169
eco-margin       7bba579   2026-12-29 00:18        789
eco-finish       7bba579   2026-12-29 00:30        703
===============  ========  ================  =========

The round's estimate started at the sign-off figures (-69.4 ps of setup,
-28.1 ps of hold). The swap of 1,784 clock cells to SLVT took setup to
-29.8 ps on 51 endpoints before repair. Design repair mended 479 slew
violations with 543 buffers, setup repair ended at +20.6 ps, and hold
repair inserted 1,133 buffers::

  [INFO RSZ-0032] Inserted 1133 hold buffers.
  worst slack max 20.6
  worst slack min 5.0
  eco: 1676 new cells, 5 resized or moved, 1823 Vt swaps in place
  eco: full routing: 102214 nets lose their wires, 0 trunk layer rules back to default width

Every net was routed again on its kept guides. Detailed routing took
7,403 s and ended with no marker after six iterations (54,853, 10,017,
7,094, 229, 2, 0), at a peak of 30.8 GB (router's report) and 2,250,713 um
of wire, so the cleanup passes had nothing to do. Run lay-2's round took
8,774 s and eight iterations. The picture of the round's finished database
(``runs/lay-3-eco.png``, ``scripts/layout_image.py``) shows the placement
of section 5 with the round's cells added.

The margin step times setup at SS with the kit update's raised
capacitance and hold at FF with the stock rules, in the flow's own
sessions::

  margin: slow setup before: WNS -47.8 ps, TNS -427.1 ps, 34 endpoints failing
  margin: 41 Vt swaps, SLVT 2.02% of the cells before, 2.05% after
  margin: slow setup after:  WNS 20.6 ps, TNS 0.0 ps, 0 endpoints failing
  margin: fast hold after:   WNS -1.3 ps, TNS -1.3 ps, 1 endpoints failing

These are the flow's estimates. Sign-off's figures on the round's database
come from the parasitics that the fix round reads (section 9).

9 Fix round
===========

Stage fix-parasitics extracted the closure round's finished database with
sign-off's own parasitics (744 s). On them the fix round's session read
+44.3 ps of setup and -1.3 ps of hold, and its repairs, at the round's
margins of 10% slew and 8 ps hold, gave::

  [INFO RSZ-0034] Found 113 slew violations.
  [INFO RSZ-0038] Inserted 36 buffers in 92 nets.
  [INFO RSZ-0046] Found 1242 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1222 hold buffers.
  worst slack max 44.3
  worst slack min 8.0
  eco: 1258 new cells, 104 resized or moved, 0 Vt swaps in place
  eco: 9159 neighbour nets added, 11847 nets to reroute

The round's incremental routing of those 11,847 nets (flow of ``7bba579``)
stopped on DRT-1231 after 4,069 s, in the router's second iteration
(50,556 and 2,709 markers after the first two)::

  [ERROR DRT-1231] Pin u_tx_read_port.g_entry\[0\].stored\[197\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin u_slot_controller.buffered_set_hot\[90\]$_SDFF_PN0_/D does not have access point

Both pins belong to nets that the round had not touched. The fix rounds of
runs eco-4 and rel-1 stopped in the same way three times each, retries
included, and then routed in full. The first retry was stopped, and
``6e19326`` makes the fix round route every net anew on its kept guides,
as the closure round does. The stage was started again from its input at
that commit and repeats the same repair before the routing.

10 State
========

The fix round's full routing was running when the machine's work period
ended, which stopped it, and the build folder was not there in the next
period, so the round has no result. Run lay-4 (``runs/lay-4.rst``) lays the
same design out again from synthesis.
