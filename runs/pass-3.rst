==================================================
Run pass-3: closure changes by class, third full pass
==================================================

1 Run
=====

``make signoff JOBS=8`` was run in a clean checkout with an empty build
folder. Synthesis to detailed placement ran from commit ``44b1680``. The
clock tree scripts of commit ``eac326e`` and the routing guard of
``e492ed0`` were pulled into the checkout before the tree stage started,
and the routed ECO round of ``1b32fe9`` before the ECO stage started, so
every stage ran on the scripts of the commit named for it. Each change
answers one class of pass-2's misses:

===========================  ==========================================================
Class (pass-2 figure)        Change
===========================  ==========================================================
Setup at SS (-78.9 ps)       select registers at every data macro in the write crossbar
Output setup (-23.4 ps)      16 copies of WLAST, each selecting 32 bits of WDATA
Clock trees (422.4, 126.4,   core trunk of ``BUFx24`` at four of six H-tree splits, taps
147.3 ps)                    at region centres, own control-clock leaves
Electrical (1,050 pins)      repair margins of 20%, slew repair on global-route
                             parasitics, a buffer on every scan port
IR drop (3.50%)              M7 to M9 and core M5 at half pitch, macro M5 at 2.7 um
DRC (2 V1.S.2)               V1 keep-outs around the clock gates' drawn CLK cuts
Hold, residual misses        routed ECO round on sign-off's parasitics
===========================  ==========================================================

2 Synthesis, placement, tree and global route
=============================================

Synthesis gave 91,328 cells (pass-2: 93,852). The crossbar's selects are now
48 registers, and each data bit maps to one ``OA222x2`` and an inverter. The
placed design takes 37,068 um2 (49% of the core). The stage times on eight
threads were 2 minutes for synthesis, 11 for placement, 7 for the tree and
21 for global routing.

The tree stage built the trunk and both trees as planned::

  cts_pre: 462 free leaf buffers, 32 gates with 652 copies, 18 macro buffers
  cts_pre: core_clk trunk of 96 buffers at splits 4 2 1 0, 476 taps in 56 regions
  cts_pre: ctl_clk 23 leaf buffers under 10 taps and 2 branch buffers
  cts_post: 5 delay stages on ctl_clk, latency middles 252.0 and 240.1 ps
  [INFO RSZ-0046] Found 4534 endpoints with hold violations.
      final |       0 |    6727 |            0 |    +1.2% |   5.002 |   0.000 | ...

The latest register reads 338.0 ps in the stage's own estimate (clock wires
on M6). The repair after the tree ended at +22.2 ps of setup in the flow's
estimate with 6,727 hold buffers (pass-2: 8,804). Global routing finished
without overflow, and the slew repair on its parasitics found 218 pins::

  Total          8952012       3884482           43.39%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 2479839 um
  [INFO RSZ-0034] Found 218 slew violations.
  [INFO RSZ-0038] Inserted 351 buffers in 213 nets.

3 Detailed routing
==================

Detailed routing took 81 minutes on eight threads and peaked at 27.8 GB
(pass-2: 101 minutes, 45.2 GB). The V1 keep-out step put 4,104 boxes around
the drawn CLK cuts of 684 clock gates. The violations fell from 58,232 after
the first iteration to 220 after the eighth, and then stalled::

  [INFO DRT-0199]   Number of violations = 58232.
  [INFO DRT-0199]   Number of violations = 10426.
  [INFO DRT-0199]   Number of violations = 7947.
  ...
  [INFO DRT-0199]   Number of violations = 181.

All 181 that were left are on the clock trunk nets: Rect Only at the jogs of
the double-width wires (81 on M4, 99 on M5) and one spacing marker to VSS.
The tree script's rule gave the trunk double width as well as double
spacing on M4 to M7. The rule is now double spacing only (commit
``b082a2e``), as the tree builder's root rule of pass-2, which routed clean.

4 Routed ECO round
==================

