=========================================================
Run lay-2: the layout with the scan_en tree, in progress
=========================================================

1 Run
=====

This run continues the build folder of run lay-1 at commit ``375461b``,
which adds the ``scan_en`` tree after global placement
(``flow/scan_tree.tcl``). Synthesis to the power grid were found up to date
by the content of their inputs, and the stages from global placement on
were redone. It ran on eight flow threads beside a CI dry run.

2 Stages run
============

================  ========  =================================  =========
Stage             Commit    Ended (UTC)                        Seconds
================  ========  =================================  =========
global-place      375461b   2026-12-28 03:53                         741
resize            375461b   2026-12-28 03:55                          97
detail-place      375461b   2026-12-28 03:56                          89
cts               375461b   2026-12-28 04:07                         636
global-route      375461b   2026-12-28 04:45                       2,283
================  ========  =================================  =========

3 The tree through placement and clock tree
===========================================

Global placement printed::

  [INFO FLW-0923] Scan enable tree: 519 chain buffers removed, 1365 buffers for 19691 loads

and ``scripts/check_floorplan.py`` passed on the globally placed database
(``scan enable: 19659 SE pins on scan_en``, placed utilization 51.78%).
After design repair and detailed placement, a copy of
``scripts/scan_enable.tcl`` with ideal clocks and placement parasitics read
the last SE pin 598 ps after the port at SS, with one wire buffer that
repair added between the port buffer and the tree's root::

  FAIL  scan_en setup slack at SS in func mode -80.0 ps at u_slot_controller.slot_count[2006]$_SDFFE_PP0P_/SE

On the clock tree stage's database, with propagated clocks, the script
itself read::

  FAIL  scan_en setup slack at SS in func mode -493.2 ps at u_rx_read_port.g_entry[0].u_gate.u_icg_leaf_1/SE
  PASS  scan_en hold slack at SS in func mode 287.5 ps at u_tx_read_port.g_entry[0].stored[224]$_DFF_P_/SE

The worst endpoint is the test enable of a clock gate that the tree builder
cloned (``u_icg_leaf_1``). Each clone takes its test enable from the net of
the gate that it copies, so one leaf net of the tree gained about 130
loads spread over the clones' places, which repair then buffered as a
chain of three (``wire49621`` to ``wire49623``, 293 ps). The path reaches
the pin 864 ps after the port, so the 5 ns shift budget is not at risk in
this estimate, while the functional budget of release 1.0's notes stays
missed. Sign-off's figure needs the routed database.

4 Global routing
================

Global routing had no overflow, with about the usage of run lay-1, and its
repair inserted 601 buffers in 340 nets::

  Total          8911783       4039678           45.33%             0 /  0 /  0
  [INFO RSZ-0038] Inserted 601 buffers in 340 nets.

``scripts/scan_enable.tcl`` on the globally routed database (placement
parasitics) read the same figures as on the clock tree stage's, so the
repair did not touch the tree. The run ended there, at the end of the
session, before detailed routing.

5 Not run
=========

Everything after global routing: detailed routing, the closure and fix
rounds, the kit-update ECO, the spare and metal-only stages and every
sign-off.
