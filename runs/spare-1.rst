=====================================================================
Run spare-1: spare cells in the tape-out database, metal-only trials
=====================================================================

1 Run
=====

This run starts release 1.1 on the signed-off kit-update database of run
eco-6, the tape-out database. It puts spare cells into it with a routed
round and a fix round (flow variants ``sparer`` and ``sparefix``), and it
tries the metal-only ECO of the revision on an unrouted trial of the spare
database. The build folder is that of runs eco-4 to eco-6, in which every
1.0 stage was found up to date. The flow steps ran on eight threads; the
stage log ``build/flow/stamps/history.tsv`` gives each stage's times and
commit.

.. image:: spare-1.png

*The spare round's finished database: standard cells as a density map,
macros in blue, spare gates in green and spare flip-flops in orange.*

2 Plan and first spare database
===============================

``eco/spare_plan.py`` read the kit-update database and planned 142
clusters: 86 on a 20 um grid over the logic area and 14 at each of the
control registers, the fetch tracker, the write-back unit and the host
master. The plan's head::

  # 60 clusters without a flop: no free, ungated leaf net within 20 um
  # 142 clusters, grid pitch 20 um, spare area 319.1 um2 of 17001.7 um2 standard cells (1.88%)

It holds 2,926 cells, 86 of them scan flip-flops (82 on ``core_clk``, 4 on
``ctl_clk`` in the control-register clusters). A trial placement of the
plan with every existing cell locked legalized all 2,926 cells, at most
5.4 um from their cluster centres.

Sign-off's ``[frozen]`` check on that unrouted trial database, with the
kit-update database as start (review finding S2)::

  FAIL  frozen       3 of 4 items passed, 163 s
        fail logic: 172 changes: g_bank[0].u_bank.g_slice[3].slice_wb (its logic differs from spare_049_dff_core.QN on), ...

The 172 changes are exactly the 86 spare flops and the 86 registers whose
scan input a spare took over. With both lists in
``signoff/ctx_cache_spare_frozen.toml`` the check passed (5 of 5 items,
``cells_moved`` 0, ``cells_removed`` 0). The first try had named each
cluster's tie net like its tie cell, which Verilog does not allow, and
yosys stopped on the netlist.

3 Spare round
=============

The spare round is the 1.0 routed round (``flow/eco_round.tcl``,
unchanged) with ``eco/spare_edits.tcl`` as its edit hook, on the
kit-update database and its sign-off parasitics. It took three tries.

* With the spare flops dont_touch, the hold repair stopped with RSZ-3009:
  it found the only load that it could buffer on the scan link from
  ``u_fetch_tracker.fill_valid`` to a spare's scan input dont_touch. The
  spare flops now stay free in the rounds and are marked when the spare
  database is finished (``eco/spare_mark.py``).
* With the rounds' 10% slew margin, the design repair resized
  ``wire56749`` from ``HB1xp67`` to ``BUFx2`` and legalization moved it by
  one site, so an existing cell moved. The spare rounds now repair slew,
  capacitance and setup only below the limits.
* The third try placed the spares with 0 existing cells resized or moved
  and 11 hold buffers. Its incremental routing of 476 nets stopped on
  DRT-1231 at ``g_bank[1].u_bank.g_slice[2].slice_data[3]/SI`` after
  1,591 s, and the retry with that instance's nets added (480 nets) ran
  its ten iterations in 2,958 s at up to 28 GB.

The round's log of the retry::

  worst slack min 8.0
  eco: 383 nets changed or made by the repairs, 383 of them with lumped parasitics
  worst slack min 5.6
  [INFO RSZ-0032] Inserted 11 hold buffers.
  eco: 2937 new cells, 0 resized or moved, 0 Vt swaps in place
  eco: 21 neighbour nets added, 480 nets to reroute
  [INFO DRT-0199]   Number of violations = 783.
  eco_cleanup: pass 1: 783 markers, more than 100, none attempted

The routing left 783 markers: 577 shorts, 144 end-of-line keep-outs, 25
end-of-line spacings, 20 metal spacings and 17 rechecks, 751 of them on
M2. 483 of the shorts are between a cluster's tie net and the M2 wire of a
net that the round did not touch. The spares sit in rows that held only
fill and decap, over which other nets had run their M2 wires, and an
untouched net keeps its wires and has no guides, so the router did not
move it. The cleanup passes attempt at most 100 markers and did nothing.

4 Fix round
===========

