==================================================================
Run eco-6: slew step on the kit-update database, release run 1.0
==================================================================

1 Run
=====

This run takes the kit-update database of run eco-5 (one slew pin over
its limit at SS) through a new slew step, signs it off, and then runs the
release: one ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of the release commit, and the views of both databases. The
build folder is the clean-checkout build of runs eco-4 and eco-5, in
which each flow stage is redone only when the content of its inputs
changes. The flow steps and sign-offs ran on eight threads
(``FLOW_THREADS=8``, ``-j 8``); no routing ran in this run.

2 The slew step
===============

Run eco-5's kit-update sign-off failed on one pin, ``_092100_/C1``, at
0.3208 ns against the Liberty limit of 0.32 ns at SS, at the far end of
the 182 um net ``net40675`` from ``place40678`` (``BUFx5``, RVT) to three
``OA222x2`` inputs. The kit round did not touch the net. Its log shows
why the round's design repair left it: the second ``repair_design`` of
the round found 8 slew violations at its 10% margin and changed no cell
for them (0 resized, 0 buffers), and it warned that it reads wire-load
models for the nets it changes (EST-0027). Which 8 pins it counted is not
printed, so that this pin was among them was not shown.

The new step (commit ``f170194``, ``flow/eco_slew.tcl``, stage
``kit-slew`` in ``eco/eco.mk``, flow variant ``kits``) runs after the move
step, on the routed database:

* ``scripts/cap_whatif.tcl`` extracts the moved database with the kit
  update's raised M2 to M5 rules; on that SPEF it read the same worst
  setup at SS as sign-off, +1.4 ps on ``tx_wr_handle[8]``;
* every cell pin over the Liberty limit less 5% (304 ps) at slow is
  listed from ``report_check_types``, whose every line is parsed or the
  step stops (a limit of 0.001 ps first shows that the report's text is
  caught);
* each such pin's driver is swapped to the next faster Vt of the same
  footprint, R to L, then L to SL, keeping a swap only if it lowers the
  pin's slew and leaves the worst setup at slow and hold at fast no lower
  than before (floors 0 and 2 ps);
* ``flow/eco_margin_apply.py``, unchanged, carries the swaps onto the
  routed database, so no wire moves.

Its log (314 s for the stage, 113 s for the swaps)::

  slew: worst setup at slow 18.7 ps, worst hold at fast 8.0 ps before
  slew: 4 cell pins over 304.0 ps at slow (5.0% under 320 ps)
  slew: place40678 BUFx5_ASAP7_75t_R to BUFx5_ASAP7_75t_L: _092100_/C1 320.8 to 304.8 ps, setup 18.7 ps, hold 8.0 ps
  slew: place40678 BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL: _092100_/C1 304.8 to 295.6 ps, setup 18.7 ps, hold 8.0 ps
  slew: wire49438 BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_L: _093232_/A1 313.7 to 309.2 ps, setup 18.7 ps, hold 8.0 ps
  slew: wire49438 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL: _093232_/A1 309.2 to 306.2 ps, setup 18.7 ps, hold 8.0 ps
  slew: load_slew49347 BUFx24_ASAP7_75t_R to BUFx24_ASAP7_75t_L: wire49345/A 309.4 to 308.4 ps, setup 18.7 ps, hold 8.0 ps
  slew: load_slew49347 BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL: wire49345/A 308.4 to 307.4 ps, setup 18.7 ps, hold 8.0 ps
  slew: not mended: _093232_/A1 306.2 ps
  slew: not mended: _092048_/A1 306.2 ps
  slew: not mended: wire49345/A 307.4 ps
  slew: 3 Vt swaps, 3 cell pins over 304.0 ps left, step done in 113 s
  margin_apply: 3 Vt swaps applied, 119450 routed nets keep their wires

The flow reads 320.8 ps on the pin before the step, as sign-off did. Three
pins stay between 304 and 320 ps: their drivers are already the widest
buffers, and the wire's own delay sets their slew. The finishing steps
then took 417 s.

3 Sign-off of the kit-update database
=====================================

