==========
Flow runs
==========

1 Runs
======

Every run of the flow that decided something is listed below, with its
record. Timing is at SS (0.63 V, 100 C) with the SDC's derates, ideal clocks
and placement parasitics unless the record says otherwise. Hold, overflow and
DRC are given once the run reaches the clock tree, global route and detailed
route.

=======  ===========  ===============  =========  ===========  ====  ========  ===========  =======  ==========
Run      RTL commit   Stage reached    WNS (ps)   TNS (ns)     Hold  Overflow  DRC          Cells    Area (um2)
=======  ===========  ===============  =========  ===========  ====  ========  ===========  =======  ==========
place-1  pre-d1b6135  detailed place   -730       -3,815 [1]_  n/a   n/a       n/a          127,769  17,399
place-2  ac62d6e      detailed place   -533       -298         n/a   n/a       n/a          110,883  16,193
place-3  d70d1fc      detailed place   -326       -137         n/a   n/a       n/a          109,218  16,076
place-4  0675679      detailed place   -136       -190         n/a   n/a       n/a          107,997  16,082
place-5  cc0ce97      detailed place   +21        0            n/a   n/a       n/a          104,192  15,420
route-1  0675679      global route     -48 [2]_   n/a          -118  0         n/a          n/a      n/a
pass-1   cc0ce97      detail route     +21 [3]_   n/a          -67   57 [4]_   57,473 [5]_  129,700  17,544
pass-2   7b94ab9      sign-off         -79 [6]_   -5.0         -44   0         2 [7]_       115,290  16,843
eco-1    7b94ab9      ECO route [8]_   n/a        n/a          n/a   n/a       129,093      n/a      n/a
pass-3   4317109      sign-off [9]_    -112       -3.1         -20   0         181 [10]_    111,778  16,641
eco-2    4317109      sign-off [11]_   +58        0            -7    n/a       0            113,895  16,856
eco-2 f  4317109      sign-off [12]_   +51        0            -4    n/a       2 [13]_      n/a      n/a
eco-3 f  4317109      ECO route [14]_  n/a        n/a          n/a   n/a       6,051        n/a      n/a
eco-3 k  4317109      sign-off [15]_   -117       -1.3         -11   n/a       100 [16]_    n/a      16,986
eco-4 c  4317109      ECO route [17]_  +20 [18]_  0            +5    n/a       0            n/a      n/a
eco-4 f  4317109      ECO route [19]_  +45 [18]_  0            +8    n/a       0            n/a      n/a
eco-5 f  4317109      sign-off [20]_   +25        0            +5    n/a       0            115,357  16,988
eco-5 k  4317109      sign-off [21]_   +1         0            +8    n/a       0            n/a      17,002
eco-6 k  4317109      sign-off [22]_   +1         0            +8    n/a       0            115,502  17,002
spare-1  4317109      sign-off [23]_   +1         0            +7    n/a       0            118,445  17,323
meco-1a  rev2 [24]_   sign-off [25]_   -22        0.0          -6    n/a       0            118,445  17,323
meco-1b  rev2 [24]_   sign-off [26]_   +0         0            +7    n/a       0            118,445  17,323
meco-2   rev2 [24]_   sign-off [27]_   +1         0            +7    n/a       0            118,445  17,323
lay-1    c237b0e      sign-off [28]_   -75        -6.5         -27   0         0            112,907  16,818
lay-2    c237b0e      ECO route [29]_  +22 [18]_  0            +5    0         0            n/a      n/a
lay-3    51d6ead      sign-off [30]_   -69        -0.9         -28   0         0            n/a      n/a
lay-3 c  51d6ead      ECO route [31]_  +21 [18]_  0            +5    n/a       0            n/a      n/a
lay-4 c  51d6ead      sign-off [32]_   +47        0            +7    0         0            116,877  17,215
lay-4 f  51d6ead      sign-off [33]_   +49        0            +6    n/a       0            116,931  17,221
lay-5    51d6ead      sign-off [34]_   +38        0            +7    0         0            117,600  17,288
=======  ===========  ===============  =========  ===========  ====  ========  ===========  =======  ==========

Cells and area are the placed standard cells, taps and fill aside.

.. [1] With the reset ports left out of the analysis, so that the A3 paths
   could be read behind the reset paths.
.. [2] Flow estimate with global-route parasitics at SS and FF, before the
   repair at global route was stopped.