Sign-off's parasitics of the finished spare-round database (432 s) feed a
fix round (flow variant ``sparefix``) that also reroutes every net that
the spare round's router report names::

  worst slack min 7.1
  [INFO RSZ-0032] Inserted 6 hold buffers.
  eco: 6 new cells, 0 resized or moved, 0 Vt swaps in place
  eco: 688 nets in 5_route_drc.rpt, 0 of them without their non-default rule
  eco: 1 neighbour nets added, 701 nets to reroute
  [INFO DRT-0199]   Number of violations = 10047.
  [ERROR DRT-1231] Pin g_bank\[0\].u_bank.g_slice\[1\].slice_data\[63\]$_DFF_P_/SI does not have access point

The incremental routing stopped on DRT-1231 after 1,659 s, on a pin of an
untouched net, like the 1.0 fix rounds. The retry with that instance's
nets added routed in 1,724 s; its markers after each of the ten
iterations were::

  10115, 463, 160, 13, 3, 3, 1, 1, 1, 1

The one marker left, a short on M3 between ``net528`` and
``spare_134_tie``, was cleared by the first cleanup pass (2 nets, 0
markers left after 1,541 s), and the second had nothing to do. The whole
stage took 5,473 s. The stage script's own bookkeeping then failed,
because ``scripts/flow_stage.sh`` was edited while the stage was running
and bash reads a script as it runs it; the stage's stamp and log line were
written afterwards from the same digest, without running the stage again.

5 Sign-off of the spare database
================================

``eco/spare_mark.py`` marked the 86 spare flops dont_touch, and the
finishing steps made the spare database (flow variant ``spare``). Its first
sign-off (``signoff/ctx_cache_spare.toml``) was stopped after 858 s with
two groups failed, for one cause::

  FAIL  grid         6 of 7 items passed, 348 s
        fail pins: 5680 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_141_tiehi_0/VDD, ...
  ERROR ir           0 of 1 items passed, 858 s
        error run: the current of spare_141_tiehi_0, spare_141_bufx4_0, spare_141_buf_0 and 2837 more cannot be counted, since their supply pins are on no supply net

The rounds' ``global_connect`` skips dont_touch instances, and the spare
round's hook marks the spare gates before it. Every other group that had
run by then passed, among them ``frozen`` (5 of 5), ``slack`` (36 of 36),
``electrical``, ``equiv``, ``rtl``, ``lvs``, ``gatesim`` and ``power``.
``eco/spare_mark.py`` now connects the spares' supply pins (5,680 pins,
commit ``230c3c1``), and the finishing steps and sign-off were run again
at that commit (``make signoff-spare``, ``--record``, 2,299 s)::

  PASS  frozen       5 of 5 items passed, 349 s
  PASS  grid         7 of 7 items passed, 354 s
  PASS  slack        36 of 36 items passed, 482 s
  PASS  ir           2 of 2 items passed, 1352 s
  PASS  routing      5 of 5 items passed, 1370 s
  PASS  drc          3 of 3 items passed, 1826 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS ctx_cache_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's figures of the spare database against those of the kit-update
database (run eco-6) are given in the following table.

============================  ==================  ===================
Figure                        Kit-update (eco-6)  Spare (spare-1)
============================  ==================  ===================
Setup at SS                   +1.4 ps             +1.4 ps
Hold at SS, TT, FF            +22.3, +14.9, +8.0  +22.8, +15.0, +7.2
Clock skew, clock-pin slew    60.4, 50.2 ps       63.6, 50.2 ps
Static IR drop                1.968%              1.970%
Power at SS                   127.0 mW            127.1 mW
Cells added, moved, removed   n/a                 2,801, 0, 0
Nets rerouted                 n/a                 1,002
Standard-cell area            17,002 um2          17,323 um2
Router violations, DRC, LVS   0, 0, pass          0, 0, pass
============================  ==================  ===================

The skew of eco-6 is the own clock script's figure; sign-off's
``clock_skew_ns`` of the spare database is 63.6 ps. ``cells_added``
counts the spares less their 142 ``TIELOx1`` cells, and the 17 hold
buffers of the two rounds. Timing that involves the SRAM macros rests on their typical-only
Liberty views and is an estimate.

