============================================================================
Run lay-2: the layout with the scan_en tree, stopped after the closure round
============================================================================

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
detail-route      5c6e410   2026-12-28 08:04                       8,919
finish            5c6e410   2026-12-28 08:17                         780
eco-parasitics    5c6e410   2026-12-28 08:29                         736
eco               5c6e410   2026-12-28 10:55                       8,774
================  ========  =================================  =========

The stages from detailed routing on ran in a later session from commit
``5c6e410``, whose changes to ``375461b`` are documents only, so the
stages before were found up to date.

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
repair did not touch the tree. The first session of the run ended there.

5 Detailed routing
==================

Detailed routing ran alone on eight threads and ended with no marker after
eight iterations, at a peak of 23.9 GB (2:28:09)::

  53059, 9383, 6735, 176, 2, 1, 1, 0
  Total wire length = 2327118 um.

Run lay-1's routing of the same design without the tree had 52,910
markers after its first iteration and 2,326,029 um of wire. The picture
(``runs/lay-2.png``, ``scripts/layout_image.py`` on the finished database)
shows the same placement as lay-1's.

6 scan_en on the first routed database
======================================

``scripts/scan_enable.tcl``, which times shift mode too since the commit
of this section (``SCAN_MODE=shift``), on the finished database with sign-off's SS parasitics of
stage eco-parasitics gave::

  PASS  scan_en setup slack at SS in shift mode 3804.9 ps at u_rx_read_port.g_entry[2].u_gate.u_icg_leaf_11/SE
  PASS  scan_en hold slack at SS in shift mode 309.5 ps at u_slot_controller.fill_set_hot[71]$_SDFF_PN0_/SE
  FAIL  scan_en setup slack at SS in func mode -570.1 ps at u_rx_read_port.g_entry[2].u_gate.u_icg_leaf_11/SE
  PASS  scan_en hold slack at SS in func mode 309.5 ps at u_slot_controller.fill_set_hot[71]$_SDFF_PN0_/SE

The worst pin is again the test enable of a cloned clock gate, behind the
chain of three wire buffers that repair added at the clock tree::

  5000.00 5356.46 v input external delay
     2.72 5359.18 v scan_en (in)
    43.37 5402.55 v input1360/Y (BUFx8_ASAP7_75t_R)
    70.66 5473.20 v wire49420/Y (BUFx16f_ASAP7_75t_R)
    73.55 5546.76 v scan_tree_buffer_1365/Y (BUFx16f_ASAP7_75t_L)
  ...
    48.12 5845.88 v scan_tree_buffer_1112/Y (BUFx8_ASAP7_75t_L)
    92.01 5937.89 v wire49623/Y (BUFx24_ASAP7_75t_R)
   159.34 6097.23 v wire49622/Y (BUFx16f_ASAP7_75t_R)
   170.11 6267.34 v wire49621/Y (BUFx16f_ASAP7_75t_R)
    61.37 6328.71 v u_rx_read_port.g_entry[2].u_gate.u_icg_leaf_11/SE (ICGx4DC_ASAP7_75t_L)

The port reaches the last pin 970 ps after its input delay (lay-1 without
the tree: 4.9 ns), which leaves 3.8 ns of the shift budget. The functional
budget of release 1.0's notes (625 ps) stays missed by 570 ps, of which the
three wire buffers take 421 ps. These are figures of the own script on
sign-off's parasitics, before the closure round. Sign-off's shift mode has
not yet been run on a database of this layout.

7 Closure round
===============

Stage ``eco`` (the closure round) ran on eight threads. Its repair, on
sign-off's parasitics of stage eco-parasitics with lumped parasitics on the
nets it changed, printed::

  worst slack max -81.9
  worst slack min -50.5
  [INFO RSZ-0038] Inserted 563 buffers in 495 nets.
  [INFO RSZ-0051] Resized 53 instances: 1 up, 0 up match, 0 down, 52 VT
  worst slack max 21.9
  [INFO RSZ-0032] Inserted 1981 hold buffers.
  worst slack max 21.9
  worst slack min 5.0

These are the round's own estimates, not sign-off figures. Its full
routing ended with no marker after eight iterations (55,336, 9,609, 6,980,
227, 8, 2, 2, 0; 2,333,478 um of wire, 2:00:21 elapsed, peak 31.1 GB), and
the round printed ``eco: round done in 8634 s``.

8 End of the run
================

The run stopped after the closure round. The RTL of ``51d6ead`` changes
``engine_read_port`` and ``engine_write_port``, so this database no longer
carries the design, and run lay-3 lays the new RTL out from synthesis. No
stage after the closure round ran on this layout, and it was not signed
off.
