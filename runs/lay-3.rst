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
================  ========  =================================  =========

A CI dry run (51 min) and the testbench shared the machine with synthesis
to global routing, which is why those stages took longer than in run
lay-2.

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
