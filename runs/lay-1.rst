===============================================================
Run lay-1: the design of c237b0e laid out anew from synthesis
===============================================================

1 Run
=====

This run lays out the design of commit ``c237b0e`` from synthesis in an
empty build folder: the RTL with the same-edge order across the engines
(``rtl/engine_order.sv``) and ``CTX_BASE`` cleared by ``host_rst_n`` only,
the shift SDC with ``scan_en`` free, and the die of 226.800 um by
340.200 um around the core of release 1.0. It was built by ``make final``
from a clean clone of the repository at that commit, with eight flow
threads, and was stopped after sign-off's extraction of the first routed
database (stage ``eco-parasitics``), before the closure round, because its
shift-mode timing showed that ``scan_en`` needs a tree of its own
(section 5). The stage log
``build/flow/stamps/history.tsv`` of its build folder gives the times
below; the commit is the checkout's at the stage's start.

2 Stages run
============

================  ========  =================================  =========
Stage             Commit    Ended (UTC)                        Seconds
================  ========  =================================  =========
synth             c237b0e   2026-12-27 23:26                         216
floorplan         c237b0e   2026-12-27 23:26                          45
macros            c237b0e   2026-12-27 23:26                           2
taps              c237b0e   2026-12-27 23:27                          14
pdn               c237b0e   2026-12-27 23:27                          17
global-place      c237b0e   2026-12-27 23:38                         694
resize            c237b0e   2026-12-27 23:40                          84
detail-place      c237b0e   2026-12-27 23:41                          82
cts               c237b0e   2026-12-27 23:51                         617
global-route      c237b0e   2026-12-28 00:31                       2,401
detail-route      c237b0e   2026-12-28 02:50                       8,300
finish            c237b0e   2026-12-28 03:00                         593
eco-parasitics    c237b0e   2026-12-28 03:14                         831
================  ========  =================================  =========

The testbench's runs shared the machine with synthesis to detailed
routing, and a CI dry run with detailed routing and the finishing steps,
which is why global placement, clock tree, global routing and detailed
routing took longer than in run rel-1 (386, 336, 1,083 and 4,702 s
there).

3 Floorplan
===========

``scripts/check_floorplan.py`` on the globally placed database::

  PASS  aspect                   die 226.800 x 340.200 um, height/width 1.5000 (target 1.5 +/- 0.001)
  PASS  utilization              47.89% of macros and synthesized cells at floorplan (target 48.0 +/- 1.0)
  INFO  placed utilization       51.62% including scan, taps and repair

and every macro, pin, scan and layer check passed as in run pass-3. On a
copy of that database with the die of release 1.0 (228.096 um by
339.120 um, ``tests/cases/bad_floorplan.py outline``) it printed::

  FAIL  aspect                   die 228.096 x 339.120 um, height/width 1.4867 (target 1.5 +/- 0.001)

``flow/check_flow.tcl`` read both mode SDCs on the placed database without
a warning, and ``check_setup`` found no unconstrained endpoint, unclocked
register or loop in either mode; shift mode had been left to sign-off
before, because with ``scan_en`` held at 1 OpenSTA passes no clock edge
through the clock gates.

Synthesis gave 91,453 cells, 143 more than the RTL of release 1.0
(91,310), for the six ``engine_order`` instances of which four remain
after the tie-offs.

4 Clock tree and routing
========================

The clock tree stage's repairs and global routing printed::

  [INFO RSZ-0038] Inserted 150 buffers in 44 nets.
  [INFO RSZ-0032] Inserted 6652 hold buffers.
  [INFO RSZ-0038] Inserted 579 buffers in 331 nets.
  Total          8911946       4036193           45.29%             0 /  0 /  0

so global routing had no overflow (M3 at 58.2% and M5 at 52.3% were the
fullest layers). Detailed routing ended with no marker after eight
iterations, with a peak of 24.1 GB::

  52910, 9527, 6584, 225, 6, 1, 1, 0
  Total wire length = 2326029 um.

Run rel-1's detailed routing of release 1.0 had 53,901 markers after its
first iteration and 2,240,260 um of wire.

5 Sign-off timing before the closure round
==========================================

``signoff run signoff/ctx_cache.toml -D variant=base --only
parasitics,slack,clocks,electrical`` on the finished database passed
``parasitics`` and ``clocks`` and gave::

  fail setup/func/SS: -0.074755 ns (at least 0), u_slot_controller.claim_valid$_SDFF_PN0_/QN to u_slot_controller.result_handle[7]$_SDFF_PP0_/D; 324 of 42376 endpoints miss, by 6.46 ns in all
  fail hold/func/FF: -0.027273 ns (at least 0), u_control_regs.command_wb_mask[3]$_SDFFE_PN0P_/QN to u_control_regs.wb_clear_mask[3]$_DFF_P_/D; 976 of 42376 endpoints miss, by 4.482 ns in all
  fail setup/shift/SS: -0.086163 ns (at least 0), scan_en to u_host_axi_master.m_axi_araddr[11]$_DFFE_PP_/SE; 20 of 62771 endpoints miss, by 1.602 ns in all
  fail slew/func/SS: 41 pins over; worst _092368_/A1 0.395 ns (at most 0.32), _093552_/A1 0.3949 ns (at most 0.32)

