================================================================
Run meco-2: the metal-only ECO of release 1.1, third mapping
================================================================

1 Run
=====

This run maps and routes the metal-only change of release 1.1 a third
time, on the spare database of run spare-1, with the same patch as the
second routed ECO of run meco-1 (stages ``meco-diff`` and ``meco-patch``
were found up to date). It is the build folder of runs eco-4 to meco-1.
The mapping is that of commit ``b6f581d``; its map and routing stages ran
from the working tree of ``c2f7c87`` with that content, the finishing
steps, sign-off and own scripts at ``b6f581d``. The flow steps ran on
eight threads; ``build/flow/stamps/history.tsv`` gives each stage's times.
The database passed sign-off.

.. image:: meco-2.png

*The routed ECO database of the third mapping: standard cells as a density
map, macros in blue, spare gates in green, spare flip-flops in orange, and
the 165 spares that the patch uses in magenta, most of them at the control
registers (top left of the logic), along the west channel, and in a line
of ``BUFx4`` repeaters from the host master at the south edge to the
write-back unit.*

2 Cause and rules
=================

Sign-off of the second routed ECO (run meco-1) failed on the slew of one
net at SS: the spare ``AOI21x1`` ``spare_022_aoi21_0``, the last gate of
the write-back unit's stray-B decode, drove 19.6 fF of wire to the spare
flop ``spare_062_dff_core`` (0.3244 ns at the flop's D against 0.32 ns).
The mapping had pulled each gate to the mean of what it connects to, and
this gate's inputs come from the host master at the south edge, so it
ended 64 um from its flop.

Two rules were added to ``eco/meco_map.py`` (commit ``b6f581d``):

* The gate that drives an added register's D pin is pinned at the
  register's spare flop, like the XOR of a changed register, and pinned
  gates take their spares first. The gate then sat beside its flop
  (``spare_126_aoi21_1``), but the estimate read 0.3128 ns of slew on
  its input from the stray-B flag: a ``BUFx2`` behind the flag's flop at
  the south edge drove 213 um of wire to it.
* No patch wire spans more than 80 um from its driver to the centre of
  its loads: a longer one passes ``BUFx4`` spares spaced evenly along the
  line between them, the nearest free one to each point. With both rules
  the stray-B flag reaches the write-back unit through three ``BUFx4``
  spares (segments of 82, 87 and 76 um).

The third rule of the previous record's list (a strong buffer beside every
gate reaching over 15 um) had read -583 ps and was not taken up.

3 Mapping
=========

Stage ``meco-map`` (200 s with the estimate)::

  meco_map: 114 gates and 46 buffers on spares, 5 spare flops, 8 D pins rewired, 160 nets made, 295 nets touched; farthest spare 31.0 um from its place
  PASS  worst slew on the new nets 216.6 ps at spare_079_nand2_1/A (at most 250.0 ps)
  meco_timing: SS, worst patch endpoint u_control_regs.s_axil_rdata\[1\]$_DFFE_PP_/D +13.9 ps, 0 failed (endpoints below 0 ps, slew)
  meco_timing: FF, worst patch endpoint spare_138_dff_core/D +15.5 ps, 0 failed (endpoints below 0 ps, slew)

The same 114 gates as the second mapping, with 9 ``BUFx4`` spares
instead of 1 and 37 ``BUFx2`` instead of 41.

4 Routing and comparison
========================

``eco/meco_route.tcl`` (stage ``meco-route``, 4,513 s, peak 26.0 GB):
pass 1 rerouted the 295 touched nets in ten iterations (2,361 s; markers
2,416, 104, 50, 14, 13, 13, 3, 3, 3, 3); pass 2, in a session of its own,
rerouted the 5 nets that the 3 markers name and ended with none (2,097 s).
No DRT-1231 stop. The finishing steps and GDS took 522 s.
``scripts/meco_compare.py`` against the spare database (in
``make signoff-meco``)::

  PASS  cells added: 0
  PASS  cells removed: 0
  PASS  cells resized: 0
  PASS  cells moved: 0
  PASS  outline and pins unchanged: outline same, 0 pins changed
  PASS  power wiring unchanged: 0 shapes differ
  INFO  spares used: 165 of 2926, 12 AOI21x1_ASAP7_75t_R, 7 AOI22x1_ASAP7_75t_R, 37 BUFx2_ASAP7_75t_R, 9 BUFx4_ASAP7_75t_R, 22 INVx1_ASAP7_75t_R, 4 INVx3_ASAP7_75t_R, 33 NAND2x1_ASAP7_75t_R, 23 NOR2x1_ASAP7_75t_R, 8 OAI21x1_ASAP7_75t_R, 2 OAI22x1_ASAP7_75t_R, 5 SDFHx1_ASAP7_75t_L, 3 XOR2x1_ASAP7_75t_R
  INFO  pins of other cells reconnected: 3
  INFO  nets rerouted: 298, of them new: 160
  PASS  wiring below V1 unchanged: 0 shapes changed
  meco_compare: 0 failures

The change added 7,569 um of wire on M2 to M7 and removed 2,290 um, and
7,145 vias on V1 to V6 where it removed 3,228.

5 Sign-off
==========

``make signoff-meco SIGNOFF_FLAGS=--record`` at ``b6f581d`` (2,446 s for
sign-off)::

  PASS  equiv        6 of 6 items passed, 258 s
  PASS  frozen       4 of 4 items passed, 359 s
  PASS  electrical   13 of 13 items passed, 553 s
  PASS  slack        36 of 36 items passed, 559 s
  PASS  lvs          7 of 7 items passed, 595 s
  PASS  rtl          6 of 6 items passed, 841 s
  PASS  gatesim      22 of 22 items passed, 1298 s
  PASS  routing      5 of 5 items passed, 1489 s
  PASS  ir           2 of 2 items passed, 1504 s
  PASS  drc          3 of 3 items passed, 1952 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS ctx_cache_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Lines from its report: slew at SS ``0 pins over; worst
