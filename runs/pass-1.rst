======================================================
Run pass-1: first full pass to GDS and sign-off
======================================================

1 Run
=====

``make signoff JOBS=8`` was started in a clean checkout of commit
``266b119`` (RTL of ``cc0ce97``) with an empty build folder. It ran through
synthesis, floorplan, placement and the clock tree, and stopped in global
routing after 100 minutes with GRT-0116, a total overflow of 57 still left
after the 30 extra iterations. The later stages were then run by hand on
that database, outside ``make``:

* The guides of the failed global route (``5_1_grt-failed.odb``) are all
  flagged as congested, and the detailed router refuses them (DRT-0352). The
  flag was cleared by a short odb script, which left every guide in place.
* Detailed routing was started with the flow's arguments (at most 20
  iterations, eight threads). It was stopped in its second iteration, as
  section 4 gives.
* The sign-off checks that need no routing, and the own scan, reset and Vt
  checks, ran on the clock-tree database (``4_cts.odb``).

The run therefore reached neither GDS nor a complete ``signoff run``. It was
made to find the misses of the later stages before the frozen RTL reaches
them. The stage times on eight threads were 3 minutes
for synthesis, 1 for the floorplan, 15 for placement, 11 for the clock tree
and 100 for global routing.

.. image:: pass-1.png

2 Placement and clock tree
==========================

Placement met setup at SS with ideal clocks. The worst paths are the host
write data outputs, which end 36 ps inside their 625 ps budget::

  m_axi_wdata[324] (output)             585.00  549.02   35.98 (MET)
  u_rx_acquire.outstanding[3]$_SDFF_PN0_/D  1186.61 1139.53   47.09 (MET)

The clock tree was built with the settings of route-1. The control clock got
11 delay stages to bring its latency middle to the core clock's (400.3 and
395.2 ps). After the tree, setup repair touched 110 endpoints and ended at
+20.6 ps (flow estimate), and hold repair found 18,442 failing endpoints::

  [INFO RSZ-0046] Found 18442 endpoints with hold violations.
      final |       3 |   22734 |            0 |    +4.2% | -66.671 | -4693.765 | u_control_regs.command_ack$_DFF_P_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Scan stitching by clock gate did not reduce the hold repair. The misses are
on functional paths as well as scan inputs, because the core clock's
arrivals spread over 240 ps. ``scripts/clock_tree.tcl`` on the clock-tree
database, with the platform's wire estimate, read::

  FAIL  core_clk     19427      18     723.9     484.4    239.5
  FAIL  ctl_clk        170       0     564.2     539.3     24.9

The tree builder puts 7 to 13 buffer stages between the port and a register
(most at 11), so the cell delay alone is about 300 ps. Each 512-register
clock gate sits at one corner of its registers, and the tree behind it
doubles back. A scripted tree, with an H-tree of placed LVT buffers and a
copy of the gate for each group of 24 registers, was tried on the placed
database of place-5: the core clock's arrivals at global route fell from 389
to 473 ps to 307 to 383 ps (76 ps skew) and the core clock-pin slew at TT
from 122 to 45 ps, but hold after repair was worse (-39.9 ps). It is not in
the flow yet.

3 Global routing
================

Overflow fell slowly over the extra iterations, and each took 2 to 4 minutes:

==========  ====================  ==========
Iteration   Overflowing gcells    Overflow
==========  ====================  ==========
5           784                   951
10          178                   230
15          230                   242
20          86                    91
25          74                    77
30          54                    54
==========  ====================  ==========

Nearly all of it is horizontal, in the south half of the centre (x 80 to
140 um, y 0 to 120 um): the gap of 29.8 um between banks 2 and 3, the inner
macro channels of those banks and the host strip below them. That region
holds 13,043 cells on about 4,400 um2 of free rows, 3,098 of them hold
buffers (14% of all 22,734 on 3% of the die). Most of these buffers delay the
host read data into the fill registers, which the tree clocks late against
the port budget's mean arrival. Usage was 71% on M3 and 60% on M5::

  M3             1907826       1348335           70.67%             0 /  1 /  2
  Total          9148167       4571857           49.98%             3 /  3 / 57
  [INFO GRT-0018] Total wirelength: 2961181 um

The fix is upstream of the router: a clock tree that clocks the host port
registers near the mean arrival removes most of the hold buffers there, and
placement blockages in the bank channels keep logic out of the pin access
area. A global route with overflow left is not taken to detailed routing in
the flow again.

