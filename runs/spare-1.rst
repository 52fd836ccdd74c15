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
untouched net, like the 1.0 fix rounds. Its first retry was still routing
when this record was written; the spare database is not signed off.

5 Metal-only trials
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

6 Not run or not met
====================

* The spare database is not signed off, and the own scripts have not run
  on it; the fix round's routing had not ended.
* The metal-only ECO has not run on a routed spare database, so
  ``[frozen] base_layers``, the comparison script on real data and the
  gate-level run of the new tests on the ECO netlist are not done.
* ``make signoff`` does not yet run the spare and metal-only
  configurations, and no release run of 1.1 has been made.
* A rebuild from an empty build folder at ``ba48c41`` ran synthesis to
  global routing (35 minutes) and was stopped to leave the machine to
  the spare rounds.
