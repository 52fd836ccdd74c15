===================================================
Run eco-2: closure round and margin step on pass-3
===================================================

1 Run
=====

The routed ECO round (``flow/eco_round.tcl``), the Vt-swap margin step
(``flow/eco_margin.tcl``) and the finishing steps were run on the final
database of run pass-3, with sign-off's SS and FF parasitics of that
database. The base stages were not run again. The round and the step were
started by hand with the commands of the ``flow-eco``, ``flow-eco-margin``
and ``flow-eco-finish`` recipes, because the build's stamps belong to
pass-3's commits and ``make`` would have rebuilt from the tree stage. The
round ran at commit ``b4bd9b0``, its last step at ``55a6996``, the margin
step at ``907bc6b`` and the finishing steps at ``907bc6b``. Everything ran
on eight threads.

The round failed once before routing, on a call that this OpenROAD
version does not take (``getLayerRules``, fixed in ``b4bd9b0``), and once
after routing, on filler placement (DPL-0050, no SLVT filler in the list).
The second stop came after the routed database was saved. The round's last
step (fillers, supplies, ``check_placement``, database and SDC) was then run
from that database by a copy of the step's code, as now committed.

![Layout](eco-2.png)

*The finished database after the round and the margin step, drawn as in the
other records.*

2 Repair
========

The round first gave each of the 1,778 clock buffers and clock gates its
SLVT master in place (``flow/clock_vt.tcl``), then repaired on sign-off's
parasitics. The flow's estimate went as follows::

  worst slack max -111.6
  worst slack min -22.3
  clock_vt: 1778 clock cells swapped to SLVT, 0 already SLVT
  [INFO RSZ-0038] Inserted 19 buffers in 19 nets.
  [INFO RSZ-0094] Found 144 endpoints with setup violations.
      final |       0 |      11 |        0 |      0 |     0 |    +0.0% |   21.222 | ...
  [INFO RSZ-0046] Found 2279 endpoints with hold violations.
      final |       0 |    2098 |            0 |    +0.5% |   5.000 |   0.000 | ...
  eco: 2117 new cells, 2 resized or moved, 1785 Vt swaps in place
  eco: 4237 nets touched by the edits

Setup needed only 11 resizes once the clock cells were faster.
Legalization moved 3,904 cells by
0.1 um on average and 18.1 um at most. Repair and legalization took
4.5 minutes.

3 Routing
=========

Pass-3's incremental round stopped twice on DRT-1231 (``runs/eco-1.rst``).
To find the failing pins ahead of routing, ``pin_access`` was run alone on
that round's database: it found an access point for every one of 403,275
connected pins, so the stop cannot be foreseen from the database. The
router reaches the error only when a later iteration rips up a net that
has no guides. The closure round now routes every net on its guides
(``ECO_ROUTE=full``), the untouched nets on those of the first global
route, and the clock trunk's rule is narrowed to double spacing only.

=====================  ============  ==========================
Item                   pass-3 base   eco-2 round
=====================  ============  ==========================
Nets routed            all           102,242 (all)
Iterations             20            8
Violations left        181           0
Routing time           81 min        67 min (pin access 7 min)
Peak memory            27.8 GB       29.5 GB
Wire length            2.48 M um     2.25 M um
=====================  ============  ==========================

The violations fell as follows::

  [INFO DRT-0199]   Number of violations = 54369.
  [INFO DRT-0199]   Number of violations = 9530.
  [INFO DRT-0199]   Number of violations = 7254.
  [INFO DRT-0199]   Number of violations = 179.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.

4 Margin step
=============

The round's database was extracted twice, with the kit update's raised M2
to M5 rules and with the stock rules, by ``scripts/cap_whatif.tcl`` (3.3
minutes for both). The what-if read::

  FAIL  setup WNS -48.6 ps, TNS -2405.8 ps, 162 endpoints failing at SS
  FAIL  hold WNS -7.3 ps, TNS -68.4 ps, 23 endpoints failing at FF

The step's first run stopped on its own footprint check. A Liberty
footprint match had swapped a hold delay cell into a buffer::

  margin: FAIL hold56789 changed from HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL

The step now holds the 2,114 delay cells. Its second run took 4 minutes::

  margin: slow setup before: WNS -65.2 ps, TNS -2987.5 ps, 195 endpoints failing
  margin: fast hold before:  WNS -7.5 ps, TNS -108.1 ps, 41 endpoints failing
  margin: 60 Vt swaps, SLVT 1.57% of the cells before, 1.62% after
  margin: slow setup after:  WNS 20.5 ps, TNS 0.0 ps, 0 endpoints failing
  margin: fast hold after:   WNS -7.5 ps, TNS -108.1 ps, 41 endpoints failing

The first sign-off of the finished database stopped being useful at LVS,
which found 165 nets open. They were exactly the nets of the 60 swapped
cells, every one routed in the round's database and without wires after the
step::

  fail opens: 165 of 117888 nets open: _001418_ (_139717_/A on M1 at 13.031 162.342 um does not reach _084840_/A), ...

