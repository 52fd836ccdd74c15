===================================
Context staging cache design review
===================================

1 Findings
==========

The architecture was reviewed against the requirements before any design
work, by working concrete cases through it. The cases covered ordinary
operation, limits, errors and resets, and the area, pin, timing and power
budgets. Each finding was shown with a failing case, and the architecture was
fixed before the RTL was written. Later changes to the architecture were
reviewed the same way, which gave the cases N1 to N6. The plan of release
1.1 (spare cells in the tape-out database and a functional change made in
the metal layers on them) was reviewed by reading against the release 1.0
flow and its sign-off configurations, which gave G1, G2 and S1 to S5. The
fixes are part of the Context staging cache specification.

Bench runs are runs of the testbench with ``+test=NAME``. The Murphi models
are run by ``make model``. "Placed timing at SS" is the flow run through
placement, and "floorplan check" is ``scripts/check_floorplan.py``.

The findings, their fixes and the runs that cover them are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - A claim of way 2 for Y writes its tag two cycles after A3. An acquire of
       the evicted X that reads the set in between hits way 2, finds it
       FILLING, and is answered with Y's slot. A second claim in the set can
       also write back a stale word and restore an evicted tag.
     - high
     - The tag write is registered out of A3 and issued in A4, taking that
       cycle's A1 slot. The last two claims are applied to the hit decision in
       A2 and A3 and merged into the written word.
     - ``+test=review``, cycle-level model (claims at distance one and two)
   * - O2
     - A fill completes in the same cycle as an acquire of that connection
       reads FILLING in A3. The acquire takes a reference and waits for a
       change to VALID that has already happened, so it is never answered and
       the slot is never freed. Same-cycle updates of one slot also lose one
       of them.
     - high
     - Fill completion is forwarded into A3, a waiting acquire is answered
       whenever its slot is VALID, and every update of one slot in one cycle
       is merged.
     - ``+test=review``, cycle-level model
   * - O3
     - An acquire of Y finds its slot EVICTING. Taken as a hit it returns old
       rows, and taken as a miss it claims a second way.
     - medium
     - EVICTING is treated as FILLING. A hint is dropped, and an acquire takes
       a reference and is answered when the slot is VALID.
     - ``+test=review``
   * - L1
     - Row 1 of a hinted fetch returns SLVERR first, the slot goes INVALID and
       is claimed for Z, and row 0 of the old fetch then lands in Z's slot.
     - high
     - A slot leaves FILLING only after both tracker entries have returned.
       A failed fetch then returns the slot to INVALID with its references
       dropped, and every acquire that held one is answered with an error.
     - ``+test=review``, ``+test=errors``
   * - L2
     - TX holds every way of a set and sends more acquires to it than its
       replay queue holds, then releases one way. The release is stuck behind
       the blocked acquire, and the port deadlocks. A saturated count does
       the same.
     - high
     - Releases have their own channel, held only behind the same engine's
       earlier requests.
     - ``+test=review``, ``+test=saturate``
   * - L3
     - A core reset with reads outstanding and a write burst half sent leaves
       the burst broken on the shared host fabric, and an old R beat lands in
       the first new fetch.
     - high
     - The host interface keeps its state through a core reset alone,
       completes a started burst, discards old responses and reuses no ID
       until its response has returned.
     - ``+test=resets``
   * - L4
     - A write-back of X ends with SLVERR, its entry is retired, and the next
       acquire of X refetches the older host copy without an error.
     - medium
     - The entry is kept, marked failed. Every acquire of X is answered with
       an error until software clears the entry.
     - ``+test=review``, ``+test=errors``
   * - B1
     - Eight macros, four channels and a fixed 25 um gap take 206.8 to
       214.8 um against a core of about 210 um. A 12 um channel gives its 534
       pins only 770 vertical tracks.
     - high
     - Channels of 14 um (897 tracks). The gap and a 2 um side clearance are
       derived from the synthesized width, and north pins that do not fit the
       gap are placed over the north macros on M5 and M7.
     - Floorplan check, and runs pass-1 and pass-2. The frozen floorplan
       has 14.006 um channels, a 29.808 um gap between the banks of a row and
       a 2.052 um side clearance. In pass-1 global routing overflowed over
       the innermost macros of banks 2 and 3, on data running from the
       inner channels to logic in the south gap. With soft placement
       blockages over both gaps, pass-2 routed globally without overflow and
       in detail with no violation left. Closed.
   * - B2
     - Clocks entering on the north edge reach registers about 420 um away.
       The insertion is 347 to 410 ps, and the kit update adds about 16 ps at
       the far sinks.
     - medium
     - Clocks enter at the middle of the west edge (about 370 um to the
       farthest register). The trunk runs on M6 and M7 with LVT buffers, and
       only the last leaf level uses M4 and M5.
     - Floorplan check, for the pin sides of the clocks, and runs pass-1
       and pass-2. The tree builder of pass-1 used 7 to 13 stages (core
       clock 484 to 724 ps, platform wire estimate). Pass-2 builds the core
       clock as a placed H-tree with a leaf buffer or gate copy per register
       group, and reads on the routed SPEF 296 to 422 ps with 126 ps of skew
       on the core clock and 326 to 374 ps with 48 ps on the control clock.
       Pass-3 drives the trunk with ``BUFx24`` at four of six H-tree splits
       and taps at the region centres, and reads at SS on sign-off's SPEF
       309.8 to 367.4 ps with 57.6 ps of skew on the core clock and 282.9 to
       351.5 ps with 68.5 ps on the control clock. Run eco-2 gives the
       clock buffers and clock gates their SLVT masters in the closure
       round, and reads at SS on sign-off's SPEF of that round's database
       276.7 to 329.2 ps with 52.5 ps of skew on the core clock and 241.9
       to 317.3 ps with 75.4 ps on the control clock, within the limits.
       The four trunk buffers of node 2_0 keep LVT for the static drop,
       which did not move the latest register. Met on that database. The
       clean-checkout build of run eco-5 confirms it on the signed-off
       pre-update database: 272.6 to 329.9 ps with 57.2 ps of skew on the
       core clock and 243.4 to 307.1 ps with 63.7 ps on the control clock
       at SS (``scripts/clock_tree.tcl`` on sign-off's SPEF). Closed for
       the pre-update database.
   * - B3
     - A path closed at 40 ps of slack loses about 55 ps to the kit update's
       capacitance alone. Clock-pin slew of 57 ps at TT rises to about 61 ps,
       over the 60 ps bar.
     - medium
     - The pre-update database also holds non-negative setup slack in an SS
       run with M2 to M5 capacitance raised by 15%, and keeps clock-pin slew
       at or under 55 ps at TT. Banning the cells early was not taken,
       because the update is applied by ECO to the database closed with the
       kit as installed.
     - Run pass-2, with ``make own-margin`` on the routed SPEF: SS setup
       with every capacitance raised by 15% is -177.2 ps on 1,090 endpoints,
       against -78.9 ps at sign-off without the rise, and the TT clock-pin
       slew is 147.3 ps on the control clock. Run eco-2 adds a Vt-swap
       step after the closure round, which reads the database extracted
       with the kit update's rules. Its 60 swaps took the what-if's SS
       setup from -48.6 ps to +20.5 ps (``make own-margin``), the TT
       clock-pin slew in the same what-if is 46.4 ps, and FF hold misses by
       9.2 ps on 27 endpoints there. Setup and slew meet the margin, hold
       does not. In run eco-3 the kit round on eco-2's fix round database
       needed only 7 Vt swaps to take the raised-RC setup from +6.8 ps to
       +22.0 ps in the flow's estimate, but its hold repair put a delay
       cell at the ``m_axi_rvalid`` port, and its sign-off reads -116.9 ps
       at SS there. Run eco-4 traced that to the delay cell taking over
       the port's 9.5 fF wire, which the flow had timed on a wire-load
       model; port nets are now closed to the hold repair. In the
       clean-checkout build of run eco-4 the margin step's 52 Vt swaps took
       the what-if's SS setup from -76.1 ps to +20.2 ps. In run eco-5 the
       same swaps on the fix round's routed database (11 swaps) leave the
       signed-off pre-update database +2.6 ps of SS setup and +4.2 ps of
       FF hold in the what-if, and 50.2 ps of TT clock-pin slew
       (``make own-margin``): the margin is met, by little.
       The kit round on it made no Vt swap (61 repair buffers and 84 hold
       buffers), and the kit-update database's sign-off with the raised RC
       reads setup +1.4 ps at SS, hold +8.0 ps at FF and 50.2 ps of TT
       clock-pin slew, with one pin 0.8 ps over the slew limit at SS.
       Run eco-6 adds a slew step after the kit round's move step: three
       Vt swaps of drivers, no wire moved, took that pin from 0.3208 ns
       to 0.2956 ns, and the kit-update database then passed every check
       of ``signoff/ctx_cache_eco.toml`` (worst slew 0.3074 ns at FF,
       setup +1.4 ps at SS, hold +8.0 ps at FF). The margin held, by
       1.4 ps of setup at SS.
   * - N1
     - Asserting ``core_rst_n`` and ``ctl_rst_n`` together cleared the host
       interface while the shared host fabric still held its transactions.
     - high
     - A separate ``host_rst_n`` clears the host interface, and it is asserted
       only with the host fabric's reset. ``core_rst_n`` and ``ctl_rst_n``,
       alone or together, never clear it.
     - ``+test=resets``
   * - N2
     - An engine releases a handle while its own read of that slot still
       waits for the bank. The slot is evicted and refilled, and the read
       returns another connection's rows.
     - high
     - A release also waits until both rows of every earlier read of the same
       engine have been read from the bank.
     - ``+test=newcases``
   * - N3
     - An error response sometimes carried a reference and sometimes did not,
       so an engine could not know whether to release.
     - medium
     - No error response carries a reference. The controller drops the
       references of a failed fetch itself, and an engine never releases
       after an error.
     - ``+test=newcases``
   * - N4
     - A core reset alone left write-back entries whose rows were never read
       into the buffer. Their connections could never be fetched again.
     - high
     - The AW is sent only when both rows are buffered. A core reset deletes
       entries whose rows are not both buffered and empties a half-filled
       buffer.
     - ``+test=newcases``
   * - N5
     - A write-back of X ended with an error while an acquire of X had
       already claimed a slot and waited to fetch X. The acquire was never
       answered.
     - high
     - The waiting fetch is cancelled once its slot is FILLING and ends as a
       failed fetch. Its unissued tracker entries are freed and its acquires
       are answered with an error.
     - ``+test=newcases``
   * - N6
     - Paths between ``core_clk`` and ``ctl_clk`` were timed with no
       allowance for skew between the two clock ports at the block boundary.
     - medium
     - The integration notes limit that skew to 30 ps, and the SDC adds it to
       the uncertainty between the clocks (70 ps setup, 40 ps hold).
     - Placed timing at SS for setup. Run pass-3, before its ECO round:
       hold at FF misses by 19.6 ps on 761 endpoints, among them control
       register paths from ``ctl_clk`` to ``core_clk`` (``command_wb`` to
       ``wb_clear_valid``), where the control leaves arrive 57 ps before the
       core leaves at FF against 40 ps of hold uncertainty. In run eco-2
       the closure round left 23 hold misses at FF (worst -7.3 ps, a scan
       link in the control registers). The fix round left 3 (-3.9 ps to
       0.0 ps, in the TX read port and the fetch tracker), and none of
       them runs between the clocks. On the signed-off pre-update database
       of run eco-5, ``scripts/clock_tree.tcl`` on sign-off's SPEF reads
       the worst hold between the clocks at FF as +8.0 ps from ``ctl_clk``
       to ``core_clk`` (``cfg_ctx_base[55]`` to ``m_axi_awaddr[55]``) and
       +19.0 ps from ``core_clk`` to ``ctl_clk`` (``command_ack`` to
       ``s_axil_bvalid``), and +100.2 ps or more at SS; setup between them
       is +68.9 ps or more at SS. Closed for the pre-update database.
   * - G1
     - The tape-out database (the kit-update database) holds no spare cell,
       so any functional fix after tape-out would remake every layer.
     - high
     - A routed round adds 142 clusters of spare gates, 86 spare scan
       flip-flops and their tie cells to the tape-out database, about 2% of
       the standard-cell area (specification, section 12.1).
     - Run spare-1: SIGNOFF PASS for ``signoff/ctx_cache_spare.toml``
       (0 cells moved, removed or resized), and every own script passed.
   * - G2
     - An R beat whose ID has no read outstanding, or a B response whose ID
       has no write-back waiting, is dropped without a trace, so firmware
       cannot tell that the host misbehaved. It was the one branch that the
       testbench never reached (99.8% branch coverage).
     - medium
     - Release 1.1 sets ``ERROR[3]`` (``host_error``) for such a response
       and reads version 2 in ``ID``. The response is still dropped.
     - ``+test=stray`` and ``+test=host_error`` of the revision's testbench
       (``make check-function-rev2``): 11 runs pass, coverage 1,277 of
       1,277 lines and 506 of 506 branches, mutants 30 of 30 and 20 of 20.
   * - S1
     - The metal-only patch routed by the 1.0 round is resized, buffered
       and swapped by its repairs on the +1.4 ps paths of the tape-out
       database, which fails ``[frozen] base_layers``. Editing the round
       instead changes files that the 1.0 stages hash.
     - high
     - The metal-only step has scripts of its own (``eco/meco_patch.py``,
       ``eco/meco_map.py``, ``eco/meco_route.tcl``): it reconnects spares,
       reroutes only the touched nets, runs no repair, leaves the fill and
       stops on DRT-1231 or a marker left. No 1.0 file changed.
     - ``scripts/meco_compare.py`` and ``[frozen] base_layers`` of
       ``signoff/ctx_cache_meco.toml`` on the routed ECO database. Run
       meco-1: on both routed ECO databases the comparison read 0 cells
       added, removed, resized and moved and 0 shapes changed below V1,
       and ``frozen`` passed its four items (outline, pins, pin order,
       ``base_layers``) with ``cells_added``, ``cells_removed``,
       ``cells_resized`` and ``cells_moved`` all 0.
       Run meco-2: the third mapping's routed database passed sign-off
       (SIGNOFF PASS for ``signoff/ctx_cache_meco.toml``) with the same
       counts (``nets_rerouted`` 298) and 0 shapes changed below V1, and
       every own script passed on it. Closed.
   * - S2
     - ``[frozen] logic`` reports each spare flip-flop as an added register
       and each flop whose scan input now comes from a spare as changed.
     - high
     - ``eco/spare_plan.py`` writes both lists into
       ``signoff/ctx_cache_spare_frozen.toml``, which the spare
       configuration includes under ``except`` with the reason. The spare
       stage stops when the plan's lists differ from the committed ones.
     - ``--only frozen`` on the first, unrouted spare database: 172 changes,
       exactly the 86 spare flops and their 86 chain neighbours; with the
       exceptions it passes, with 0 cells moved, and it passed again in the
       sign-off of the routed spare database (run spare-1).
   * - S3
     - Spare flops hung on the tree after routing cost hold and control-clock
       skew, and a ``ctl_clk`` spare far from the control registers would
       stretch chain 15 across the die.
     - high
     - The ``ctl_clk`` spares sit in the control-register clusters on chain
       15, each ``core_clk`` spare on a free, ungated leaf net beside the
       register that it precedes on the chain, and a fix round on sign-off's
       parasitics of the spare database follows the spare round.
     - The own clock script and hold at FF on the spare database, before
       it becomes the start of the metal-only ECO. Run spare-1: sign-off
       of the spare database passed (hold +7.2 ps at FF); the clock script
       reads the control clock's skew at 68.9 ps and the core clock's at
       60.1 ps at SS, as on the kit-update database, and hold between the
       clocks at FF +11.7 ps; the scan shift passes chain 15 with its 4
       ``ctl_clk`` spares. Closed for the spare database.
   * - S4
     - Tests of the new flag in the shared ``tb/`` break the 1.0 testbench,
       whose package fixes the version 1 ``ID`` and checks ``ERROR`` under a
       full mask.
     - high
     - The RTL, testbench and reference model changes are one patch set,
       ``eco/rev2/rev2.patch``, applied to copies by ``make rev2``, with its
       own design file ``eco/rev2/design.json``.
     - CI runs ``make check-function`` on the 1.0 files and
       ``make check-function-rev2`` on the revision; both pass.
   * - S5
     - ``equiv`` of the ECO netlist may stay undecided, as the fetch
       tracker's busy count was against the RTL in 1.0, and in ``equiv`` an
       undecided point fails.
     - medium
     - ``--only equiv`` on a trial ECO netlist before routing.
     - On the patch (122 gates, 37 buffers and 5 flip-flops, all spares)
       mapped onto the unrouted spare trial database, ``equiv`` against the
       revision's synthesis passed (6 of 6 items, 43 s), so ``files.synth``
       stays the revision's synthesis, and ``eco/meco_diff.py`` proved all
       19,648 registers equal (0 undecided). Run meco-1: ``equiv`` passed
       again (6 of 6 items) in the sign-off of each routed ECO database,
       and in run meco-2 on the signed-off one. Closed.