.. [3] Flow estimate after the repair that follows the clock tree, with
   placement parasitics. Hold is the same estimate at SS and FF.
.. [4] Global routing stopped with GRT-0116. Cells and area are after the
   clock tree.
.. [5] Violations after the first of 20 iterations, when the run was
   stopped.
.. [6] Sign-off's figures at SS on the routed and extracted database; hold
   is the worst of SS and FF. Cells and area are the final standard cells.
.. [7] Router violations 0; sign-off's DRC deck found 2 V1.S.2 markers on
   157 of 782 windows.
.. [8] The routed ECO round on pass-2's final database, stopped in its
   detailed routing. DRC is the router's count after its first iteration
   in the attempt with the most nets.
.. [9] Sign-off of the detailed-routed database; its ECO round stopped
   twice on DRT-1231 and was ended. Hold is the worst of SS and FF.
.. [10] Router violations, all Rect Only or spacing on the clock trunk.
.. [11] Pass-3's routed database after the closure round (every net routed
   anew) and the margin step; sign-off of the finished database. Hold is the
   worst of SS, TT and FF. Cells are those of the own cell-mix check.
.. [12] The fix round on eco-2's database, rerouting 1,867 nets.
.. [13] Two M2 shorts, which LVS also reports.
.. [14] Second fix round on eco-2's closure database; its incremental
   routing stopped on DRT-1231 and the full routing in the same session
   kept the stopped routing's 6,051 markers. No database was saved.
.. [15] Kit-update round on eco-2's fix round database, routing ended after
   iteration 10; sign-off of ``signoff/ctx_cache_eco.toml``.
.. [16] Router markers, 91 of them shorts.
.. [17] Closure round of the clean-checkout build (commit ``e98a4ec``),
   every net routed anew.
.. [18] Flow estimate after the round's repair, on sign-off's parasitics
   with lumped parasitics on the repaired nets; hold at FF.
.. [19] Fix round of the same build (commit ``ea3961c``). Three
   incremental routings stopped on DRT-1231, and the full routing ended
   with no violation.
.. [20] The same fix round database after the Vt step (commit
   ``97b924f``): SIGNOFF PASS for ``signoff/ctx_cache.toml``. Hold is the
   worst of SS, TT and FF; cells are those of the own cell-mix check.
.. [21] Kit round on eco-5 f, its cleanup and the move step (commit
   ``bf6d9d9``); sign-off of ``signoff/ctx_cache_eco.toml`` fails on one
   slew pin (0.3208 ns against 0.32 ns at SS).
.. [22] Slew step on eco-5 k (commit ``f170194``, three Vt swaps, no wire
   moved): SIGNOFF PASS for ``signoff/ctx_cache_eco.toml``, also in the
   release run of ``make signoff`` at ``555a07f``. Hold is the worst of SS,
   TT and FF; cells are those of the own cell-mix check.
.. [23] Spare round and fix round on eco-6 k (flow variants ``sparer``
   and ``sparefix``, 2,926 spare cells): SIGNOFF PASS for
   ``signoff/ctx_cache_spare.toml`` at ``230c3c1``. The spare round's
   routing had left 783 markers, which the fix round cleared. Cells are
   sign-off's placed cells.
.. [24] The RTL of commit ``4317109`` with the release 1.1 revision
   (``eco/rev2/rev2.patch``).
.. [25] Metal-only ECO on spare-1, first mapping (``663c6d1``): SIGNOFF
   FAIL for ``signoff/ctx_cache_meco.toml``, setup -21.9 ps on 2 endpoints
   (TNS -0.023 ns) and hold at FF -5.6 ps; 164 spares used, 0 cells added,
   moved, removed or resized.