The repair session closes the global router's incremental mode, and that
drops the detailed wires of each net on a cell that changed master, Vt swaps
too. The sign-off run was stopped. ``flow/eco_margin_apply.py`` now copies
the step's 60 masters onto the round's database in a session without a
router, with ``swapMaster``, and fails if any routed net loses its wires::

  margin_apply: 60 Vt swaps applied, 117843 routed nets keep their wires

It was seen to fail on two bad inputs, a database with no swap and one
with a planted ``BUFx2`` to ``BUFx4`` change::

  margin_apply: FAIL scan_in_8_buffer changes footprint, BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R

The round itself now also reroutes every net whose wires the global router
dropped, which its incremental mode needs for its own Vt swaps. The
finishing steps (metal fill, reports, GDS) took 13 minutes each time.

5 Sign-off
==========

Sign-off ran on the finished database (``signoff run --record``, 35
minutes on eight threads, the own checks after it). Every group passed but
the following, and routing and DRC failed only on their pending rows of
pass-3, which are now removed::

  OPEN  electrical   3 of 13 items passed
        fail slew/func/SS: 27 pins over; worst _091689_/A2 0.6145 ns (at most 0.32), ...
        fail capacitance/func/SS: 2 pins over; worst wire56540/Y 27.66 fF (at most 23.04), ...
  OPEN  slack        34 of 36 items passed
        fail hold/func/FF: -0.007271 ns (at least 0), u_control_regs.s_axil_rdata[7]$_DFFE_PP_/QN
             to u_control_regs.s_axil_rdata[15]$_DFFE_PP_/SI; 23 of 42292 endpoints miss
  FAIL  ir           1 of 2 items passed
        fail drop/VDD: 2.114 % (at most 2), 13.3 mV at core_clk_trunk_2_0_1_1 (71.334, 85.59)

The slack and the misses before and after the round are given in the
following table.

=====================================  =====================  =====================
Figure                                 pass-3, before round   eco-2
=====================================  =====================  =====================
Setup at SS                            -111.6 ps, 111 eps     +58.0 ps
Hold at SS                             -8.6 ps, 1 ep          +16.9 ps
Hold at TT                             n/a                    +2.0 ps
Hold at FF                             -19.6 ps, 761 eps      -7.3 ps, 23 eps
Slew pins over the limit at SS         22, worst 0.374 ns     27, worst 0.615 ns
Capacitance pins over the limit        0                      2, worst 27.7 fF
Router violations                      181                    0
DRC markers (157 of 782 windows)       67                     0
Static IR drop, worst rail             1.60%                  2.11% (VDD)
=====================================  =====================  =====================

The round repaired on the parasitics of pass-3's wires and then routed
every net anew, so the new wires left a few hold and slew misses. The worst
hold miss is a scan link in the control registers. The drop rose at the four
SLVT trunk buffers of H-tree node 2_0, which stand together at a row end
beside a macro. The fix round that follows repairs the misses on this
database's own parasitics and gives those four buffers LVT again.

6 Fix round
===========

The fix round (``make flow-fix``, flow variant ``fix``) is the same round
on the finished database, with that database's sign-off parasitics and
incremental routing. It was run by hand with the recipe's commands, on the
parasitics of the sign-off run above, at commit ``94ca188``. Its first try read the SLVT Liberty after the database, which
left the SLVT clock cells unlinked: every path was unclocked, and the round
found no setup or hold violation. The fix round and the kit round now load
all three Vt flavours with the database. The second try was stopped when
the IR result came, so that the round would also give the four trunk
buffers of node 2_0 their LVT masters back. The third try ran through::

  worst slack max 51.8
  worst slack min -7.5
  clock_vt: 0 clock cells swapped to SLVT, 1774 already SLVT, 4 back to LVT
  [INFO RSZ-0034] Found 12 slew violations.
  [INFO RSZ-0038] Inserted 8 buffers in 12 nets.
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 165 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 161 hold buffers.
  eco: 169 new cells, 10 resized or moved, 4 Vt swaps in place
  eco: 350 nets touched by the edits
  eco: 1512 neighbour nets added, 1862 nets to reroute
  eco: 5 nets lost their wires in the global router, 1867 nets to reroute

The flow read the hold miss at FF as sign-off did (-7.5 ps against
-7.3 ps). The five nets that lost their wires are those of the four trunk
buffers, which shows that a Vt swap inside the round needs rerouting too.
Detailed routing took 36 minutes, 7 of them pin access, and peaked at
28.5 GB. It did not stop on DRT-1231. The violations went as follows, and
two M2 shorts stayed through the last ten iterations::

  14722 813 426 52 12 12 3 2 2 2 2 2 2 2 2 2 2 2
  violation type: Short  srcs: net:net40140 net:net42757    (73.237, 226.602) on M2
  violation type: Short  srcs: net:_005583_ net:net41515    (32.755, 165.150) on M2