spare_079_nand2_1/A 0.3184 ns (at most 0.32)``; ``frozen`` 0 changes to
outline, pins, pin order and ``base_layers``, with ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` 0 and
``nets_rerouted`` 298; IR ``1.9703 % (at most 2), 12.4 mV at
core_clk_trunk_4_1_0_4``; routing 0 violations, 0 shorts, 0 of 119,898
nets open; ``meco_cell_changes=0``. The 17 figures that ``--record``
wrote are in ``runs/signoff.csv`` under ``ctx_cache_meco``. ``gatesim``
passed all 11 runs of the revision's bench, ``stray`` and ``host_error``
among them, on the revision's synthesis and on the ECO netlist.

The worst setup at SS is the database's own path from ``tx_wr_handle[8]``
to ``select_tx`` of the write crossbar, +0.8 ps (+1.4 ps on the spare
database, +0.2 ps on meco-1's second ECO): the path is untouched, and its
slack moves with the coupling of the rerouted nets near it. The worst slew
at SS is on a patch net: ``spare_126_inv_1``, an ``INVx1``, drives 69 um to
``spare_079_nand2_1``; the estimate had read 0.2166 ns there, 32% under
sign-off's 0.3184 ns.

The patch's endpoints, timed by a scratch script of openroad's STA on this
database and sign-off's SPEF with ``constraints/ctx_cache_func.sdc`` (not
sign-off's own session: that script's worst setup of the design read
-14.2 ps where sign-off reads +0.8 ps, so its figures are a guide only),
against the estimate before routing:

============================  ==================  ==================
Endpoint                      Estimate (SS / FF)  Routed (SS / FF)
============================  ==================  ==================
``spare_091_dff_ctl``         +487.9 / +49.8 ps   +441.2 / +52.4 ps
``spare_091_dff_core``        +486.9 / +26.6 ps   +449.9 / +44.7 ps
``spare_052_dff_core``        +193.4 / +96.4 ps   +145.9 / +109.5 ps
``spare_138_dff_core``        +242.5 / +15.5 ps   +231.1 / +16.7 ps
``spare_062_dff_core``        +424.4 / +87.0 ps   +331.8 / +109.7 ps
``s_axil_rdata[0]``           +106.7 / +58.5 ps   +94.4 / +59.2 ps
``s_axil_rdata[1]``           +13.9 / +52.5 ps    +5.8 / +51.9 ps
``s_axil_rdata[3]``           +120.8 / +58.3 ps   +107.2 / +60.4 ps
============================  ==================  ==================

The own clock script reads the same ``s_axil_rdata[1]`` path at +5.8 ps
(``core_clk`` to ``ctl_clk`` setup at SS).

6 Own scripts
=============

``make own-checks-meco`` (in ``make signoff-meco``), all passed:

* scan shift through all 16 chains, 19,729 flops (507 s);
* four-state reset simulation, 0 failures over edges 9 to 41 (39 s);
* clock tree at every corner and mode: ``core_clk`` 340.8 ps insertion and
  60.1 ps skew, ``ctl_clk`` 317.0 ps and 68.9 ps at SS, as on the spare
  database within 0.1 ps; hold between the clocks at FF +11.7 ps
  (``ctl_clk`` to ``core_clk``) and +22.1 ps;
* SLVT 1.85% of cells (2,186 of 118,445), utilization 33.49%;
* ``scripts/meco_compare.py``, above.

7 Before and after
==================

Sign-off's figures of the spare database (run spare-1), the second routed
ECO (run meco-1) and this one are given in the following table. Timing
that involves the SRAM macros rests on their typical-only Liberty views,
and power and IR drop on the macros' typical views, so they are estimates.

============================  ==================  ===================  ===================
Figure                        Spare (spare-1)     Second ECO (meco-1)  Third ECO (meco-2)
============================  ==================  ===================  ===================
Setup at SS                   +1.4 ps             +0.2 ps              +0.8 ps
Hold at SS, TT, FF            +22.8, +15.0, +7.2  +22.8, +15.0, +7.2   +22.8, +15.0, +7.2
Worst slew at SS              under 0.32 ns       0.3244 ns (2 over)   0.3184 ns
Static IR drop                1.970%              1.970%               1.970%
Power at SS                   127.1 mW            127.1 mW             127.1 mW
Spares used                   n/a                 161 of 2,926         165 of 2,926
Cells added, moved, removed   2,801, 0, 0         0, 0, 0              0, 0, 0
Nets rerouted                 1,002               294                  298
Routing stage                 n/a                 3,970 s              4,513 s
Sign-off                      2,299 s, PASS       2,556 s, FAIL        2,446 s, PASS
============================  ==================  ===================  ===================

8 Not run or not met
====================

* The worst slew at SS is 1.6 ps under the limit, on a patch net. The
  estimate's slew limit of 0.25 ns assumed that sign-off reads at most
  28% more; here it read 47% more on an ``INVx1`` driving 69 um, so a
  mapping that the estimate passes can still fail ``electrical``.
* The setup slack at SS, +0.8 ps on an untouched path of the database,
  moved by 0.6 to 1.2 ps between the three databases with the rerouting
  near it; no rule of the mapping keeps patch wires away from it.
* The routing's markers again needed the second pass over untouched nets.
* The figures of section 5's endpoint table come from a scratch script,
  not from sign-off or a committed script.
* This is not the release run: the databases come from the build folder of
  runs eco-4 to meco-1, advanced stage by stage.