``signoff run signoff/ctx_cache_eco.toml --record -j 8`` at ``f170194``
(about 35 minutes, 19.4 GB peak) failed only on the pending row, which
nothing failed under any more::

  PASS  frozen       4 of 4 items passed, 332 s
  FAIL  electrical   13 of 14 items passed, 458 s
          fail pending/*: nothing fails under the pending row ctx_cache_eco:electrical:*: remove the row
  PASS  slack        36 of 36 items passed, 462 s
  PASS  lvs          7 of 7 items passed, 489 s
  PASS  ir           2 of 2 items passed, 1106 s
  PASS  routing      5 of 5 items passed, 1296 s
  PASS  drc          3 of 3 items passed, 1625 s
  SIGNOFF FAIL ctx_cache_eco (not signed off): 27 passed; failed: electrical

The electrical items::

  slew/func/SS         0 pins over; worst _093232_/A1 0.3062 ns (at most 0.32)
  slew/func/TT         0 pins over; worst _093232_/A1 0.3027 ns (at most 0.32)
  slew/func/FF         0 pins over; worst wire49345/A 0.3074 ns (at most 0.32)
  capacitance/func/SS  0 pins over; worst wire56749/Y 18.34 fF (at most 23.04)

The row was removed (commit ``4bb3c72``), and ``signoff/pending`` is
empty. Everything else is as in run eco-5: setup +1.4 ps at SS, hold
+22.3, +14.9 and +8.0 ps at SS, TT and FF, IR 1.968% on VDD, power
127.0 mW, 0 router violations, shorts and opens, LVS pass, DRC deck 0
markers, frozen outline, pins, pin order and logic unchanged. The changed
share rose from 0.1671% to 0.1697% with the three swaps (sign-off's
``frozen`` figures: 145 cells added, 42 resized, 9 moved).

.. image:: eco-6.png

*The kit-update final database after the slew step, drawn by
``scripts/layout_image.py``: standard cells as a density map, fill and
taps left out, macros in blue, pins in red. It is the same as run eco-5's
pre-update picture but for the kit round's 145 new cells.*

4 Release run
=============

The release commit is ``555a07f``. It was checked out anew beside the
project's working tree, with ``build/`` linked to the build folder of the
clean-checkout build, and ``make signoff SIGNOFF_FLAGS=--release`` ran
there (exit status 0). ``--release`` applies the release bars, fails on
any open item, and compares the main figures with ``runs/signoff.csv``
(sign-off refuses to record a release run, so the first try, with
``--record`` beside it, stopped at once with SIGNOFF ERROR and was
rerun as below).

Every flow stage was up to date by the content of its inputs, from
``synth`` to ``kit-finish``, so the run built nothing and ran both
sign-offs and every own script::

  flow: synth is up to date
  ...
  flow: kit-slew is up to date
  flow: kit-finish is up to date

``signoff run signoff/ctx_cache.toml --release -j 8`` (2,521 s)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  electrical   13 of 13 items passed, 624 s
  PASS  slack        36 of 36 items passed, 633 s
  PASS  ir           2 of 2 items passed, 1160 s
  PASS  drc          3 of 3 items passed, 1838 s
  PASS  clocks       16 of 16 items passed, 2518 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=125.99 period_ns=1.25 setup_slack_ns=0.025107 hold_slack_ns=0.004905 ...
  SIGNOFF PASS ctx_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/ctx_cache_eco.toml --release -j 8`` (2,297 s)::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 394 s
  PASS  electrical   13 of 13 items passed, 539 s
  PASS  slack        36 of 36 items passed, 549 s
  PASS  ir           2 of 2 items passed, 1147 s
  PASS  drc          3 of 3 items passed, 1866 s
  PASS  clocks       16 of 16 items passed, 2292 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... power_mw=127 period_ns=1.25 setup_slack_ns=0.001398 hold_slack_ns=0.007978 ... eco_changed_cells_pct=0.16969
  SIGNOFF PASS ctx_cache_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock group compared ``signoff/ctx_cache.limits.toml`` with the locked
limits; the record group found every main figure within 2% of
``runs/signoff.csv``. The groups not applicable are: frozen (the
pre-update configuration freezes nothing), antenna (the kit has no
antenna rules), rebuilt (no view is committed), levels (no hardened
block) and faults (none listed).

5 Own scripts in the release run
================================

On the pre-update database (``make -k own-checks``), the same figures as
in run eco-5::

  PASS  all 19643 flops are on a chain
  scan_shift: 0 failures in 389 s
  reset_xsim: 0 failures over edges 9 to 41, 33 s
  PASS  core_clk insertion 329.9 ps at u_fetch_tracker.pair_conn[70]$_DFFE_PP_/CLK, limit 350 ps
  PASS  core_clk skew 57.2 ps, earliest 272.6 ps at u_rx_read_port.g_entry[2].stored[68]$_DFF_P_/CLK, limit 80 ps
  PASS  ctl_clk insertion 307.1 ps at u_control_regs.cfg_ctx_base[42]$_SDFFE_PN0P_/CLK, limit 420 ps
  PASS  ctl_clk skew 63.7 ps, earliest 243.4 ps at u_control_regs.s_axil_rdata[7]$_DFFE_PP_/CLK, limit 80 ps
  PASS  SLVT 1.92% of cells (2211 of 115357), limit 25.0%
  PASS  setup WNS 2.6 ps, TNS 0.0 ps, 0 endpoints failing at SS
  PASS  hold WNS 4.2 ps, TNS 0.0 ps, 0 endpoints failing at FF
  PASS  clock-pin slew 50.2 ps at TT on 19661 pins, worst at u_rx_read_port.g_entry[0].stored[508]$_DFF_P_/CLK, limit 60 ps

The last three lines are the kit-update what-if (M2 to M5 capacitance
15% up); its planted case (``check-cases-margin``, a tight SDC) failed
as it must. On the kit-update database (``make -k own-checks-kit``)::

  PASS  all 19643 flops are on a chain
  scan_shift: 0 failures in 379 s
  reset_xsim: 0 failures over edges 9 to 41, 35 s
  PASS  core_clk insertion 341.0 ps at u_fetch_tracker.pair_conn[70]$_DFFE_PP_/CLK, limit 350 ps
  PASS  core_clk skew 60.4 ps, earliest 280.6 ps at u_rx_read_port.g_entry[2].stored[68]$_DFF_P_/CLK, limit 80 ps
  PASS  ctl_clk insertion 316.9 ps at u_control_regs.cfg_ctx_base[42]$_SDFFE_PN0P_/CLK, limit 420 ps
  PASS  ctl_clk skew 68.9 ps, earliest 248.1 ps at u_control_regs.s_axil_rdata[7]$_DFFE_PP_/CLK, limit 80 ps
  INFO  utilization 32.87%: 17001.7 um2 of counted cells over 74920.2 um2 of core less 23194.0 um2 of macros
  PASS  SLVT 1.89% of cells (2186 of 115502), limit 25.0%
  PASS  die and core outline unchanged
  PASS  3742 pins unchanged
  PASS  18 macros unchanged
  PASS  0 banned instances in 6_final.odb
  PASS  187 of 115357 instances changed beyond the banned ones (0.16%, limit 5%)
  INFO  signal nets of 6_final.odb: 119348; wires unchanged 119058, wires changed 290, removed 0, added 145
  eco_compare: 0 failures

The clock lines are at SS in mode func; the script ran at every corner
and mode. The change list (``build/eco/eco_changes.rst``) counts 0 banned
masters replaced, 3 Vt swaps, 39 resized or re-mastered, 145 added, 0
removed and 0 moved instances.

6 Views
=======

``make views`` at ``555a07f`` built the views of both databases, one after
the other, from the release run's sign-off parasitics (14 min 48 s on
three threads, 2.3 GB peak), and every read-back passed. The pre-update
views read the figures of run eco-5 (SS model insertion 234.4 to
303.8 ps on ``core_clk``, worst clock-to-output 903.2 ps at SS). The
kit-update views::

  INFO  netlist linked: 115520 instances, 18 macros
  INFO  abstract size: 228.096 x 339.12 um
  INFO  core_clk insertion min 242.0 ps
  INFO  core_clk insertion max 314.3 ps
  INFO  ctl_clk insertion min 224.5 ps
  INFO  ctl_clk insertion max 296.0 ps
  INFO  worst clock-to-output 943.0 ps over 3608 outputs
  PASS  FF worst clock-to-output 584.0 ps is below SS's 943.0 ps

``doc/integration.rst`` section 6.6 gives the kit-update figures.

7 The ECO, before and after
===========================

==========================  ======================  ======================
Figure                      Pre-update database     Kit-update database
==========================  ======================  ======================
Banned instances            0 (none in the          0
                            pre-update netlist)
Changed beyond the banned   n/a                     187 of 115,357
                                                    (0.16%; sign-off
                                                    0.1697%)
WNS, TNS at SS              +25.1 ps, 0             +1.4 ps, 0
Hold at SS, TT, FF          +22.6, +13.2, +4.9 ps   +22.3, +14.9, +8.0 ps
Slew pins over at SS        0                       0 (worst 0.3062 ns)
IR drop VDD, VSS            1.935%, 1.929%          1.968%, 1.961%
Power at SS                 126.0 mW                127.0 mW
Sign-off                    PASS (--release)        PASS (--release)
==========================  ======================  ======================

The ECO's run time from the signed-off pre-update database, from the
build folder's stage times: extraction with the raised rules (451 s), the
kit round with its two cleanup passes (6,013 s) and the move step
(3,409 s) in run eco-5, and the slew step (314 s) and finishing steps
(417 s) here: 10,604 s, about 2 hours 57 minutes of flow on eight
threads.

8 What is left
==============

* Setup at SS on the kit-update database is met by 1.4 ps, and three of
  its pins are 0.304 to 0.308 ns of slew against 0.32 ns.
* ``cleanup_nets`` in ``flow/eco_markers.tcl`` and ``flow/eco_move.tcl``
  drop the backslashes of escaped net names, and the rounds'
  ``nets have new wires`` line counts every net; both files are hashed by
  every round, so a fix reruns them.
* The release run reused every flow stage of the build folder; a rebuild
  from an empty build folder at one commit has not been run.
