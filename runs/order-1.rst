=================================================
Run order-1: hand mutants of the same-edge order
=================================================

1 Run
=====

The random mutant draw of sign-off caught every mutant of the design of
``597664a``, but the order run's variants in which the other engine's
request waits in its own second entry also pass on the RTL of release 1.0,
so it was not known whether the bench sees a fault in the bookkeeping of
``rtl/engine_order.sv``. Eighteen single-point mutants of that file were
built into the bench (Verilator 5.046, one build a mutant, outside the
repository) and run with every run of the design file's bench list.

With the bench of ``597664a``, 10 mutants failed run ``order`` and 8
passed every run. One survivor (N14) is equivalent: the state in which an
entry waits for both entries of the other queue holds the port exactly as
waiting for the second alone, and both states become "waits for the head"
at the other queue's next departure. The other seven are faults that the
bench missed, because in every instance the engine that must go first
outranks the waiting one at the bank. A hold then matters only while the
first request cannot ask for the bank: in its own second entry, which the
run covered, or stalled in its head while the waiting request is not,
which only a TX read can be.

2 Cause and fix
===============

Run ``order`` (commit ``1b6cd31``) gains two kinds of race:

- ``BUSY_Z``: the waiting engine reads Z (bank 1) at T+1. That read leaves
  while Y still waits for the fill, so its request for X reaches the head
  of its port with the wait still open (cases TX first, RX first, reads).
- ``BEHIND``: TX updates Y at T and X at T+1, and both engines read X at
  T+2. Two claims keep bank 3 filling for four cycles, so TX's update of X
  is still in its write port's second entry when TX's read of X reaches
  its head and must wait for it. RX's read must wait for TX's. Variants
  add a read of Z by RX, of W by TX, or both at T+1. The existing checks
  apply: both reads return the same rows, and RX's first row comes no
  earlier than TX's.

The mutants and their first failure with the new bench are listed in the
following table.

=====  ====================================================================  ===========================================
Name   Change in ``rtl/engine_order.sv``                                     Before: after
=====  ====================================================================  ===========================================
N01    ``new_after_next = 1'b0``                                             killed: killed
N02    ``head_after_next_shift = head_after_next``                           killed: killed
N03    ``next_after_next_shift = next_after_next``                           killed: killed
N04    ``head_after_head_shift = other_leave ? 1'b0 : head_after_head``      survived: killed (``BEHIND`` with W)
N05    ``head_after_next_case = 1'b0`` when the head leaves                  survived: killed (``BUSY_Z``)
N06    ``if (!new_to_next)``                                                 killed: killed
N07    ``head_hold = head_after_head``                                       killed: killed
N08    ``head_hold = head_after_next``                                       survived: killed (``BEHIND``)
N09    ``new_after_head = meet && other_to_next``                            survived: killed (``BEHIND``)
N10    reset value of ``head_after_next`` 1                                  killed: killed
N11    reset value of ``next_after_next`` 1                                  killed: killed
N12    ``next_after_next_case = next_after_next_shift`` on a new entry       survived: killed (``BUSY_Z``)
N13    ``next_after_head_shift = other_leave ? 1'b0 : next_after_head``      survived: killed (``BEHIND`` with Z and W)
N14    ``new_after_head = meet``                                             survived: survived (equivalent)
N15    ``head_after_head_case = next_after_head`` when the head leaves       killed: killed
H01    ``new_after_head = 1'b0``                                             survived: killed (``BEHIND``)
H02    ``head_after_head_shift`` keeps ``head_after_next`` too               killed: killed
H03    ``head_hold = 1'b0``                                                  killed: killed
=====  ====================================================================  ===========================================

For example N05 and N12 now fail with::

  BENCH FAIL order, cycle 5750: RX read of handle 01d with the other engine's update of row 0 at one edge, offset 0: the old row returned

and H01, N08 and N09 with::

  BENCH FAIL order, cycle 16483: reads of handle 01d by both engines at one edge, offset -3: RX first row after 4 cycles, TX after 6

3 Results
=========

On the design of ``1b6cd31`` (``signoff run --only
lock,design,bench,coverage,mutants``, four threads): bench 14 of 14 items
(10 runs), lines 1,306 of 1,306, branches 520 of 521, mutants 30 of 30
and 20 of 20. The order run takes 1.0 s (0.65 s before). On the release
1.1 revision (its patch rebased, hunk offsets only): 12 runs, lines 1,318
of 1,318, branches 525 of 525, mutants 30 of 30 and 20 of 20. On the RTL
of release 1.0 (``5952d09``) the new run fails with ``updates of handle
01d row 0 by both engines at one edge, offset 0: the TX data remains``, and
every new variant fails there too.

4 Limits
========

In the cases TX first and RX first, ``BUSY_Z`` kills N05 and N12 at one
offset of the fill only (row 0, offset 0), so the window is narrow. The
case of two updates has no ``BUSY_Z``, because an RX update of Z would have
to lose bank 1 at T+2 while the one fill path takes bank 3 from Y, which
only a write-back read could do, and the bench cannot time one there. A
TX read held in its head by spent read credit is not raced, because the
interface specification gives no credit depth and TX's own stall would hide
the order at the ports. The mutants and their build scripts are not in the
repository.
