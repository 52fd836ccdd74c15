=======================================
Context staging cache integration notes
=======================================

1 Instances
===========

The chip carries two instances of ``ctx_cache``, one for each 200G port. Each
instance serves the TX and RX engines, the transmit scheduler and the receive
parser of its own port. Both instances reach host memory through one shared
host fabric, and each has its own 4 KB register window on the control fabric.
Each instance is programmed with its own context base address
(``CTX_BASE_LO`` and ``CTX_BASE_HI``).

The block is delivered flat, as one hard macro with ``WAYS = 4``.

2 Clocks
========

The block takes two clocks, both at the middle of its west edge. They are
listed in the following table.

=============  ==========  ==========  ===================  ================
Clock          Frequency   Shift mode  Insertion limit      Relation
=============  ==========  ==========  ===================  ================
``core_clk``   800 MHz     100 MHz     350 ps               reference
``ctl_clk``    400 MHz     100 MHz     420 ps               divided by 2
=============  ==========  ==========  ===================  ================

The chip's clock controller divides ``ctl_clk`` from the core clock's source.
The two clocks are synchronous, and a rising edge of ``ctl_clk`` falls on
every second rising edge of ``core_clk``. The block has no synchronizers
between them, so this relation must hold whenever either clock runs.

The skew between the two clock ports, measured at the block boundary, must
be at most 30 ps. The block's SDC adds this figure to the uncertainty between
the clocks, which gives 70 ps for setup and 40 ps for hold. The insertion
limits are those to which the neighbouring blocks balance their trees.

3 Resets
========

The three resets are synchronous and active low. Each must be driven from a
register on its own clock, so that both edges of the reset meet the block's
input budget. The minimum lengths and the effect of each reset are given in
the Context staging cache interface specification, section 9.

The chip must follow these rules.

* ``host_rst_n`` is asserted only together with the host fabric's own reset.
  The fabric is shared by both instances, so both instances' ``host_rst_n``
  are asserted together.
* ``core_rst_n`` of one instance may be asserted at any time, alone. It never
  breaks a transaction on the host fabric.
* ``ctl_rst_n`` may be asserted at any time, alone. It returns ``CTX_BASE``
  to 0 and ``CONFIG.hint_enable`` to 1 while the core keeps running, so
  software must program them again before further fetches.
* At power-up all three resets are asserted together, and they may be
  released in any order.

4 Ports
=======

Every port is timed against the clock given below, with the budget counted
from the mean clock arrival at the block's registers. The chip's side of each
path must fit inside the external budget. The ports are listed by edge in the
following table.

======  =========  ========  ===============================================
Edge    Clock      Budget    Ports
======  =========  ========  ===============================================
west    core_clk   500 ps    ``tx_acq_``, ``tx_rd_``, ``tx_wr_``
east    core_clk   500 ps    ``rx_acq_``, ``rx_rd_``, ``rx_wr_``
north   core_clk   560 ps    ``sched_hint_``, ``parse_hint_``
south   core_clk   625 ps    ``m_axi_``
north   ctl_clk    1,250 ps  ``s_axil_``
north   core_clk   50%       ``core_rst_n``, ``host_rst_n``
north   ctl_clk    50%       ``ctl_rst_n``
north   core_clk   50%       ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
north   ctl_clk    50%       ``scan_in[15]``, ``scan_out[15]``
west                         ``core_clk``, ``ctl_clk``
======  =========  ========  ===============================================

Inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and outputs to
drive 5 fF. In shift mode every port has a budget of 50% of 10 ns.

The 16 scan chains are reached through ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``. Chain 15 holds the ``ctl_clk`` registers. The chip holds
``scan_en`` at 0 in functional mode.

5 Power
=======

The block's supply pins are its M9 straps, and M8 and M9 carry its power
mesh. Its signals use M1 to M7, and the chip routes no signal over it.

The static IR drop inside the block is held to 2% of the supply on each rail
at SS (12.6 mV at 0.63 V), measured from the M9 pins. The drop in the chip's
grid adds to it, so the chip's IR budget must be shared out between its own
grid and this block. The analysis counts the loads in the following table.

======================  =====  ===============  ===========
Load                    Count  Power each       Total
======================  =====  ===============  ===========
256x128 data macro      16     3.0 mW           48.0 mW
128x64 tag macro        2      1.0 mW           2.0 mW
Standard cells                 workload run     set from the first power run
======================  =====  ===============  ===========

6 Hand-off views
================

The views are built by ``make`` from a clean checkout, for the pre-update
database and for the kit-update ECO database. They are listed in the
following table.

=========  ==============================================================
View       Content
=========  ==============================================================
GDS        layout of the whole block
LEF        outline, pins and obstructions
Liberty    timing model at SS, TT and FF
Netlist    final Verilog netlist
SPEF       extracted parasitics
SDC        constraints for ``func`` and ``shift``
=========  ==============================================================

The ECO database is handed off with a short list of what the ECO changed. No
figures are available yet, and the views are not signed off. The block's
Liberty model rests on the macros' typical-only timing, so its SS and FF
figures are estimates.
