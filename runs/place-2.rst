========================================================
Run place-2: registered resets and the A2 set read
========================================================

1 Run
=====

Commit ``ac62d6e`` was placed by ``make place`` on six threads, in a copy of
the checkout with its own build folder. It registers the raw resets and
moves the slot controller's set read from A3 to A2. Synthesis took 182 s and
global placement 475 s.

The placed design is shown below (cells as a density map, macros in blue,
pins in red).

.. image:: place-2.png

2 Results
=========

The figures of both runs are compared in the following table. Timing is at
SS with the functional SDC, ideal clocks and placement parasitics, read in a
separate OpenSTA session before any timing repair.

=============================  ============  ============
Figure                         place-1       place-2
=============================  ============  ============
Cells after synthesis          104,738       94,033
Flip-flops                     18,362        18,983
Cells after placement          127,769       110,883
Cell area (um2)                17,399        16,193
Utilization                    52.9%         52.1%
Worst setup slack (ps)         -730          -533
Total negative slack (ns)      -3,815 [1]_   -298
=============================  ============  ============

.. [1] With the reset ports left out of the analysis.

The slot controller's worst endpoint moved from -639 ps to -228 ps. Its
failures now start at the release arbitration, not at the set read. The
failing endpoints fall into the groups below, each with its worst path.

============================================  =====  ==========  ===============================================
Group                                         Ends   Worst (ps)  Cause
============================================  =====  ==========  ===============================================
fetch tracker counts                          55     -533        ``m_axi_arready`` into the entry update and
                                                                 the 32-entry popcounts
``*_acq_rsp_*`` outputs                       68     -482        round-robin pick and table mux after the flops
write-back unit counts                        30     -403        ``m_axi_wready`` into the entry update
slot controller                               1,558  -228        release arbitration, handle mux and 512:1
                                                                 count read in one cycle
``tx_rd_rsp_data``, ``rx_rd_rsp_data``        504    -218        read pointer fans out to the 4-row buffer mux
                                                                 ahead of the output
``m_axi_araddr``                              80     -168        entry pick and the 57-bit base add in one cycle
macro write data                              195    -103        fill handle lookup after the R register
write and read ports (bank grants)            476    -72         bank grant of every requester into the ports'
                                                                 next state
tag lookup, control registers                 33     -63         hint queue count into A1; statistic counter
============================================  =====  ==========  ===============================================

3 Fixes that follow
===================

Every group is an RTL structure with too much logic behind a port or a
wide select, so each is cured in the RTL: the AXI4 ready inputs and the
engine outputs meet flops directly, the arbitrated release is registered
before its count read, the fetch address is formed one cycle after the
entry pick, and the fill handle is looked up while the R beat is captured.
None of these moves a latency that the specification fixes.

4 Not checked
=============

Hold, clock trees, routing and congestion were not looked at. The SLVT
share is 0, because the flow maps to LVT and RVT only.
