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

Setup needed only 11 resizes once the clock cells were faster. The hold
buffers went mostly onto scan links. Legalization moved 3,904 cells by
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
