================================================================
Run rel-1: the release rebuild of 1.1 from an empty build folder
================================================================

1 Run
=====

This is the rebuild that the release run of 1.1 rests on: a clean
checkout of the repository with an empty build folder of its own, built by
``make`` as a new user would, and resumed across sessions by its stage
stamps. It is in progress; its ``make signoff SIGNOFF_FLAGS=--release``
has not run. The stages ran on eight threads, each alone on the machine
or beside runs that do not route (views, a CI dry run), since a detailed
routing takes up to 37 GB. The stage log ``build/flow/stamps/history.tsv``
of that folder gives the times below; the commit is the checkout's at the
stage's start.

2 Stages run
============

================  ========  =================================  =========
Stage             Commit    Ended (UTC)                        Seconds
================  ========  =================================  =========
synth             ba48c41   2026-12-26 18:09                   114
floorplan         ba48c41   2026-12-26 18:09                   26
macros            ba48c41   2026-12-26 18:09                   2
taps              ba48c41   2026-12-26 18:09                   9
pdn               ba48c41   2026-12-26 18:10                   12
global-place      ba48c41   2026-12-26 18:16                   386
resize            ba48c41   2026-12-26 18:17                   49
detail-place      ba48c41   2026-12-26 18:18                   61
cts               ba48c41   2026-12-26 18:23                   336
global-route      ba48c41   2026-12-26 18:42                   1,083
detail-route      b6f581d   2026-12-27 10:04                   4,702
finish            b6f581d   2026-12-27 10:13                   562
eco-parasitics    b6f581d   2026-12-27 10:23                   624
eco               aedff74   2026-12-27 14:09                   6,050
eco-margin        aedff74   2026-12-27 14:20                   655
eco-finish        aedff74   2026-12-27 14:30                   635
fix-parasitics    aedff74   2026-12-27 14:39                   523
fix               aedff74   2026-12-27 17:25                   9,972
fix-margin        aedff74   2026-12-27 17:32                   438
fix-finish        aedff74   2026-12-27 17:39                   399
kit-parasitics    aedff74   2026-12-27 17:46                   398
================  ========  =================================  =========

The checkout was advanced from ``ba48c41`` to ``7c3453d``, to
``b6f581d`` and to ``aedff74`` between sessions; at each resume every
earlier stage was found up to date by the content of its inputs. The
stages from ``eco`` to ``fix-finish`` ran alone on the machine but for a
CI dry run during the closure round's first routing iteration. A detailed routing started at
``7c3453d`` was stopped in its first iteration for a landing and redone
in full at ``b6f581d``. The detailed routing ran beside the views of the
metal-only database and a CI dry run, which slowed it (3,769 s alone in
the working build).

3 Same result as the working build
==================================

The first finished database of this rebuild is the same as that of the
working build folder (the folder of runs eco-4 to meco-2, advanced stage
by stage across commits): ``6_final.def`` and ``6_final.v`` of flow
variant ``base`` have the same MD5 sums (``1b397eb9...`` and
``e2900a69...``), and the SPEF that sign-off extracted from it for the
closure round (stage ``eco-parasitics``) is the same but for its
``*DATE`` line. The detailed routing's marker counts per iteration were those
of the working build::

  detailedroute__route__drc_errors__iter:0 53901
  detailedroute__route__drc_errors__iter:1 9173
  detailedroute__route__drc_errors__iter:2 6920
  detailedroute__route__drc_errors__iter:3 183
  detailedroute__route__drc_errors__iter:4 12
  detailedroute__route__drc_errors__iter:5 2
  detailedroute__route__drc_errors__iter:6 2
  detailedroute__route__drc_errors__iter:7 0
  detailedroute__route__wirelength 2240260

4 Closure round, margin step and fix round
==========================================

