==================================================
Run eco-1: routed ECO round on the pass-2 database
==================================================

1 Run
=====

The routed ECO round (``flow/eco_round.tcl``) was run on the final
database of run pass-2 (frozen RTL of ``7b94ab9``), in a scratch copy, with
sign-off's SS and FF parasitics of that database. Each attempt started from
the same database and repaired it the same way. They differ in which nets
were handed to the detailed router. None reached the end of detailed
routing, so this record has no layout and no sign-off figures. The round of
commit ``1b32fe9``, with the same reach, is the one that run pass-3 used.

The repair itself came out the same in every attempt. It read the pass-2
slack from sign-off's parasitics exactly, and then ended at the flow's
estimate given below::

  worst slack max -78.9
  worst slack min -46.6
  [INFO RSZ-0034] Found 323 slew violations.
  [INFO RSZ-0038] Inserted 335 buffers in 322 nets.
  [INFO RSZ-0094] Found 578 endpoints with setup violations.
  [INFO RSZ-0051] Resized 137 instances: 18 up, 0 up match, 0 down, 119 VT
  [INFO RSZ-0046] Found 1097 endpoints with hold violations.
      final |       0 |     798 |            0 |    +0.3% | -14.751 | -14.751 | u_fetch_tracker.pair_depend[39]$_DFF_P_/SI
  [INFO RSZ-0032] Inserted 798 hold buffers.
  eco: 1401 new cells, 55 resized or moved, 104 Vt swaps in place
  eco: 2926 nets touched by the edits

The hold miss left is ``scan_in[12]``, which had no port buffer in pass-2.
Repair and legalization took 4 minutes on eight threads.

2 Attempts
==========

The attempts are listed in the following table. The router's time is that
of pin access and the iterations reached, on eight threads with other runs
beside it.

=======  ===================================  ======  =========  ==========================================  =========
Attempt  Nets given to the router             Nets    Guides     Outcome                                     Peak
=======  ===================================  ======  =========  ==========================================  =========
A        touched, all guides left in place    all     1,382,304  5,066,284 violations at 60% of iteration 0  45.8 GB
B        touched only, other guides cleared   2,926   40,490     DRT-1231 at 40% of iteration 0              n/a
C        touched and neighbours within 1 um   30,353  558,688    129,093 after iteration 0, stopped          45.7 GB
=======  ===================================  ======  =========  ==========================================  =========

Attempt A is the round of run pass-2, with the flow's own extraction. The
guides of the first global route stay in the database after detailed
routing, and the router rerouted every net that had them. The extraction in
that session had also dropped the router's patches. The round now reads
sign-off's parasitics and extracts nothing.

Attempt B cleared the guides of every net whose wires were kept. Track
assignment then held 37,492 wires (in a probe of the same database) in place
of 1,055,582, and the first 30%
of iteration 0 left 5,100 violations. The router then stopped on a pin of a
net it had not been given::

  [ERROR DRT-1231] Pin u_slot_controller.slot_count\[146\]$_SDFFE_PP0P_/SE does not have access point

Its net (``net49958``, 40 pins) kept its wires and had no guides, and no
cell near the flop had changed. The round now gives such a net its saved
guides back, destroys its wires and routes again, up to three times.

Attempt C also rerouted every net with a pin on a cell within a micron of a
changed cell, on its original guides. No DRT-1231 came, but the first
iteration ended with 129,093 violations (shorts 56,474, end-of-line keep-out
32,387, recheck 14,873) and the second was at 96,191 after 30%. It was
stopped after 58 minutes of routing to free the machine for run pass-3. The
round of commit ``9aebda5`` keeps the neighbours but only within 0.3 um in
the same or a touching row.

3 Router memory
===============

The router's memory follows the share of the die that the first iteration
has covered, not the number of nets it routes. Its workers stay in memory
until a batch of about a quarter of the die ends. The figures come from the
attempts above and from two probes on the database of attempt B.

=========================================  =======  =======  ====================
Probe                                      Threads  Nets     Memory
=========================================  =======  =======  ====================
Attempt B database                         6        3,143    21.7 GB at 10%
Same, M1-M2 rail vias removed              6        3,143    16.4 GB at 10%, 26.4 GB at 20%
Attempt C                                  8        30,353   26.8 GB at 10%, 41.7 GB at 20%
Pass-2 full routing                        8        119,734  43.2 GB after iteration 0
=========================================  =======  =======  ====================

The M1-M2 connection of the followpin rails draws 4,768,171 V1 cuts, 94% of
the router's 5,074,364 V1 shapes, and they account for about a quarter of
the memory at 10%. A cut pitch of 0.54 um on that connection would leave
320,100 cuts, at a cost of 1.1 mV of static drop on VDD (estimate with the
pass-3 grid drawn over the pass-2 database). It was not taken, because the drop margin on
VSS is 1.5 mV. The thread count makes little difference, so a routed ECO
needs as much memory as a full detailed routing and must run alone.

4 Not done
==========

* No attempt finished detailed routing, so the round's slack against
  sign-off's, its violations after the last iteration and its run time are
  not measured here.
* The DRT-1231 retry and the 0.3 um neighbour reach are untried on this
  database.
