===================================================================
Run meco-1: the metal-only ECO of release 1.1 on the spare database
===================================================================

1 Run
=====

This run delivers the revision of release 1.1 (``ERROR[3]``
``host_error``, version 2 in ``ID``) as a metal-only change of the spare
database of run spare-1 (flow variant ``meco``). The build folder is that
of runs eco-4 to spare-1, in which every earlier stage was found up to
date. The flow steps ran on eight threads; ``build/flow/stamps/history.tsv``
gives each stage's times and commit. It took two mappings: the first
missed setup and hold on three endpoints, and the second changed the
mapping rules for those causes.

.. image:: meco-1.png

*The routed ECO database of the second mapping: standard cells as a
density map, macros in blue, spare gates in green, spare flip-flops in
orange, and the 161 spares that the patch uses in magenta, most of them at
the control registers and the host master (top left of the logic) and
along the west channel.*

2 Patch
=======

``eco/meco_diff.py`` compared the revision's synthesis (stage
``rev2-synth``) with the spare database's netlist, register by register
(stage ``meco-diff``, 236 s)::

  meco_diff: 19643 registers compared, 3 changed, 5 added, 0 removed, 86 spare flops, 0 of 1909 outputs and 0 of 2372 macro pins changed, 0 undecided (235 s)

The added registers are ``u_control_regs.command_error[3]`` (on
``ctl_clk``), ``u_control_regs.error_flags[3]``, the two
``ev_host_error`` flags of the fetch tracker and the write-back unit, and
``u_host_axi_master.b_stray``; the changed ones are
``u_control_regs.s_axil_rdata[0]``, ``[1]`` and ``[3]``.
``eco/meco_patch.py`` (stage ``meco-patch``, 417 s) proved 280 nets of the
revision's cones equal or complementary to database nets, which the patch
reads instead of rebuilding them, and found each changed register's
difference on 1 row of 2,048 (``[0]``, ``[1]``) or 4,096 (``[3]``).

3 First mapping
===============

``eco/meco_map.py`` put the patch onto the nearest free spares of each
type, with spare buffers where it taps a database net or drives more than
eight loads::

  meco_map: 122 gates and 37 buffers on spares, 5 spare flops, 8 D pins rewired, 159 nets made, 292 nets touched; farthest spare 31.9 um from its place

``eco/meco_route.tcl`` (stage ``meco-route``, 3,987 s) rerouted the 292
touched nets alone: every other net kept its wires and lost its guides,
so global routing made guides for 5,519 pieces of the touched nets only.
Its first pass ran ten iterations in 2,037 s at up to 25.1 GB::

  [INFO DRT-0199]   Number of violations = 2465.
  ...
  [INFO DRT-0199]   Number of violations = 2.
  meco_route: pass 1 done after 2037 s, 2 markers left

The two markers were M2 shorts between patch nets and untouched nets
(``_003675_`` with ``meco__067_``, ``_074389_`` with ``meco__072_``). The
second pass, in a session of its own, rerouted the four nets that they
name and ended with none::

  meco_route: pass 2, 4 nets, 4 of them routed globally
  meco_route: pass 2 done after 1903 s, 0 markers left

No pin lacked an access point, so no DRT-1231 stop came. The finishing
steps and GDS took 489 s. ``scripts/meco_compare.py`` against the spare
database::

  PASS  cells added: 0
  PASS  cells removed: 0
  PASS  cells resized: 0
  PASS  cells moved: 0
  PASS  outline and pins unchanged: outline same, 0 pins changed
  PASS  power wiring unchanged: 0 shapes differ
  INFO  spares used: 164 of 2926, 12 AOI21x1_ASAP7_75t_R, 8 AOI22x1_ASAP7_75t_R, 36 BUFx2_ASAP7_75t_R, 1 BUFx4_ASAP7_75t_R, 36 INVx1_ASAP7_75t_R, 34 NAND2x1_ASAP7_75t_R, 20 NOR2x1_ASAP7_75t_R, 7 OAI21x1_ASAP7_75t_R, 2 OAI22x1_ASAP7_75t_R, 5 SDFHx1_ASAP7_75t_L, 3 XOR2x1_ASAP7_75t_R
  INFO  pins of other cells reconnected: 3
  INFO  nets rerouted: 295, of them new: 159
  PASS  wiring below V1 unchanged: 0 shapes changed
  meco_compare: 0 failures