4 Detailed routing, GDS and sign-off
====================================

The first iteration of detailed routing took 40 minutes on eight threads and
left 57,473 violations, most of them end-of-line keep-out, spacing and shorts
on M2 and M3::

  [INFO DRT-0199]   Number of violations = 57473.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  Short                0   5624    298   1999     51    899     99    374
  eolKeepOut           0  15606      0   3869      0   1917      0    246
  [INFO DRT-0267] cpu time = 05:05:37, elapsed time = 00:40:19, memory = 43164.71 (MB), peak = 45914.48 (MB)

The process grew to 45.9 GB of the machine's 47 GB, and a 16 GB swap file
was added to keep it alive. The second iteration covered 20% of the die in
10 minutes, so the 20 iterations would have taken many hours. The run was
stopped there, and no GDS, SPEF or final database was made.

The sign-off checks that read only the netlist and the placement were run on
the clock-tree database, with its netlist as the final one::

  PASS  placement    4 of 4 items passed, 32 s
  PASS  size         2 of 2 items passed, 36 s
  FAIL  structure    4 of 6 items passed, 41 s
  PASS  equiv        6 of 6 items passed, 76 s
  PASS  crossings    2 of 2 items passed, 85 s
  PASS  grid         7 of 7 items passed, 114 s
  PASS  macros       11 of 11 items passed, 121 s
  PASS  rtl          6 of 6 items passed, 184 s
  FAIL  gatesim      16 of 18 items passed, 324 s
          fail final/test=registers: ... register 040  reads 006a8576, expected 00000000

``gatesim`` failed only ``test=registers``, on the synthesized and on the
clock-tree netlist. ``WB_FAILED_CONN`` has no reset value in the RTL of
``cc0ce97``, and RTL simulation starts from zeros, which hid it. The frozen
RTL (commit ``7b94ab9``) masks the register with the entry's failed bit, and
its synthesized netlist passes every run.

``structure`` listed 121 constant outputs and 11 unread inputs, all of
which the interface specification defines as fixed or ignored (the low
address bits of a 128-byte aligned context, the fixed burst fields, the
AXI4-Lite protection and low address bits, ``m_axi_rlast``). They are now
listed under ``[[allow]]`` in the sign-off configuration with that reason.

The own checks of ``make signoff`` were run on the clock-tree database
instead of a final one, by hand:

=====================================  ======================================
Check                                  Result
=====================================  ======================================
``scripts/scan_shift.py``              pass, all 16 chains, 349 s
``scripts/reset_xsim.py``              pass, no control output unknown
``scripts/cell_mix.py``                pass, 0% SLVT, 18.8% LVT
``scripts/clock_tree.tcl``             fail, as section 2 gives
``scripts/cap_whatif.tcl`` TT slew     fail, 187.7 ps (placement estimate)
``scripts/cap_whatif.tcl`` SS setup    not run, no routed SPEF
=====================================  ======================================

5 Figures
=========

The stages of this pass are compared with place-5 and route-1 in the
following table. Cells leave out taps and fill, utilization counts macros
and cells over the core of 223.776 x 334.800 um.

===============================  ============  ============  ============
Figure                           place-5       route-1       pass-1
===============================  ============  ============  ============
Cells after synthesis            93,679        93,151        93,679
Cells after placement            104,192       107,997       105,700
Utilization after placement      51.5%         52.0%         51.7%
Setup WNS at placement (ps)      +21           -136          +36
Cells after the clock tree       n/a           n/a           129,700
Utilization after the tree       n/a           n/a           54.4%
Hold buffers                     n/a           11,595        22,734
Global route overflow            n/a           0             54
Global route wirelength (um)     n/a           2,772,480     2,961,181
===============================  ============  ============  ============

6 Not checked
=============

No GDS, SPEF or final database was made, so routing, antennas,
extraction, timing at the sign-off corners, electrical rules, power, IR drop,
DRC, LVS and the kit-update margin were not checked. Each of them stands in
``signoff/pending``. The ECO stage that repairs timing on the routed
database (``make flow-eco``) is written but has not run.

The next pass needs three changes before its detailed routing: a clock tree
that meets the insertion and skew limits and clocks the port registers near
the mean arrival, which should remove most of the 22,734 hold buffers;
placement blockages in the macro channels; and global routing without
overflow. Detailed routing of this size needs the machine to itself (45.9 GB
peak).
