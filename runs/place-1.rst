=========================================
Run place-1: first placement of full RTL
=========================================

1 Run
=====

The first synthesis of the full RTL (WAYS = 4) was floorplanned and placed by
``make place`` on eight threads. It is the working tree just before commit
``d1b6135``, which differs from that commit only in the raw resets not being
registered. Synthesis took 17 minutes and global placement 13.

The figures are given in the following table.

=============================  ==================
Figure                         Value
=============================  ==================
Cells after synthesis          104,738
Flip-flops                     18,362
Cells after placement          127,769
Buffers and inverters          40,135
Cell area                      17,399 um2
Die                            230.69 x 343.44 um
Utilization, macros and cells  52.9%
Worst setup slack (SS)         -730 ps
=============================  ==================

2 Reset ports
=============

The worst paths started at ``core_rst_n``. The port's input delay is half the
period, and the raw reset was gated into macro write data and slot updates::

  Startpoint: core_rst_n (input port clocked by core_clk)
  Endpoint: g_bank[1].u_bank.g_macro[1].u_sram.u_macro
     625.00  625.00 ^ input external delay
    ...
   1889.81 ^ g_bank[1].u_bank.g_macro[1].u_sram.u_macro/wd_in[112] (fakeram_256x128)
   -729.81   slack (VIOLATED)

The fix registers ``core_rst_n && host_rst_n`` and ``host_rst_n`` once at the
top, so every unit sees a reset that leaves a flop at the clock edge. The
reset then acts one cycle later, which the minimum reset length of 8 cycles
covers.

3 A3 victim pick
================

With the reset ports left out of an analysis session (not in the SDC), every
one of the 400 worst endpoints was a slot count or state flop of the slot
controller::

  Startpoint: u_tag_lookup.a3_set_select[23]$_SDFF_PN0_
  Endpoint: u_slot_controller.g_way[2].g_slot[64].count[2]$_SDFFE_PN0P_
    108.96 ^ u_tag_lookup.a3_set_select[23]$_SDFF_PN0_/QN
    ...
    858.98 ^ place57370/Y (BUFx3_ASAP7_75t_R)      set read and victim pick
    ...
   1492.43 v place57039/Y (BUFx2_ASAP7_75t_R)      broadcast to 512 slots
   1826.03 v u_slot_controller.g_way[2].g_slot[64].count[2]$_SDFFE_PN0P_/D
   -638.67   slack (VIOLATED)

The one-hot 128:1 read of the set (about 750 ps with the fan-out of the
select), the victim pick and the broadcast of the result to 512 slots (about
630 ps) all fell in one cycle. Commit ``ac62d6e`` reads the set in A2 with
that edge's events merged in, and A3 corrects the registered copy only for
the previous A3 write to the same set. The pick still completes in one cycle
from registered counts and pseudo-LRU state, and the update is written in the
same cycle. The released slot's count is read a cycle early for the same
reason. The next run measures the result.

The only other failing group was 38 ``ctl_clk`` endpoints at up to -27 ps, all
from ``scan_en`` to the scan enable pins of control-domain flops. The flow's
SDC leaves ``scan_en`` free so that shift paths get hold repair, while
sign-off holds it at 0 in functional mode, so these paths do not count there.

4 Not checked
=============

Hold, routing and congestion were not looked at in this run. The layout
picture was not kept, because it showed the macros only.