The own scripts then ran on the spare database (``make
own-checks-spare``), all passing. The clock script and FF hold were read
here before the spare database becomes the start of the metal-only ECO
(review finding S3)::

  PASS     15  ctl_clk              174      174     1265      0
  PASS  all 19729 flops are on a chain
  scan_shift: 0 failures in 426 s
  PASS  core_clk insertion 340.8 ps at u_fetch_tracker.pair_conn[70]$_DFFE_PP_/CLK, limit 350 ps
  PASS  core_clk skew 60.1 ps, earliest 280.7 ps at u_rx_read_port.g_entry[2].stored[68]$_DFF_P_/CLK, limit 80 ps
  PASS  ctl_clk insertion 316.9 ps at u_control_regs.cfg_ctx_base[42]$_SDFFE_PN0P_/CLK, limit 420 ps
  PASS  ctl_clk skew 68.9 ps, earliest 248.0 ps at u_control_regs.s_axil_rdata[7]$_DFFE_PP_/CLK, limit 80 ps
  INFO  hold ctl_clk to core_clk: 11.7 ps, u_control_regs.cfg_ctx_base[52]$_SDFFE_PN0P_/QN to u_host_axi_master.m_axi_awaddr[55]$_DFFE_PP_/D
  INFO  hold core_clk to ctl_clk: 22.1 ps, u_control_regs.command_ack$_DFF_P_/QN to u_control_regs.s_axil_bvalid$_SDFFE_PN0P_/D
  PASS  SLVT 1.85% of cells (2186 of 118445), limit 25.0%
  PASS  2943 of 115502 instances changed beyond the banned ones (2.55%, limit 5%)

The scan shift passes all 16 chains with the 86 spare flops on them
(chain 15 has 174 flops, the 4 ``ctl_clk`` spares among them), and the
four-state reset simulation passes. The clock figures at SS equal those
of the kit-update database within 0.2 ps, so the control clock keeps its
11.1 ps of skew margin; the hold at FF between the clocks is +11.7 ps
(``ctl_clk`` to ``core_clk``) and +22.1 ps, against +8.0 ps and +19.0 ps
on the pre-update database. ``scripts/eco_compare.py`` counts the 2,943
instances that the spare rounds added (2.55%; it has no rule that tells
spares apart), 0 banned, with outline, pins and macros unchanged.

6 Metal-only trials
===================

The revision was synthesised by the flow (stage ``rev2-synth``, 112 s)
and compared register by register with the trial spare database
(``eco/meco_diff.py``, 220 s)::

  meco_diff: 19643 registers compared, 3 changed, 5 added, 0 removed, 86 spare flops, 0 of 1909 outputs and 0 of 2372 macro pins changed, 0 undecided (220 s)

The added registers are ``command_error[3]``, ``error_flags[3]``, the two
``ev_host_error`` flags and ``b_stray``; the changed ones are
``s_axil_rdata[0]``, ``[1]`` and ``[3]``. For each changed register the
patch is its old D net XOR the difference of the two next states, over
the inputs that the difference provably depends on. For
``s_axil_rdata[0]`` and ``[1]`` that is 1 row of 2,048 over
``read_pending`` and ``read_word``, for ``[3]`` 1 row of 4,096 with
``error_flags[3]`` added.

The patch was mapped onto the trial database three times and timed with
placement parasitics at SS.

=====================================  ======  =======  =====  ==========================
Patch                                  Gates   Buffers  Flops  Worst setup into the patch
=====================================  ======  =======  =====  ==========================
Revision's cones                       340     0        5      -1,876 ps
The same, nets tapped and split        340     134      5      -869 ps
280 nets proved equal to the database  122     37       5      +139 ps
=====================================  ======  =======  =====  ==========================

The first mapping loaded ``r_id[1]`` of the host master with 75 pins. In
the last, 280 nets inside the revision's cones were proved equal or
complementary to nets of the database by SAT, and the patch reads those
nets instead of rebuilding them; the worst setup in the whole design was
then +41.5 ps on placement parasitics. On that last trial
``eco/meco_diff.py --rename`` proved all 19,648 registers equal to the
revision's synthesis (0 undecided), and sign-off's equivalence check
passed::

  PASS  equiv        6 of 6 items passed, 43 s

So ``files.synth`` of ``signoff/ctx_cache_meco.toml`` stays the
revision's synthesis (review finding S5). The trial was not routed.

The same three stages then ran on the first finished spare database
(``make flow-meco-map``, 622 s), with the same findings::

  meco_diff: 19643 registers compared, 3 changed, 5 added, 0 removed, 86 spare flops, 0 of 1909 outputs and 0 of 2372 macro pins changed, 0 undecided (212 s)
  meco_patch: 278 nets of the revision's cones are proved equal to database nets
  meco_map: 125 gates and 46 buffers on spares, 5 spare flops, 8 D pins rewired, 171 nets made, 311 nets touched; farthest spare 34.7 um from its place

Its routing was not run, since no detailed routing runs beside a sign-off.

7 Not run or not met
====================

* The metal-only ECO has not run on a routed spare database, so
  ``[frozen] base_layers``, the comparison script on real data and the
  gate-level run of the new tests on the ECO netlist are not done.
* ``make signoff`` does not yet run the spare and metal-only
  configurations, and no release run of 1.1 has been made.
* A rebuild from an empty build folder at ``ba48c41`` ran synthesis to
  global routing (35 minutes) and was stopped to leave the machine to
  the spare rounds.