The functional misses are of the kind that the closure and fix rounds
repair (release 1.0's first routed database, run pass-3: -112 ps of setup
and -20 ps of hold). The shift-mode miss is new, because no earlier mode
timed ``scan_en``: shift mode now times 62,771 endpoints against the
functional mode's 42,376, the SE pins and clock gate test enables among
them. It misses setup at SS by 86 ps on 20 endpoints.

The cause is the shape of the ``scan_en`` net. ``scripts/scan_enable.tcl``
on the same database and SPEF (functional mode, case lifted) shows the
path::

  625.00  971.00 ^ input external delay
   27.28 1000.67 ^ hold50756/Y (BUFx2_ASAP7_75t_R)
   53.20 1053.87 ^ input1360/Y (BUFx8_ASAP7_75t_R)
  132.89 1186.76 ^ place48112/Y (BUFx5_ASAP7_75t_R)
  161.29 1348.05 ^ place48111/Y (BUFx5_ASAP7_75t_R)
  ...
  176.67 5894.50 ^ place48054/Y (BUFx2_ASAP7_75t_R)
    3.58 5898.08 ^ u_host_axi_master.m_axi_araddr[11]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
  FAIL  scan_en setup slack at SS in func mode -4464.2 ps at u_host_axi_master.m_axi_araddr[11]$_DFFE_PP_/SE
  PASS  scan_en hold slack at SS in func mode 27.9 ps at u_slot_controller.slot_count[1970]$_SDFFE_PP0P_/SE
  FAIL  scan_en setup slack at FF in func mode -2170.3 ps at u_tx_read_port.rd_rsp_data[21]$_DFF_P_/SE
  PASS  scan_en hold slack at FF in func mode 8.9 ps at u_slot_controller.slot_count[1970]$_SDFFE_PP0P_/SE

Global placement's design repair buffers the net's 19,659 SE pins and the
clock gates' test enables as a chain of about 33 ``BUFx5`` buffers, each
driving some 40 loads and the next buffer, 4.9 ns from the port to the last
load at SS. The flow SDC turns off the setup check from ``scan_en``, so no
repair sees that delay, and in shift mode the 5 ns input budget leaves
less than the chain. The functional budget that the integration notes of
release 1.0 gave (50% of ``core_clk``) is missed by 4.46 ns.

The fix is a buffer tree for ``scan_en``, built by a flow script after
global placement in the way the sign-off command's closing notes describe
for an own clock trunk (``flow/scan_tree.tcl``, commit ``375461b``,
sourced at the end of scan stitching). It removes every buffer behind the
port buffer, splits the loads by location into quarters down to groups of
at most 32, and places one ``BUFx4f`` on each group, one ``BUFx8`` on each
four children above, and ``BUFx16f`` where a buffer spans more than 1,024
loads. On this run's globally placed database it printed::

  [INFO FLW-0923] Scan enable tree: 519 chain buffers removed, 1365 buffers for 19691 loads

and a copy of ``scripts/scan_enable.tcl`` with ideal clocks and placement
parasitics read the last SE pin 604 ps after the port at SS (the chain:
4.9 ns)::

  169.66  853.79 v scan_tree_buffer_1365/Y (BUFx16f_ASAP7_75t_L)
  127.03  980.82 v scan_tree_buffer_682/Y (BUFx16f_ASAP7_75t_L)
   75.11 1055.93 v scan_tree_buffer_511/Y (BUFx16f_ASAP7_75t_L)
   60.08 1116.01 v scan_tree_buffer_510/Y (BUFx8_ASAP7_75t_L)
   53.07 1169.08 v scan_tree_buffer_504/Y (BUFx8_ASAP7_75t_L)
   53.76 1222.84 v scan_tree_buffer_501/Y (BUFx4f_ASAP7_75t_L)
  FAIL  scan_en setup slack at SS in func mode -80.0 ps at u_rx_read_port.g_entry[2].stored[83]$_DFF_P_/SE

so the shift budget of 5 ns would leave about 4.2 ns, while the
functional 625 ps of release 1.0's notes would still be missed by 80 ps,
most of it in the two top stages' long wires. The closure round was not
started on this database, since the tree changes placement; the layout
with the tree is the next run.

6 Not run
=========

The closure and fix rounds, the kit-update ECO, the spare and metal-only
stages, the sign-off of all four configurations, the own scripts and the
views. Sign-off's ``clocks`` check of the finished database passed (16 of
16 items, 4,296 s).