The round (``flow/eco_round.tcl`` of commit ``1b32fe9``) read sign-off's
parasitics of the finished database, which give the slack that sign-off
reports, and repaired it::

  worst slack max -111.6
  worst slack min -22.3
  [INFO RSZ-0094] Found 176 endpoints with setup violations.
      final |  ... |   22.638 | ... | u_tag_lookup.a2_set_select\[125\]$_SDFF_PN0_/D
  [INFO RSZ-0046] Found 2973 endpoints with hold violations.
      final |       0 |    2555 |            0 |    +0.6% |   5.005 |   0.000 | ...
  eco: 2574 new cells, 6 resized or moved, 13 Vt swaps in place
  eco: 5163 nets touched by the edits
  eco: 12196 neighbour nets added, 17359 nets to reroute
  eco: 291829 guides kept on the rerouted nets

The setup figure after the repair is the flow's estimate, in which a
changed net has no wire, so it is optimistic. The round's own search of the
router's report found none of the trunk nets, because the finishing step
had renamed them with ``_net`` (fixed in commit ``88fef0d`` and after).

Its detailed routing went as follows, on eight threads with 28.8 GB at the
peak (the first full iteration covers the whole die whatever the number of
nets):

=======  ================  ===========  ===========  =====================================
Start    Pin access        Iteration 0  Iteration 1  Iteration 2
=======  ================  ===========  ===========  =====================================
1        6 min             57,173       3,346        DRT-1231 on ``release_set_hot[35]/SI``
2        6 min             59,354       5,572        DRT-1231 on ``slot_count[1371]/SI``
=======  ================  ===========  ===========  =====================================

Both stops are on the scan input of a flop whose net the round had not
given to the router. Neither flop's neighbours changed. Each restart costs
a full sweep of the die, so the round was stopped after 72 minutes of
routing to leave time for sign-off of the database before it. The round
reroutes 17,359 nets for 5,163 touched ones, because the neighbours within
0.3 um are included. Why the router wants to rip up nets it was not given,
and why their pins then have no access point, is open.

5 Sign-off and own checks
=========================

``signoff run --record`` ran on the detailed-routed database before the ECO
round (47 minutes, ``-D variant=base``). It passed 21 groups. IR drop, the
clocks and the record had every item met and failed only on their pending
rows from pass-2, which are removed. The own scripts ran on the same
database and on sign-off's parasitics. The figures before and after are
given in the following table.

=================================  ==============================  ================================
Figure                             Pass-2                          Pass-3
=================================  ==============================  ================================
Setup at SS                        -78.9 ps, 235 endpoints         -111.6 ps, 111 endpoints
Worst write data into a macro      -78.9 ps                        +140.3 ps (own STA)
``m_axi_wdata`` output setup       -23.4 ps                        +181.2 ps (own STA)
Hold at SS / FF                    -43.5 / -31.7 ps (338)          -8.6 ps (1) / -19.6 ps (761)
Slew over the limit at SS          1,050 pins, worst 0.936 ns      22 pins, worst 0.374 ns
Unbuffered ports                   5 scan ports                    none
Core clock at SS, own script       296.0 to 422.4 ps, skew 126.4   309.8 to 367.4 ps, skew 57.6
Control clock at SS, own script    325.9 to 373.8 ps, skew 47.9    282.9 to 351.5 ps, skew 68.5
Clock-pin slew at TT               147.3 ps                        48.8 ps
Static IR drop                     3.50%                           1.60% (10.08 mV)
Router violations                  0                               181 (clock trunk)
DRC markers judged                 2 V1.S.2                        67 width and bend (clock trunk)
Power at SS                        121.6 mW                        122.1 mW
Margin: SS setup, M2-M5 C +15%     -167.4 ps (raised RC)           -181.8 ps, 338 endpoints
=================================  ==============================  ================================

The worst setup path is the slot controller's claim path, from
``claim_valid`` through the victim pick to ``claim_old_conn``. It spends
140 ps in the launching flop's weak output into a long net, and its
capturing leaf is 45 ps earlier than the launching one. The hold misses at
FF include control register paths from ``ctl_clk`` to ``core_clk``, where
the control leaves arrive 57 ps before the core leaves. Both are for the ECO
round to repair once it finishes. Scan shift through all 16 chains (19,643
flops), the four-state reset simulation and the Vt mix (0% SLVT) pass.

6 Not done
==========

* The ECO round did not finish, so no sign-off of a repaired database
  exists, and the hold and setup repair is seen only in the flow's estimate.
* The trunk rule of commit ``b082a2e`` and the round's fixes after
  ``1b32fe9`` have not run.
* The DRC deck drew 157 of the die's 782 windows.
