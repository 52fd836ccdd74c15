=============================================================
Run resets-1: a CTX_BASE write abandoned by a control reset
=============================================================

1 Run
=====

The ``CTX_BASE`` registers in ``rtl/control_regs.sv`` are written when
``write_start && ctl_rst_n`` is true. ``write_start`` is decoded from the
slave's held AW and W flags, so it is still high at an edge at which
``ctl_rst_n`` is sampled low. The slave does not set ``b_valid`` at that
edge, and the ``ctl_rst_n`` term keeps the register from being written
there. The bench's task ``base_write_across_reset`` pulsed the control reset
in each cycle of a ``CTX_BASE_HI`` write but accepted the old or the new value
for a write that the reset cut, so a mutant without the term passed every
run.

The runs were made on the RTL of ``7bba579``, which the commit that adds
this record leaves unchanged, with the bench of ``7bba579`` and the bench of
that commit, by
``signoff run signoff/ctx_cache.toml --only lock,design,bench`` (Verilator
5.046, all ten runs of the design file's bench list). The mutant was built
in a copy of the repository outside it, where the lock check does not apply.

2 Check
=======

The register master now records for every write whether ``s_axil_bvalid``
was seen high, also at the reset edge that abandons it. The task expects the
new value if B was raised for the write and the old value otherwise, which
is the rule of the Context staging cache interface specification, section
10.2. The sweep of offsets 0 to 9 is kept, and the run fails unless some but
not all of the ten writes are cut before B.

3 Results
=========

The results of the two benches on the RTL and on the mutant are given in the
following table.

======================  ===================  ==================================
Bench                   RTL of ``7bba579``   Mutant (``write_start`` alone)
======================  ===================  ==================================
``7bba579``             14 of 14 items pass  14 of 14 items pass (survived)
New bench               14 of 14 items pass  13 of 14, ``resets`` fails (killed)
======================  ===================  ==================================

The mutant's failure::

  BENCH FAIL resets, cycle 21593: CTX_BASE_HI reads 00003abc after a write of 00003abc cut by a control reset at offset 2 (B not raised), expected 00002abc

On the RTL the sweep gives the outcomes in the following table. B was
raised at 9 offsets and not raised at 1.

=======  ==============================================  ==========  ==========
Offset   First edge with the reset sampled low           B raised    Register
=======  ==============================================  ==========  ==========
0, 1     before AW and W are taken (write served after)  yes         new value
2        after AW and W are taken, before B rises        no          old value
3        after B rises, before the handshake             yes         new value
4 to 9   after the B handshake                           yes         new value
=======  ==============================================  ==========  ==========

With the full set of checks (``--only lock,design,bench,coverage,mutants``)
the new bench passes every run, covers 1,306 of 1,306 lines and
520 of 521 branches, and the mutant draw catches 30 of 30 and 20 of 20. The
revision's patch was rebased for the moved bench lines (offsets only), and
the revision's checks (``signoff/ctx_cache_meco.toml``, same list) pass 16
of 16 bench items with 1,318 of 1,318 lines, 525 of 525 branches and the
same mutant figures.

The guard on the sweep was seen to fail once, in a copy whose sweep starts
at offset 3::

  BENCH FAIL resets, cycle 21751: 0 of 10 CTX_BASE_HI writes were cut before B, expected some but not all

4 Limits
========

Only offset 2 reaches the edge that the term guards, because ``write_start``
is high for a single control cycle. Only ``CTX_BASE_HI`` is swept, with AW
and W sent together and every strobe set. ``CTX_BASE_LO`` shares the write
enable but is not swept. The netlist was not simulated.
