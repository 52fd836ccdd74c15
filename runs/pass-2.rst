======================================================
Run pass-2: second full pass to GDS and sign-off
======================================================

1 Run
=====

``make signoff JOBS=8`` was started in a clean checkout of commit
``d013cfe`` (the frozen RTL of ``7b94ab9``) with an empty build folder.
Three changes came from the findings of pass-1. The first two were judged
on the placed database of pass-1 through the tree and global routing, the
third in a placement of its own with only the south gap blocked:

* The hold repair margin after the tree is 5 ps instead of 20 ps. With ideal
  clocks at FF, 12,500 endpoints have 0 to 20 ps of hold slack, 10,900 of
  them scan inputs fed straight from the previous flop of their chain, so
  the old margin put a buffer on nearly every chain link.
* The core clock tree is the flow's own (specification section 9.4): an
  H-tree of ``BUFx16f`` from the core's centre, taps in 32 regions, and a
  leaf buffer or a copy of the clock gate for each group of at most 32 free
  or 24 gated registers. The tree builder now builds ``ctl_clk`` alone.
* Soft placement blockages cover the gaps between the banks of each macro
  row. Global routing of pass-1 overflowed over the innermost macros of
  banks 2 and 3, where M6 is the only free horizontal layer, on the read and
  write data running from the inner channels to logic in the south gap.

.. image:: pass-2.png

2 Placement, clock tree and global route
========================================

Placement took 13 minutes on eight threads. With ideal clocks and
placement parasitics the worst setup path at SS runs from the tag macros
into the lookup's set select, which the blockage over the north gap moved
away from them::

  u_tag_lookup.a2_set_select[100]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1176.33 1291.62 -115.30 (VIOLATED)

The repair after the tree mended it. The tree stage took 7 minutes, of
which ``cts_post.tcl`` (balance and repair) took 6, and ended at +20.1 ps setup (flow estimate) with
8,804 hold buffers, against 22,734 in pass-1::

  cts_pre: core_clk trunk of 5 levels, 436 tap buffers in 32 regions
  cts_post: 4 delay stages on ctl_clk, latency middles 274.3 and 275.5 ps
  [INFO RSZ-0046] Found 4358 endpoints with hold violations.
      final |       0 |    8804 |            0 |    +1.6% |   5.004 |   0.000 | ...

Global routing finished without overflow after 19 minutes (pass-1: 57
left after 30 extra iterations and 100 minutes). The overflow after five
extra iterations fell from 951 to 49::

  Total          9140780       4060739           44.42%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 2599079 um

The same probe with only the south gap blocked (stock tree) left 515
after five iterations, all of it around the north gap, which is why both
gaps are blocked.

3 Detailed routing and GDS
==========================

Detailed routing converged in eight iterations, 1 hour 30 minutes on eight
threads, with a 45.2 GB peak. The machine ran nothing else of size::

  [INFO DRT-0199]   Number of violations = 47197.   (iteration 0, 28:46)
  [INFO DRT-0199]   Number of violations = 7674.    (iteration 1, 31:43)
  [INFO DRT-0199]   Number of violations = 5163.    (iteration 2, 19:56)
  [INFO DRT-0199]   Number of violations = 152.     (iteration 3, 8:30)
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 11:09:05, elapsed time = 01:30:27, memory = 38990.73 (MB), peak = 44145.00 (MB)

