==============================================
Run place-3: port paths and release registered
==============================================

1 Run
=====

Commit ``d70d1fc`` was placed by ``make place`` on eight threads, in a copy of
the checkout with its own build folder. Against place-2 it adds the data path
output registers and grant ordering (``0d67be1``) and the protocol core's
port and release fixes (``d70d1fc``). Synthesis took 166 s and global
placement 586 s.

.. image:: place-3.png

2 Results
=========

The figures of the last two runs are compared in the following table, read
as for place-2.

=============================  ============  ============
Figure                         place-2       place-3
=============================  ============  ============
Cells after synthesis          94,033        92,543
Flip-flops                     18,983        19,277
Cells after placement          110,883       109,218
Cell area (um2)                16,193        16,076
Utilization                    52.1%         52.4%
Worst setup slack (ps)         -533          -326
Total negative slack (ns)      -298          -137
=============================  ============  ============

Every port group of place-2 is gone from the failing list. What is left is
grouped below.

============================================  =====  ==========  ===============================================
Group                                         Ends   Worst (ps)  Cause
============================================  =====  ==========  ===============================================
release count read                            4      -326        the registered handle is decoded in the same
                                                                 cycle as the 512:1 read
release merge into A3                         2,637  -148        set compares of the release against A3 and A4
                                                                 ahead of the increment and the broadcast
``m_axi_rid`` into the fill handle            14     -165        16:1 handle lookup and 32:1 state check behind
                                                                 the port's 625 ps budget
write-back read request                       133    -78         ``aw_id`` through the write-back unit into the
                                                                 bank grants, and into the AW address add
tag macro address                             9      -54         acquire queue count through the A1 arbiter
============================================  =====  ==========  ===============================================

The worst path reads::

  Startpoint: u_slot_controller.release_handle[0]$_DFF_P_
  Endpoint: u_slot_controller.release_base[1]$_SDFF_PP0_
    -325.78   slack (VIOLATED)

3 Fixes that follow
===================

The release is decoded to one-hot set and way in the cycle it is picked, the
set compares of the release are registered a cycle ahead, the R beat's ID is
registered as a one-hot with the beat, and the write-back read request and the
AW address leave flops.

4 Not checked
=============

Hold, clock trees, routing and congestion were not looked at. The tag macro
address path was left to timing repair.
