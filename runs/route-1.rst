=====================================================
Run route-1: first clock tree and global route
=====================================================

1 Run
=====

The placed database of place-4 (RTL of commit ``0675679``) was taken through
the clock tree and global routing with the layout settings of commit
``a22d740``, stage by stage, on eight threads. The scan chains of that
database were still stitched by location alone. The run reached global
route. Detailed routing was stopped 15 minutes in, at 40% of its first pass
with 11,611 violations and 31 GB of memory on six threads, to keep memory for
the CI run beside it. The purpose of the run was to find the tool problems of
the later stages before the final RTL reaches them.

.. image:: route-1.png

2 Clock tree
============

The first tree, built with the stock settings, gave the following latencies
at SS. The port's driver charged the wire to the root, the x1 clock gates
were slow, and the register tree got three delay buffers to match the gated
branches::

  core_clk  391.58  593.82 latency  (early, late)   202.24 skew
  ctl_clk   204.50  253.48 latency                   48.98 skew
  u_control_regs.command_ack/D  hold -238.44 (VIOLATED)   ctl_clk to core_clk

The flow now buffers each clock port beside the pin, swaps the clock gates to
ICGx4, hangs each SRAM clock pin on a buffer of its own beside the nearest
register leaf, and adds delay buffers at the control clock's root until the
two trees' latency midpoints are within 15 ps (10 stages here). The late
arrivals then spread from 416 to 504 ps over the 30 gated groups and the
ungated tree, with the placement estimate on M5. Larger leaf clusters, other
buffer sizes and level balancing did not narrow it.

3 Repair and routing
====================

The functional SDC leaves ``scan_en`` free in the flow, so its 19,000 loads
were first timed for setup at 1.25 ns (WNS -262 ps, TNS -1,326 ns). The
flow SDC now skips that setup check, with its reason written there.

=======================================  =================  ==================
Figure                                   After CTS repair   Global route
=======================================  =================  ==================
Setup WNS (ps), flow estimate            -30                -48
Hold endpoints failing before repair     17,583             6,816
Hold buffers inserted                    11,595             stopped
Worst hold after repair (ps)             -56                -118 (before)
Overflow                                 n/a                0
Wirelength (um)                          n/a                2,772,480
=======================================  =================  ==================

Nearly all hold misses are on scan inputs. A chain that runs from one clock
gate's group into another crosses up to 90 ps of skew, which a direct QN to
SI connection cannot cover. Hold repair at global route added about 50
buffers a minute and was stopped after 25 minutes, and global routing was
run again without the incremental repair. The scan stitching now keeps the
flops of one clock gate together on a chain, so that most shift paths stay
inside one subtree.

Global routing needed 15 extra iterations to clear its overflow and took 15
minutes. Usage was 62% on M3 and 56% on M5, the busiest layers.

4 Not checked
=============

Detailed routing was not completed, and extraction, GDS and sign-off were
not reached. On 48 GB, detailed routing of this size must not share the
machine with another flow run. The clock
insertion (350 ps core, 420 ps control) and skew (80 ps) limits are missed
by this tree: ``scripts/clock_tree.tcl`` read 477 to 708 ps on the core clock
and 515 to 536 ps on the control clock of the clock-tree database, with the
platform's clock wire estimate and no SPEF.
