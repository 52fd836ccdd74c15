=================================================
Run place-4: release decode and fill ID one-hot
=================================================

1 Run
=====

Commit ``0675679`` was placed by ``make place`` on eight threads, in a copy of
the checkout with its own build folder. Against place-3 it decodes the
release at the pick, registers the release set compares a cycle early, takes
the R beat's ID as a one-hot and drives the write-back read request from
flops. Synthesis took 154 s and global placement 516 s.

.. image:: place-4.png

2 Results
=========

The figures of the last two runs are compared in the following table, read
as for place-2.

=============================  ============  ============
Figure                         place-3       place-4
=============================  ============  ============
Cells after synthesis          92,543        93,151
Flip-flops                     19,277        19,485
Cells after placement          109,218       107,997
Cell area (um2)                16,076        16,082
Utilization                    52.4%         52.0%
Worst setup slack (ps)         -326          -136
Total negative slack (ns)      -137          -190
=============================  ============  ============

The worst slack improved by 190 ps, but more slot endpoints now fail by a
small amount, so the total grew. The failing groups are listed below.

============================================  =====  ==========  ===============================================
Group                                         Ends   Worst (ps)  Cause
============================================  =====  ==========  ===============================================
A3 correction and broadcast                   2,686  -136        ``a3_prev_set_equal`` selects the corrected
                                                                 copy, then the pick and a 512-slot broadcast
fetch tracker busy count                      8      -136        32-entry popcount behind the entry update
fill into the macros                          296    -133        the one-hot ID lookup, bank decode and 512-bit
                                                                 select now fall in one cycle
``rx_acq_rsp_conn_id``                        3      -54         output register select
write-back unit, read port                    7      -53         small
============================================  =====  ==========  ===============================================

The worst path reads::

  Startpoint: u_tag_lookup.a3_prev_set_equal$_DFF_P_
  Endpoint: u_slot_controller.slot_count[1347]$_SDFFE_PN0P_
     757.71 v _111690_/Y (OR3x4_ASAP7_75t_R)        pick done
    1073.90 v place39458/Y (BUFx5_ASAP7_75t_R)      broadcast
    1322.47 v u_slot_controller.slot_count[1347]$_SDFFE_PN0P_/D
    -136.00   slack (VIOLATED)

3 Next fixes
============

The placed target of about -62 ps (5% of the period) is not met. The next RTL
changes are: count the tracker's busy entries incrementally instead of by a
popcount of the next state, write the fill one cycle later from a registered
handle (the fill data then needs one more register stage, or the lookup moves
back before the beat register), and fold the previous-write correction of A3
into the per-way values registered in A2 where the previous write is known
early enough. Timing repair after the clock tree has not been run and will
also recover part of these paths.

4 Not checked
=============

Hold, clock trees, routing and congestion were not looked at.