Sign-off of the routed ECO database (``signoff/ctx_cache_meco.toml`` with
``--record``, 2,390 s) failed on slack alone::

  PASS  equiv        6 of 6 items passed, 268 s
  PASS  frozen       4 of 4 items passed, 348 s
  FAIL  slack        33 of 36 items passed, 514 s
        fail setup/func/SS: -0.021874 ns (at least 0), u_host_axi_master.b_id[0]$_DFFE_PP_/QN to spare_062_dff_core/D; 2 of 42383 endpoints miss, by 0.02313 ns in all
        fail hold/func/FF: -0.005585 ns (at least 0), m_axi_bid[4] to spare_138_dff_core/D; 1 of 42383 endpoints miss, by 0.005585 ns in all
        fail hold/shift/FF: -0.005585 ns (at least 0), m_axi_bid[4] to spare_138_dff_core/D; 1 of 42383 endpoints miss, by 0.005585 ns in all
  PASS  rtl          6 of 6 items passed, 882 s
  PASS  gatesim      22 of 22 items passed, 1291 s
  PASS  drc          3 of 3 items passed, 2037 s
  SIGNOFF FAIL ctx_cache_meco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` passed all four items (outline, pins, pin order and
``base_layers``: 0 changes, ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0, ``nets_rerouted`` 295), so the
change is metal-only by sign-off's count too. ``gatesim`` passed all 11
runs of the revision's bench, ``stray`` and ``host_error`` among them, on
the revision's synthesis and on the ECO netlist from three random starts
and all ones. The 17 figures that ``--record`` wrote were taken out of
``runs/signoff.csv`` again, since the run failed.

The three misses and their causes, read from sign-off's paths:

* Setup at SS, -21.9 ps into ``spare_062_dff_core`` (the write-back
  unit's ``ev_host_error``): the stray-B decode runs through nine spare
  stages from ``b_id[0]``. ``spare_052_inv_0``, an ``INVx1`` with four
  loads and 17.2 fF, took 132 ps with a 0.195 ns output slew, and the
  last ``AOI21`` drove 15.3 fF of wire to the flop (169 ps).
* Setup at SS, -1.3 ps into ``s_axil_rdata[1]``: the patch's
  ``old D XOR difference`` was mapped as an inverter on the old D net
  (21 ps) before the XOR (45 ps), on a path of the database that runs
  from the write-back unit's state through the read decode.
* Hold at FF, -5.6 ps into ``spare_138_dff_core`` (``b_stray``): from the
  input ``m_axi_bid[4]``, whose external delay is 0, through its port
  buffer and two spare ``NOR2`` gates to the flop.

4 Second mapping
================

The mapping rules that follow from these causes (commit ``82c915b``):

* the XOR of a changed register is a cell of its own in the patch's top
  module, which the gate mapping leaves alone, fed by the old D net and
  pinned at the register, so that the old path gains one gate and no
  wire;
* an inverter with three loads or more takes an ``INVx3`` spare;
* a patch input from a port passes two spare buffers beside the port
  buffer.

The mapped patch is now timed before routing (``eco/meco_timing.tcl`` in
stage ``meco-map``): sign-off's SPEF of the spare database (stage
``meco-parasitics``, 522 s), with a lumped wire capacitance from its pins'
box on each touched net, setup at SS and hold at FF on the patch's eight
endpoints. The estimate on both mappings against sign-off of the first
is given in the following table.

=====================================  =============  ==============  =================
Endpoint                               First mapping  First mapping   Second mapping
                                       (estimate)     (sign-off)      (estimate)
=====================================  =============  ==============  =================
``spare_062_dff_core`` setup, SS       +147.7 ps      -21.9 ps        +255.8 ps
``s_axil_rdata[1]`` setup, SS          +9.1 ps        -1.3 ps         +13.5 ps
``spare_138_dff_core`` hold, FF        -10.7 ps       -5.6 ps         +10.2 ps
=====================================  =============  ==============  =================

The estimate misses most where the patch chains many new nets: on the
nine-stage path into ``spare_062_dff_core`` it read 170 ps more slack than
sign-off, since a lumped capacitance at the driver has no wire resistance
and the routed wire runs longer than the pins' box. The stage stops on a
negative estimate. Seen to fail: the first mapping's rules, replayed with
the scripts of commit ``12ce941`` on the same netlists (126 gates, since
that patch varied from run to run, see below), read::

  FAIL  spare_138_dff_core/D                                  -10.7 ps
  meco_timing: FF, worst patch endpoint spare_138_dff_core/D -10.7 ps, 1 below 0 ps
  FAIL  u_control_regs.s_axil_rdata\[1\]$_DFFE_PP_/D          -14.0 ps
  FAIL  u_control_regs.s_axil_rdata\[3\]$_DFFE_PP_/D          -15.3 ps

A positive estimate does not promise a pass.

The patch itself varied between runs on the same netlists: three runs
proved 277, 278 and 280 cut points and gave 122 to 126 gates, because the
simulation bits were drawn in a set's order, which follows Python's
per-process string hashing. The bits are now drawn in sorted order, a
cut proof that times out stops the stage, and the patch and map stages run
with ``PYTHONHASHSEED=0`` (commit ``860dfa1``); a run with
``PYTHONHASHSEED=1`` then wrote a ``patch_gates.v`` identical to the
stage's (``cmp``).

5 Second routed ECO
===================

The second mapping (stage ``meco-map``, 182 s with the estimate)::

  meco_map: 114 gates and 42 buffers on spares, 5 spare flops, 8 D pins rewired, 156 nets made, 292 nets touched; farthest spare 31.9 um from its place
  meco_timing: SS, worst patch endpoint u_control_regs.s_axil_rdata\[1\]$_DFFE_PP_/D +13.5 ps, 0 below 0 ps
  meco_timing: FF, worst patch endpoint spare_138_dff_core/D +10.2 ps, 0 below 0 ps

Its routing (stage ``meco-route``, 3,970 s) went as the first: pass 1 ran
ten iterations in 2,031 s (markers 2,327, 101, 52, 17, 17, 2, 2, 2, 2, 2)
and left the two M2 shorts at the same two places, now with
``meco__063_`` and ``meco__067_``; pass 2 rerouted the four nets in
1,891 s and left none. The finishing steps took 586 s.
``scripts/meco_compare.py`` against the spare database::

  PASS  cells added: 0
  PASS  cells removed: 0
  PASS  cells resized: 0
  PASS  cells moved: 0
  PASS  outline and pins unchanged: outline same, 0 pins changed
  PASS  power wiring unchanged: 0 shapes differ
  INFO  spares used: 161 of 2926, 12 AOI21x1_ASAP7_75t_R, 7 AOI22x1_ASAP7_75t_R, 41 BUFx2_ASAP7_75t_R, 1 BUFx4_ASAP7_75t_R, 22 INVx1_ASAP7_75t_R, 4 INVx3_ASAP7_75t_R, 33 NAND2x1_ASAP7_75t_R, 23 NOR2x1_ASAP7_75t_R, 8 OAI21x1_ASAP7_75t_R, 2 OAI22x1_ASAP7_75t_R, 5 SDFHx1_ASAP7_75t_L, 3 XOR2x1_ASAP7_75t_R
  INFO  pins of other cells reconnected: 3
  INFO  nets rerouted: 294, of them new: 156
  PASS  wiring below V1 unchanged: 0 shapes changed
  meco_compare: 0 failures

The change added 7,580 um of wire on M2 to M7 and removed 2,155 um, most
of both on M3 and M5. Its sign-off (``--record``, 2,556 s, at ``860dfa1``)::

  PASS  equiv        6 of 6 items passed, 286 s
  PASS  frozen       4 of 4 items passed, 430 s
  FAIL  electrical   11 of 13 items passed, 568 s
        fail slew/func/SS: 2 pins over; worst spare_062_dff_core/D 0.3244 ns (at most 0.32), spare_022_aoi21_0/Y 0.3207 ns (at most 0.32)
        fail slew/shift/SS: 2 pins over; worst spare_062_dff_core/D 0.3244 ns (at most 0.32), spare_022_aoi21_0/Y 0.3207 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 576 s
  PASS  gatesim      22 of 22 items passed, 1175 s
  PASS  rtl          6 of 6 items passed, 1205 s
  PASS  ir           2 of 2 items passed, 1247 s
  PASS  drc          3 of 3 items passed, 2073 s
  SIGNOFF FAIL ctx_cache_meco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

All three misses of the first routed ECO are gone; the worst setup is now
the database's own ``tx_wr_handle[8]`` path to ``select_tx`` (+0.2 ps,
+1.4 ps on the spare database). One patch net is over the slew limit at
SS: the spare ``AOI21x1`` ``spare_022_aoi21_0``, the last gate of the
write-back unit's stray-B decode, drives 19.6 fF of wire to the spare flop
``spare_062_dff_core``. The mapping took that flop by the mean place of its
cone's inputs and pulled the gates between those and the flop, so the last
gate lies far from it. The figures that ``--record`` wrote were again
taken out of ``runs/signoff.csv``.

The estimate had not read slew. It does now on the patch's new nets at SS
(``MECO_SLEW=0.25`` in stage ``meco-map``): on this mapping it reads
0.2578 ns at ``spare_062_dff_core/D`` and fails, so the stage at the
current commit stops before routing. On nets of the database that the
patch taps, the lumped wire reads high (0.268 ns on ``read_word[7]``,
under 0.32 ns in sign-off), so those are left out.

A probe of a third rule, a strong spare buffer beside every patch gate
whose loads lie more than 15 um away, was mapped and estimated but not
routed: it took 67 more ``BUFx4`` spares, most of them far from the gates
that they serve, since each cluster has one, and read -583.2 ps of setup
into ``spare_062_dff_core`` and 0.438 ns of slew. It was dropped.

The own scripts on the second ECO database all passed: the scan shift
through all 16 chains (19,729 flops, 441 s), the four-state reset
simulation, clock insertion and skew at every corner and mode
(``core_clk`` 340.8 / 60.1 ps, ``ctl_clk`` 316.9 / 68.9 ps at SS, as on the
spare database), FF hold between the clocks +11.7 ps (``ctl_clk`` to
``core_clk``) and +21.8 ps, and SLVT 1.85%.

6 Before and after
==================

Sign-off's figures of the spare database (run spare-1) and of the two
routed ECO databases are given in the following table. Timing that
involves the SRAM macros rests on their typical-only Liberty views, and
power and IR drop on the macros' typical views, so they are estimates.

============================  ==================  ===================  ===================
Figure                        Spare (spare-1)     First ECO            Second ECO
============================  ==================  ===================  ===================
Setup at SS                   +1.4 ps             -21.9 ps (2 miss)    +0.2 ps
Hold at SS, TT, FF            +22.8, +15.0, +7.2  +22.8, +10.5, -5.6   +22.8, +15.0, +7.2
Worst slew at SS              under 0.32 ns       0.3149 ns            0.3244 ns (2 over)
Static IR drop                1.970%              1.970%               1.970%
Power at SS                   127.1 mW            127.1 mW             127.1 mW
Spares used                   n/a                 164 of 2,926         161 of 2,926
Cells added, moved, removed   2,801, 0, 0         0, 0, 0              0, 0, 0
Nets rerouted                 1,002               295                  294
Routing stage                 n/a                 3,987 s              3,970 s
Sign-off                      2,299 s, PASS       2,390 s, FAIL        2,556 s, FAIL
============================  ==================  ===================  ===================

7 Not run or not met
====================

* The metal-only ECO database is not signed off: two pins of one patch
  net over the slew limit at SS by 4.4 ps and 0.7 ps. Two mappings have
  been routed; a third mapping rule (the flop for an added register
  chosen near its D driver, or the last gate pinned at the flop) is not
  written.
* Its views (``make views VIEW_DB=meco``) were not built, and
  ``make signoff`` has not run the four configurations in one run.
* The estimate's slew check has been seen to fail on the second mapping,
  not on a planted case; its setup and hold checks were seen to fail on a
  replay of the first mapping's rules.
* ``make check-meco-diff`` and ``make check-meco-compare`` did not run
  again in this run.
