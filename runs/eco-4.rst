====================================================================
Run eco-4: causes of the kit round's misses, clean-checkout signoff
====================================================================

1 Run
=====

This run reads the causes of the misses that the kit round of run eco-3
left, changes the routed ECO round for them (commit ``e98a4ec``), and takes
the clean-checkout build of run eco-3, section 2, through the closure
round, the margin step and the fix round's routing (``make signoff`` at
``e98a4ec``, then ``make final`` at ``ea3961c``). Probes ran on eco-3's databases with four threads; the
build runs on eight. No two detailed routings ran side by side.

2 Causes of the kit round's misses
==================================

Each miss was timed again in the flow, on the kit round's saved databases
and the kit update's sign-off parasitics of eco-2's fix round database.

2.1 Setup on m_axi_rvalid
-------------------------

The hold repair put ``hold59379`` (``HB4xp67``) between the input port and
its port buffer ``input702``. The delay cell took over the port's 9.5 fF
wire, which the flow timed on a wire-load model:

=======================  ==================  ==================
Figure at SS             Flow, after repair  Sign-off
=======================  ==================  ==================
``hold59379`` load       0.5 fF              9.5 fF
``hold59379`` delay      115.9 ps            187.3 ps
Setup slack              +21.7 ps            -116.9 ps
=======================  ==================  ==================

A probe removed ``hold59379``, closed the port nets to the hold repair
(``dbNet::setDoNotTouch``) and repaired hold again. The repair put its delay
cell behind the port buffer and left 111.3 ps of setup on the port.

2.2 Hold at FF on fill_data[124]
--------------------------------

The scan net ``_017601_`` (``fill_data[126]/QN`` to ``fill_data[124]/SI``
and four far loads, 83 um) was split by a long-wire repeater
(``wire59165``) of the design repair. The two loads left at the driver
kept the whole network that sign-off's SPEF had given the net::

  Net _017601_
   Wire capacitance: 19.67-20.21
   Number of loads: 2

The flow read 115 ps of slew on ``QN`` and +23.2 ps of hold; sign-off read
-11.4 ps on the rerouted short net. On eco-2's fix round database the same
link had +19.3 ps. Separately, the round had rerouted 85 leaf clock nets
and both trunk nets of H-tree node ``2_0_1`` as neighbours of new cells.

``read_spef`` replaces every net of a corner, so a file with the changed
nets alone left the clock nets without parasitics (94.1 ps of clock
latency at FF against 212.5 ps). Merged into the full SPEF and read again,
a lumped network from the pins' box gave the flow the split net's real
load (1.1 fF of wire) and -9.1 ps on that link.

2.3 Shorts
----------

The 91 shorts of the kit database are between two named nets, one of them
new or rerouted. The cleanup's reach of a micron took in 3,407 nets
(3,095 of them without guides); the cells that the markers' boxes touch
carry 271 nets (104 without guides).

3 Round changes
===============

Commit ``e98a4ec`` changed the round in ``flow/eco_round.tcl``:

* After the design and setup repair, the nets that the repairs changed or
  made get a lumped capacitance (0.2 fF/um of their pins' half-perimeter)
  from ``flow/eco_lumped.tcl``. ``flow/eco_spef_merge.py`` puts them into
  sign-off's SPEF of each corner, which is read again, and setup is
  repaired once more. The merge has planted cases in ``make check-cases``.
* Port nets are closed to the hold repair, which keeps a 40 ps setup
  margin.
* Clock nets are no longer rerouted as neighbours.
* The cleanup's first pass takes the cells that a marker's box touches,
  the second a micron around it.

On eco-2's fix round database, the kit round's repair at this commit
(stopped at its saved global route) read::

  eco: 732 nets changed or made by the repairs, 732 of them with lumped parasitics
  eco: 3738 port nets closed to the hold repair, setup margin 40 ps
  [INFO RSZ-0046] Found 961 endpoints with hold violations.
  worst slack max 22.0
  worst slack min 8.0
  eco: 1194 new cells, 10 resized or moved, 7 Vt swaps in place
  eco: 419 neighbour nets added, 2758 nets to reroute

The kit round of run eco-3 had 2,868 nets to reroute.

4 Clean-checkout build at e98a4ec
=================================

The build of run eco-3, section 2, checked out at ``e98a4ec``, ran
``make signoff FLOW_THREADS=8 JOBS=8``. Synthesis to sign-off's extraction
of the first finished database were up to date. After the fix round's
first stop it was checked out at ``ea3961c`` and ran ``make final``, to be
followed by the pre-update sign-off and own checks ahead of ``make eco``.

4.1 Closure round
-----------------

The closure round on the first finished database with its sign-off
parasitics (3,922 s, 30.8 GB peak in detailed routing)::

  worst slack max -112.5
  worst slack min -25.2
  clock_vt: 1774 clock cells swapped to SLVT, 0 already SLVT, 0 back to LVT
  [INFO RSZ-0038] Inserted 533 buffers in 460 nets.
  worst slack max 21.9
  eco: 986 nets changed or made by the repairs, 986 of them with lumped parasitics
  worst slack min -20.8
  worst slack max 20.2
  [INFO RSZ-0046] Found 2245 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2056 hold buffers.
  worst slack min 5.0
  eco: 2589 new cells, 8 resized or moved, 1784 Vt swaps in place
  eco: full routing: 99150 nets lose their wires, 0 trunk layer rules back to default width
  [INFO DRT-0199]   Number of violations = 56654.
  [INFO DRT-0199]   Number of violations = 0.
  eco: detailed routing (full) took 3576 s

Legalization moved cells by at most 19.1 um. Routing ended with no
violation after its eighth iteration, so both cleanup passes found nothing
to do.

4.2 Margin step and fix round
-----------------------------

The margin step timed the closure round's database with the kit update's
raised M2 to M5 rules at SS and the stock rules at FF, and swapped Vt only::

  margin: slow setup before: WNS -76.1 ps, TNS -882.2 ps, 68 endpoints failing
  margin: fast hold before:  WNS -6.7 ps, TNS -333.0 ps, 149 endpoints failing
  margin: 52 Vt swaps, SLVT 1.98% of the cells before, 2.02% after
  margin: slow setup after:  WNS 20.2 ps, TNS 0.0 ps, 0 endpoints failing

The fix round on the finished database and its sign-off parasitics::

  worst slack max 48.7
  worst slack min -6.7
  [INFO RSZ-0038] Inserted 42 buffers in 99 nets.
  eco: 82 nets changed or made by the repairs, 82 of them with lumped parasitics
  [INFO RSZ-0046] Found 1089 endpoints with hold violations.
  worst slack max 45.4
  worst slack min 8.0
  eco: 997 new cells, 111 resized or moved, 0 Vt swaps in place
  eco: 8262 neighbour nets added, 10435 nets to reroute

The incremental routing of the 10,435 nets stopped in its first iteration
after 771 s, on a pin of an untouched flop::

  [ERROR DRT-1231] Pin u_tag_lookup.a3_tags\[7\]$_DFF_P_/SE does not have access point
  eco: detailed routing (incremental) stopped after 771 s: DRT-1231

The recipe then began the round again with a full routing, which was
stopped: a full routing moves every net whose parasitics the hold repair
had read, and the closure round's full routing had left 149 hold endpoints
at FF. Commit ``ea3961c`` makes the fix and kit rounds retry first, as
`signoff help closing` advises: ``flow/eco_retry_nets.py`` adds every net
of each stopping pin's instance to the router report that the round reads
(four nets here, the scan enable's among them), and the round runs again
in a new session, twice at most, before it routes in full.

At ``ea3961c`` the first try stopped again on the same pin (784 s). The
first retry, with the flop's four nets added (10,439 nets), passed that
point and ended its first two iterations with 55,476 and 3,000
violations, then stopped in the third on another untouched flop, the pin
on which run eco-3's second fix round had stopped too::

  [ERROR DRT-1231] Pin g_bank\[2\].u_bank.g_slice\[0\].slice_data\[55\]$_DFF_P_/D does not have access point
  eco: detailed routing (incremental) stopped after 2033 s: DRT-1231

The second retry (eight nets added, 10,442 nets) stopped in its third
iteration too, after 2,220 s, on two more untouched flops::

  [INFO DRT-0199]   Number of violations = 55696.
  [INFO DRT-0199]   Number of violations = 3066.
  [ERROR DRT-1231] Pin g_bank\[3\].u_bank.g_slice\[1\].slice_data\[26\]$_DFF_P_/SI does not have access point
  [ERROR DRT-1231] Pin u_writeback_unit.g_row\[0\].data\[283\]$_DFF_P_/D does not have access point

The recipe then began the full routing. On the second retry's global-route
database, the net of ``slice_data[26]/SI`` (``_008897_``, five pins) had
its wires and no guides, and no cell within 2 um of its flop in the same or
a touching row was new or changed. ``data[283]`` has a new delay cell
(``hold59435``) in the row above. The stopping pins are therefore not
where the round changed cells: they belong to untouched nets that the
router rips up in its repair iterations, and each try finds others.

=============  =========  ======  ================================================
Try            Nets       Time    End
=============  =========  ======  ================================================
first          10,435     784 s   DRT-1231 in iteration 0, ``a3_tags[7]/SE``
retry 1        10,439     2,033   DRT-1231 in iteration 2, ``slice_data[55]/D``
retry 2        10,442     2,220   DRT-1231 in iteration 2, two pins
full           every net  3,603   0 violations after iteration 7
=============  =========  ======  ================================================

The full routing in a new session (3,953 s for the round, 31.0 GB peak)
ended clean::

  [INFO DRT-0199]   Number of violations = 56567.
  [INFO DRT-0199]   Number of violations = 9843.
  [INFO DRT-0199]   Number of violations = 0.
  eco: detailed routing (full) took 3603 s
  eco: 119305 nets have new wires, 0 of them untouched by the edits

Its database (picture ``eco-4.png``, drawn from ``eco_4_route.odb``) went
through the finishing steps (450 s, ``make final`` done after 10,552 s).
Its sign-off was started and stopped at the landing, so it has no sign-off
figures yet. Every net
has moved since the fix round's hold repair read the closure round's
parasitics, so its hold at FF is the first figure to read.

.. image:: eco-4.png

5 Kit round without neighbours
==============================

Commit ``e1b1788`` clears the input database's guides in
``eco/kit_edits.tcl``, so that the kit round adds no neighbour nets and
reroutes only what it touches. The kit round at that commit on eco-2's fix
round database, stopped at its saved global route::

  kit_edits: guides cleared on 1867 nets
  eco: 1194 new cells, 10 resized or moved, 7 Vt swaps in place
  eco: 0 neighbour nets added, 2339 nets to reroute
  eco: 21 nets lost their wires in the global router, 2360 nets to reroute
  eco: 94 touched nets without guides routed globally

Its detailed routing has not run. The database of the clean-checkout build
will hold guides on every net after its full routing, where the old rule
would have added thousands of neighbours.