Fill, the final report and the GDS took 5 minutes. Sign-off's Yosys then
could not read the final netlist, because the clock tree script names the
net behind each of its buffers after the buffer, and Verilog keeps both in
one name space::

  ERROR: Cannot add cell `\core_clk_leaf_0' because a signal with the same name was already created

``flow/final_pre.tcl`` now renames such nets before the final database is
written (935 nets). The run was restarted with ``make signoff``, which redid
only the finishing stage, since only that stage's inputs had changed.

4 Sign-off
==========

``signoff run signoff/ctx_cache.toml`` ran every check in both modes at SS,
TT and FF on the final database, its GDS and its SPEF (47 minutes)::

  SIGNOFF FAIL ctx_cache (not signed off): 16 passed; failed: gatesim, routing, antenna,
    power, lvs, corners, parasitics; open: ir, drc, slack, clocks, electrical, record

The seven failed groups failed only on their pending rows from pass-1,
which no longer covered a miss, so they now pass and their rows are gone.
LVS traces the GDS's metal and vias to the cells' pins (the kit has no LVS
deck), and equivalence, the gate-level bench and the four-state reset run
pass on the final netlist. The open items, each now in ``signoff/pending``,
are listed below. Timing that involves the SRAM macros rests on their
typical-only views and is an estimate.

==============  ===================================================================
Group           Miss
==============  ===================================================================
slack           setup -78.9 ps at SS on 235 endpoints (``bank_handle`` fanout into
                the bank 3 write data), output setup -23.4 ps (``m_axi_wdata``),
                hold -43.5 ps at SS (``scan_in[10]``) and -31.7 ps at FF on 338
                scan-chain links
electrical      slew over the limit on 1,050 pins at SS, worst 0.936 ns on a 250 um
                net with one buffer; 2 outputs over their capacitance limit;
                5 scan ports wired straight to a flop
clocks          clock-pin slew at TT 147.3 ps on 79 ``control_regs`` pins (limit
                60 ps)
ir              static drop 3.50% on VDD and 3.32% on VSS, at the east tag macro
                (limit 2%)
drc             2 V1.S.2 corner-to-corner via spacing markers in the south strip,
                on 157 of 782 windows drawn
record          no ``runs/signoff.csv`` row yet
==============  ===================================================================

The worst setup path starts at a register of the TX write port that drives
24 loads through an ``OR3x4``, then buffers placed before routing::

     24   62.3444    0.2591    0.1466    0.6459 ^ _092861_/Y (OR3x4_ASAP7_75t_R)
     11   28.7080    0.1066    0.1661    0.8121 ^ place44719/Y (BUFx5_ASAP7_75t_R)
     20   38.7015    0.2165    0.1355    0.9476 ^ place44718/Y (BUFx3_ASAP7_75t_R)
                    0.0388    0.0125    1.5565 v g_bank[3].u_bank.g_macro[2].u_sram.u_macro/wd_in[6] (fakeram_256x128)
                                       -0.0789   slack (VIOLATED)

Sign-off reads the core clock's mean arrival at 338.5 ps at SS, a skew of
116 ps and port registers within 51.3 ps of the mean, which its clocks check
passes. The control clock's leaves come from the tree builder, 18 registers
each spread over about 50 um, and their slew at TT is what fails.

5 Own checks
============

The own checks of ``make signoff`` ran on the final database and its SPEF.
The clock tree figures are the first read on routed parasitics.

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
``scripts/scan_shift.py``              pass, all 16 chains, 403 s
``scripts/reset_xsim.py``              pass, all 24 control outputs known from
                                       edge 2
``scripts/cell_mix.py``                pass, 0% SLVT, utilization 32.56% of the
                                       free rows
``scripts/clock_tree.tcl``             fail, core 296.0 to 422.4 ps, skew 126.4
                                       ps; control 325.9 to 373.8 ps, skew 47.9
                                       ps (pass)
``scripts/cap_whatif.tcl`` SS setup    fail, -177.2 ps on 1,090 endpoints with
                                       every capacitance raised by 15%
``scripts/cap_whatif.tcl`` TT slew     fail, 147.3 ps on the control clock
=====================================  ==========================================

The routed core tree reads about 300 ps from the port to the taps. Its
latest registers are those of bank 1's slices in the north-east, and its
earliest those of bank 3's slices in the south-east, so the balance step
that slows early taps has not closed the spread on the routed wires.

6 Figures
=========

The stages of this pass are compared with pass-1 in the following table.
Cells leave out taps and fill, utilization counts macros and cells over the
core of 223.776 x 334.800 um.

===============================  ============  ============
Figure                           pass-1        pass-2
===============================  ============  ============
Cells after synthesis            93,679        93,852
Cells after placement            105,700       104,748
Utilization after placement      51.7%         51.6%
Cells after the clock tree       129,700       115,290
Utilization after the tree       54.4%         53.4%
Hold buffers                     22,734        8,804
Global route overflow            57            0
Global route wirelength (um)     2,961,181     2,599,079
Global route time (min)          100           19
Detailed route violations        57,473 [1]_   0
Routed wirelength (um)           n/a           2,344,552
Setup WNS at SS, routed (ps)     n/a           -78.9
Hold WNS, routed (ps)            n/a           -43.5 (SS), -31.7 (FF)
Core clock insertion, routed     n/a           296.0 to 422.4 ps
Static IR drop                   n/a           3.50%
Total power at SS (mW)           n/a           121.6, 92.1 in the macros
===============================  ============  ============

.. [1] After the first iteration, when the run was stopped.

7 Not done
==========

The timing ECO on the routed database (``make flow-eco``) was started
beside the sign-off run and was stopped by the kernel when the machine ran
out of memory in its detailed routing (44.3 GB resident). Its repair had
resized 53 cells, added 335 buffers against the slew misses and 124 hold
buffers, and brought the flow's estimate to +20.8 ps setup and +5.0 ps hold
on the extracted parasitics. A second start, beside a CI run only, repeated the same repair and
reached 20% of its first routing iteration with no violation, but filled
the memory (47 GB and 10 GB of swap) and was stopped to keep the CI run
alive. A third start, alone on the machine, read about one million guides, so
its detailed routing worked on the whole design and not only on the 1,155
touched nets. Halfway through its first iteration it reported 4,828,135
violations with the memory and 12 GB of swap full, and was stopped. The ECO
stage is therefore faulty as written, and none of the three starts is part
of this record. Sign-off reads the database before the ECO.

The misses are left to that ECO and to the next changes of the flow: buffers
at the scan ports, smaller leaf groups on the control clock, a denser
M8 and M9 mesh over the centre band for the drop, and a shorter core trunk
for the insertion limit. The DRC deck drew 157 of the die's 782 windows, so
the other windows were not checked in this run.