.. [26] Second mapping (``82c915b``, ``860dfa1``): slack met (+0.2 ps at
   SS, the database's own path), SIGNOFF FAIL on the slew of one patch net
   at SS (0.3244 ns against 0.32 ns); 161 spares used.
.. [27] Third mapping (``b6f581d``: the gate before an added register's
   D at its flop, ``BUFx4`` repeaters on patch wires over 80 um): SIGNOFF
   PASS for ``signoff/ctx_cache_meco.toml``, setup +0.8 ps at SS (the
   database's own path), worst slew 0.3184 ns at SS; 165 spares used, 0
   cells added, moved, removed or resized.

.. [28] The design of ``c237b0e`` (same-edge order across the engines,
   ``CTX_BASE`` out of the control reset, ``scan_en`` free in shift mode,
   die of 226.800 x 340.200 um) laid out anew from synthesis to the first
   routed database, and its sign-off timing before the closure round:
   setup and hold as in the table at SS and FF in func mode; shift mode
   misses setup at SS by 86 ps on ``scan_en``, which global placement had
   buffered as a 4.9 ns chain. Cells exclude fill, decaps and taps.
.. [29] The design of ``c237b0e`` with the ``scan_en`` tree of ``375461b``:
   closure round on the first routed database, every net routed anew (0
   markers). Stopped there, because ``51d6ead`` changes the RTL.
.. [30] The design of ``51d6ead`` (a read also waits for a held update of
   its engine) laid out anew from synthesis to the first routed database,
   and its sign-off timing before the closure round, as for lay-1. Shift
   mode meets setup at SS (+3,839.7 ps on ``scan_en``). Cells and area were
   not counted.
.. [31] Closure round of run lay-3 (flow of ``7bba579``): every net routed
   anew, 0 markers after six iterations. Its fix round started on
   sign-off's parasitics of the round's database (+44.3 ps setup, -1.3 ps
   hold in the round's session) and routes in full from ``6e19326``.
.. [32] Run lay-4: the design of ``51d6ead`` laid out again from synthesis
   in an empty build folder (the same figures as lay-3 through detailed
   routing), closure round with hold repaired to 12 ps (``f508bf8``), and
   sign-off of the round's database: slack met at every corner and mode
   (hold +6.6 ps at FF); ``electrical`` failed (279 pins over the slew limit
   at SS) and ``ir`` failed (VSS 2.0179%); ``clocks`` was stopped
   unfinished. Cells and area are ``scripts/cell_mix.py``'s count.
.. [33] The fix round of run lay-4 on the closure round's database (flow of
   ``f508bf8``): every net routed anew, 0 markers; sign-off of the
   pre-update final database: slack met at every corner and mode (hold
   +6.0 ps at FF); ``electrical`` failed (4 pins over the slew limit at SS,
   0.3406 ns) and ``ir`` failed (VSS 2.016%). Cells and area are
   ``scripts/cell_mix.py``'s count.
.. [34] Run lay-5: the design of ``51d6ead`` from synthesis with the trunk
   buffers on the M5 straps and the closure round's second design repair
   (``a92d060``), closure round, margin and slew steps, no fix round;
   SIGNOFF PASS for the pre-update final database, recorded in
   ``runs/signoff.csv``. Cells are ``scripts/cell_mix.py``'s count, area
   sign-off's cell area.

2 Records
=========

The record of each run is a file of the run's name in this folder:
``place-1.rst`` to ``place-5.rst``, ``route-1.rst``, ``pass-1.rst``,
``pass-2.rst``, ``eco-1.rst``, ``pass-3.rst``, ``eco-2.rst``, which
also holds the fix round (row eco-2 f) and the kit round's first tries, and
``eco-3.rst`` (second fix round, kit round and views), ``eco-4.rst``
(causes of the kit round's misses and the clean-checkout build), and
``eco-5.rst`` (the pre-update database signed off, the kit round, its move
step and its sign-off), ``eco-6.rst`` (the slew step, the kit-update
database signed off, and the release run), and ``spare-1.rst`` (the spare
database and the metal-only trials of release 1.1), ``meco-1.rst``
(the first two routed metal-only ECOs of release 1.1), ``meco-2.rst``
(the third, signed off), ``rel-1.rst`` (the release rebuild of 1.1
from an empty build folder, ended after the pre-update database), and
``lay-1.rst`` (the design of ``c237b0e`` laid out anew, to the first
routed database), and ``lay-2.rst`` (the same with the ``scan_en`` tree of
``375461b``, to the closure round), ``lay-3.rst`` (the design of
``51d6ead`` laid out anew, to the closure round), ``lay-4.rst`` (the same
again from synthesis, closure round at 12 ps of hold, its sign-off and the
fix round), ``order-1.rst`` (hand mutants of the
same-edge order against the bench's run ``order``), ``order-2.rst``
(hand mutants of the read's wait for a held update), and ``resets-1.rst``
(a ``CTX_BASE`` write abandoned by a control reset).
