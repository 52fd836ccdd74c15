================================================================
Run order-2: hand mutants of the read's wait for a held update
================================================================

1 Run
=====

Commit ``51d6ead`` lets a read wait while its own engine's write port
holds an update of its slot for the other engine (``blocked`` in
``rtl/engine_read_port.sv`` gains the term ``write_head_held &&
write_head_handle == head_handle``), and adds the case ``OWN_READ`` to the
bench's run ``order``. Three single-point mutants of that term were built
into the bench, each in a copy of the repository outside it, and run with
``signoff run signoff/ctx_cache.toml --only design,bench`` (Verilator, all
ten runs of the design file's bench list).

2 Mutants
=========

=====  ==============================================================  =====================================  =====================
Name   Change in ``rtl/engine_read_port.sv``                            Bench of ``51d6ead``                   Bench of this commit
=====  ==============================================================  =====================================  =====================
M1     term removed (the read port of ``1b6cd31``)                      killed (``order``, stale row 0)        killed (same)
M2     ``!write_head_held`` in place of ``write_head_held``             killed (9 runs: reads not answered)    killed (same)
M3     ``write_next_handle`` in place of ``write_head_handle``          survived                               killed (``order``)
=====  ==============================================================  =====================================  =====================

M1's failure, on both benches::

  BENCH FAIL scoreboard, cycle 23119: RX read of handle 01d (connection 0c4526) row 0 returns a stale row (update 1736, expected 1742 or later)

3 Cause and fix
===============

M3 survived because in every race of ``OWN_READ`` the write port's second
entry still held the handle of X, either as the update of X that had
waited there (``BUSY_Y``) or as the register's value left by the races
before, so comparing it matched whenever the right comparison did.

The case ``OWN_READ`` gains the variant ``BUSY_Z``: RX also updates Z
(bank 1) at T+3, which waits in RX's second entry behind the held update
of X, so that entry holds another handle while X is held. The race takes
the edges of the two updates of X before the update of Z is taken. With
it, M3 fails::

  BENCH FAIL scoreboard, cycle 27205: RX read of handle 01d (connection 0c4526) row 0 returns a stale row (update 2180, expected 2186 or later)

and the RTL of ``51d6ead`` passes every run. ``OWN_READ`` now has 198
races (two rows, ``BUSY_NONE``, ``BUSY_Y`` and ``BUSY_Z``, the read zero to
two edges after the updates, fill offsets -4 to +6), and the run 528 in
all.

Mutants of ``write_head_held`` that block a read on more occasions than
the term (for example the comparison alone, without the hold) are not
faults: section 8 of the interface specification leaves the order of a
read and a later update of its engine free while the read's row has not
been returned, so they only add wait cycles. They were not built.