The closure round (stage ``eco``) was started at 10:24 UTC at ``b6f581d``
and stopped after its third routing iteration at 11:54, with no database
saved, to land between runs. It was redone in full at ``aedff74`` from
12:28 to 14:09 UTC (6,050 s) and printed::

  worst slack max -112.5
  worst slack min -25.2
  [INFO RSZ-0038] Inserted 533 buffers in 460 nets.
  worst slack max 21.9
  [INFO RSZ-0032] Inserted 2056 hold buffers.
  worst slack min 5.0
  eco: 2589 new cells, 8 resized or moved, 1784 Vt swaps in place
  eco: full routing: 99150 nets lose their wires, 0 trunk layer rules back to default width
  [INFO DRT-0199]   Number of violations = 56654.
  [INFO DRT-0199]   Number of violations = 9635.
  [INFO DRT-0199]   Number of violations = 7337.
  [INFO DRT-0199]   Number of violations = 236.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.

Its log (``5_4_eco.log``) has the same size as the working build's, 99,029
bytes, and the same repair, slack, cell and marker lines. The margin step
(655 s) and the finishing steps (635 s) followed; the closure round's
``6_final.def`` and ``6_final.v`` (flow variant ``eco``) have the same MD5
sums as the working build's (``265892c8...`` and ``6f0518d9...``).

The fix round (stage ``fix``, 9,972 s, 14:39 to 17:25 UTC at ``aedff74``)
ran on sign-off's parasitics of that database (stage ``fix-parasitics``,
523 s) and printed the repair lines of the working build's round::

  worst slack max 48.7
  worst slack min -6.7
  [INFO RSZ-0038] Inserted 42 buffers in 99 nets.
  [INFO RSZ-0032] Inserted 509 hold buffers.
  worst slack max 45.4
  worst slack min 8.0
  eco: 2173 nets touched by the edits
  eco: 8262 neighbour nets added, 10439 nets to reroute

Its incremental routing stopped on DRT-1231 three times, on the pins of
the working build's three stops and in the same order
(``u_tag_lookup.a3_tags[7]$_DFF_P_/SE`` after 744 s; ``slice_data[55]/D``
of bank 2 after the first retry; ``slice_data[26]/SI`` of bank 3 and
``u_writeback_unit.g_row[0].data[283]/D`` after the second), and the full
routing that follows then gave the working build's markers per
iteration::

  56567, 9843, 7333, 189, 5, 1, 1, 0

Apart from the routers' run times, the repair, slack, net and stop lines
of the round's logs are the same as the working build's (compared with
``diff`` after ``grep`` of those lines).

The fix round's Vt step (stage ``fix-margin``, 438 s) printed the working
build's line, ``margin: 11 Vt swaps, SLVT 1.91% of the cells before,
1.92% after`` (the closure round's margin step: ``52 Vt swaps, SLVT 1.98%
of the cells before, 2.02% after``), and the finishing steps
(``fix-finish``, 399 s) wrote the pre-update final database. Its
``6_final.def`` and ``6_final.v`` (flow variant ``fix``) have the same MD5
sums as the working build's (``14f06bfb...`` and ``45227eee...``): the
database that release 1.0's sign-off of ``signoff/ctx_cache.toml`` passed.
Its sign-off has not run in this rebuild yet. Sign-off's extraction of it
for the kit round (stage ``kit-parasitics``, 398 s) followed; the kit round
that was started next was stopped within seconds at 17:46 UTC, before it
saved anything, to land between runs.

5 End of the run
================

The run ended after stage ``kit-parasitics``. Its build folder did not
survive to the next session, which started on a new machine with empty
caches, so the kit round and its move, slew and finishing steps, the spare
and fix rounds of the spare database, the revision's synthesis, the
metal-only ECO, the four sign-offs, the own scripts and the release
comparison with ``runs/signoff.csv`` were not run. The RTL changed at
``c237b0e`` (same-edge order across the engines, ``CTX_BASE`` cleared by
``host_rst_n`` only) and the die became 226.800 um by 340.200 um, so the
databases of this rebuild are not those of the current design. The current
design is laid out in run lay-1.