The round counts 118,012 nets with new wires, 116,145 of them untouched.
Its count compares each net's wire length and shape count before and after,
and the router's final write changes those on nearly every net without
rerouting it, so the count does not show what was rerouted.

7 Sign-off of the fix round
===========================

Sign-off of the fix round's finished database (``signoff run --record``)
gave the results below. Setup, IR drop, DRC, the power grid, power,
equivalence and the gate-level bench pass, and the fix round cleared the
capacitance misses and the closure round's hold and drop misses. It left
the following::

  FAIL  lvs          6 of 7 items passed
        fail shorts: 2 shorts: _005583_ to net41515, net40140 to net42757
  FAIL  routing      3 of 5 items passed
        fail shorts: 2 shorts: _005583_ to net41515 on M2 at 32.758 165.159 um, net40140 to net42757 on M2 at 73.251 226.611 um
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 16 pins over; worst _094742_/B2 0.4592 ns (at most 0.32), _091782_/A2 0.4589 ns (at most 0.32)
  FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.0039 ns (at least 0), u_tx_read_port.g_entry[2].stored[135]$_DFF_P_/QN to
             u_tx_read_port.g_entry[2].stored[143]$_DFF_P_/SI; 3 of 42292 endpoints miss, by 0.005358 ns in all

=====================================  =====================  =====================
Figure                                 eco-2, closure round   eco-2, fix round
=====================================  =====================  =====================
Setup at SS                            +58.0 ps               +50.9 ps
Hold at SS / TT / FF                   +16.9 / +2.0 / -7.3    +21.1 / +11.4 / -3.9
Hold endpoints missing at FF           23                     3
Slew pins over the limit at SS         27                     16
Capacitance pins over the limit        2                      0
Router violations                      0                      2 (M2 shorts)
Static drop, VDD / VSS                 13.3 mV (2.11%) / n/a  11.9 mV / 11.9 mV
=====================================  =====================  =====================

The 16 slew pins sit behind repeaters that the fix round inserted
(``wire58642`` to ``wire58647``), whose output slew reaches 0.457 ns. The
round sizes the nets it makes on wire-load models (EST-0027), because only
the existing nets have sign-off parasitics. A placement estimate read
ahead of the SPEF was tried in the kit round and stopped its repair with
EST-0104, so it was taken out again. The two shorts stayed through the
router's last ten iterations, on nets that the round had rerouted. A
further round would reroute them, since the round takes the nets of the
router's report, but it has not run.

The own checks ran on the same database and sign-off's SPEF of it. Scan
shift (19,643 flops on 16 chains), the four-state reset simulation, the cell
mix (SLVT 1.61%, 1,839 of 114,064 cells) and the clock tree pass at every
corner and mode (core clock 276.7 to 333.4 ps with 56.7 ps of skew at SS,
control clock 249.7 to 319.3 ps with 69.6 ps). The kit-capacitance what-if
reads +6.8 ps of setup at SS and a 47.9 ps clock-pin slew at TT, and fails
on FF hold by 3.5 ps on 2 endpoints.

8 Kit round
===========

The kit round (``make eco``, flow variant ``kit``) was started on the fix
round's database with the kit update's raised-RC parasitics of it. Its
edits found nothing to replace, and its repair ran::

  worst slack max 6.8
  worst slack min -10.9
  kit_edits: 0 banned instances
  kit_repair: SLVT 1.62% of the cells after the swaps
  [INFO RSZ-0032] Inserted 216 hold buffers.
  eco: 345 new cells, 6 resized or moved, 7 Vt swaps in place
  eco: 696 nets touched by the edits

The first four tries did not reach detailed routing. The first found
2,576 neighbour nets without global-route guides, because the fix round
had kept guides only on the nets it rerouted. The round now adds only
neighbours that have guides, and gives every untouched net its guides back
before it writes its database. The second try stopped in the repair on
EST-0104, as given above. The third and fourth tries stopped on 38 touched
nets without guides, all on the round's new hold buffers (``hold59124`` to
``hold59164``, for example ``_011704_`` from
``u_rx_read_port.g_entry[0].stored[402]`` to ``hold59164/A``). These nets
had no guides before the round, and the incremental global route gave them
none, even after one pin of each was reconnected inside it to mark it. A
probe on the round's legalized database showed that a plain
``global_route`` gives them guides in 14 s and leaves every net that has
wires alone::

  probe: full global route 14 s
  probe: _011704_ guides after full 6
  probe: nets without guides after full 116140

The round now runs such a plain global route when touched nets are left
without guides. The fifth try did so and reached detailed routing, with
920 nets to reroute (696 touched by the edits, 199 neighbours, 4 from the
router's report and 21 whose wires the global router dropped)::

  eco: 38 touched nets without guides routed globally
  eco: 22503 guides kept on the rerouted nets

Its detailed routing had not ended when the session's runs were stopped,
so no kit-update database, sign-off or comparison exists.
