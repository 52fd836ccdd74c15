==========
Flow runs
==========

1 Runs
======

Every run of the flow that decided something is listed below, with its
record. Timing is at SS (0.63 V, 100 C) with the SDC's derates, ideal clocks
and placement parasitics unless the record says otherwise. Hold is not
reported before the clock tree is built.

=========  ===========  ===============  ==========  =============  ========  ==========  =========  =================  ================
Run        RTL commit  Stage reached    WNS (ps)    TNS (ns)       Hold      Overflow    DRC        Cells (placed)     Cell area (um2)
=========  ===========  ===============  ==========  =============  ========  ==========  =========  =================  ================
place-1    pre-d1b6135 detailed place   -730        -3,815 [1]_    n/a       n/a         n/a        127,769            17,399
=========  ==========  ===============  ==========  =============  ========  ==========  =========  =================  ================

.. [1] TNS of place-1 with the reset ports left out of the analysis, so that
   the A3 paths could be read behind the reset paths. WNS with them in was
   -730 ps.

2 Records
=========

.. toctree::

   place-1
