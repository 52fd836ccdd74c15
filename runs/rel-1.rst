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
================  ========  =================================  =========

The checkout was advanced from ``ba48c41`` to ``7c3453d`` and to
``b6f581d`` between sessions; at each resume every earlier stage was found
up to date by the content of its inputs. A detailed routing started at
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

4 Closure round, stopped
========================

The closure round (stage ``eco``) started at 10:24 UTC at ``b6f581d``
and printed::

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

Each line down to the first marker count is also in run eco-4's quote
of its closure round (section 4.1), which does not quote the counts of the
second and third iterations.
The round was stopped at 11:54 UTC after its third iteration, with no
database saved, to land between runs; the stage is redone at the next
resume.

5 Not run yet
=============

The rest of the closure round and every stage after it (margin step, finishing
steps, fix round, its Vt step, kit round, move and slew steps, spare and
fix rounds of the spare database, the revision's synthesis and the
metal-only ECO), the four sign-offs and the own scripts, and the release
comparison with ``runs/signoff.csv``.
