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
* ``ctl_rst_n`` may be asserted at any time, alone. It returns
  ``CONFIG.hint_enable`` to 1 while the core keeps running, so software that
  runs with hints off must write ``CONFIG`` again. ``CTX_BASE`` keeps its
  value, because only ``host_rst_n`` clears it.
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
north   core_clk   5 ns      ``scan_en``, in shift mode only
north   core_clk   50%       ``scan_in[14:0]``, ``scan_out[14:0]``
north   ctl_clk    50%       ``scan_in[15]``, ``scan_out[15]``
west                         ``core_clk``, ``ctl_clk``
======  =========  ========  ===============================================

Inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and outputs to
drive 5 fF. In shift mode every port has a budget of 50% of 10 ns.

The 16 scan chains are reached through ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``. Chain 15 holds the ``ctl_clk`` registers. The chip must
hold ``scan_en`` at 0 and static in functional mode, where its paths are not
timed. In shift mode the block times ``scan_en`` from the port to every SE
pin and every clock gate's test enable, for setup and hold, with its budget
of 50% of 10 ns.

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
Standard cells                 workload run     section 6.5
======================  =====  ===============  ===========

6 Hand-off views
================

``make views`` builds the hand-off views of both final databases into
``build/views/fix`` (the pre-update database, flow variant ``fix``) and
``build/views/kit`` (the kit-update ECO database). ``make views VIEW_DB=fix``
or ``VIEW_DB=kit`` builds one of them. The kit-update views take their
parasitics from the kit-update sign-off, whose extraction reads the raised
M2 to M5 capacitance. Each view is built from its own database and that database's
sign-off parasitics only, and a missing input stops the build. The views are
listed in the following table.

=======================  ==========  =============================================
File                     Corner      Content
=======================  ==========  =============================================
``ctx_cache.gds``                    layout, a copy of the flow's final GDS
``ctx_cache.lef``                    abstract: outline, pins, blocked layers
``ctx_cache_SS.lib``     SS          timing model, 0.63 V, 100 C
``ctx_cache_TT.lib``     TT          timing model
``ctx_cache_FF.lib``     FF          timing model
``ctx_cache.v``                      gate netlist, without supply pins
``ctx_cache_SS.spef``    SS          extracted parasitics of the netlist
``ctx_cache_TT.spef``    TT          extracted parasitics
``ctx_cache_FF.spef``    FF          extracted parasitics
``ctx_cache_func.sdc``               functional mode constraints
``ctx_cache_shift.sdc``              scan shift constraints
``eco_changes.rst``                  kit-update views only: instances that the
                                     ECO changed, by kind, against the
                                     pre-update database
=======================  ==========  =============================================

None of the views is committed. The build reads every view back and fails
when one of the following does not hold.

* The abstract has the die's size, and its signal pins are exactly the
  netlist's port bits, beside ``VDD`` and ``VSS``.
* The netlist links against the kit's cells and holds the 18 SRAM macros.
* Each model reads in OpenSTA, has the same pins as the netlist, and has
  ``core_clk`` and ``ctl_clk`` as its only clock pins.
* The FF model's clock-to-output is below the SS model's, for the worst
  output and for eight sampled outputs.
* Every driver that the SPEF leaves out drives no load.
* For the kit update, ``scripts/eco_compare.py`` passes: no banned
  instance, under 5% of the instances changed beyond the banned ones, and
  outline, pins and macros unchanged.

6.1 Abstract and layout
-----------------------

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``, so
every layer that the block uses (M1 to M9) is blocked over the whole outline
and the chip routes nothing across the block. The signal pins lie on the
outline, and the supply pins ``VDD`` and ``VSS`` are the M9 straps of the
block's grid.

The GDS is the flow's final stream of the database, copied unchanged.

6.2 Timing models
-----------------

Each model is written by ``write_timing_model`` in an openroad session that
holds one corner only. With several corners loaded, the fast model takes the
slow corner's clock-to-output and hides hold misses at the chip. A session
reads the corner's cell Liberty, the SRAM macros' views, the final database
and sign-off's SPEF of that corner, and then the functional SDC with every
``set_driving_cell`` taken out. Left in, the driving cell on the clock ports
would be counted into every arc.

Note the following properties of the models.

* Each model carries the block's clock insertion as ``min_clock_tree_path``
  and ``max_clock_tree_path`` on ``core_clk`` and ``ctl_clk``. With propagated
  clocks at the chip, every arc counts from the block's clock pin.
* The block's own OCV is inside the arcs (5% on cells and nets, 10% on the
  SRAM macros). The chip must not derate the ``ctx_cache`` cell again.
* Inputs have no driving cell. The chip's driver and wire are timed by the
  chip.
* ``scan_en`` is held at 0, so it has no arc. The ``scan_in`` and
  ``scan_out`` arcs are the ones of the functional model, at the functional
  corners, which also serve shift hold at the chip. No model is written for
  shift mode, where every path has a 10 ns period.
* Ports that the block ties or ignores have no arc: the fixed AXI4 fields
  (``m_axi_arlen``, ``m_axi_wstrb`` and the like), the low address bits, the
  upper two write IDs, ``m_axi_rlast``, the AXI4-Lite protection and byte
  offset bits, and bit 0 of ``s_axil_bresp`` and ``s_axil_rresp``.

6.3 Netlist, parasitics and constraints
---------------------------------------

The netlist is written by ``write_verilog`` from the final database, without
the taps, fill and decaps, and without supply pins. The block is a hard macro
whose supplies are its M9 straps, so the chip's gate-level simulation and flat
timing need no supply pins. The SPEF files are sign-off's extraction of the
same database, one for each corner. The kit has one set of RC rules, so the
three files are equal.

The SDC files are the block's mode constraints as the timer holds them,
written by ``write_sdc`` after the mode's SDC is read on the final database.
The committed mode SDCs use the sign-off command's port budget helper, so the
written files are the ones to use outside this project. They hold each port
budget as a plain input or output delay.

6.4 What the models leave out
-----------------------------

A timing model holds only the arcs between the ports and the first or last
register. The following remain the block's own results and are not visible
at the chip.

* Register-to-register and macro paths inside the block, including the
  crossings between ``core_clk`` and ``ctl_clk``. Those crossings are timed as
  synchronous with 30 ps of skew between the two clock ports, so the chip
  must deliver both clocks within that skew and with edges of a similar
  slew.
* The internal margins of the database. The pre-update database of run
  eco-5 is signed off; inside it hold at FF is met by 4.9 ps (a scan link)
  and by 8.0 ps on the paths from ``ctl_clk`` to ``core_clk`` (run record
  of eco-5, sections 4 and 5). The chip sees none of these paths.
* The SRAM macros have a typical view only. Every path through a macro is
  timed on that view with a 10% derate, so figures that rest on it are
  estimates at SS and FF.
* Timing in shift mode, and any mode in which ``scan_en`` is 1.

6.5 Figures of the pre-update database
--------------------------------------

The figures below come from ``make views VIEW_DB=fix`` run on the
signed-off pre-update database of run eco-5 (die 228.096 x 339.120 um) with
the sign-off parasitics of that database (run record of eco-5, section 6).
The build took 6 minutes 56 seconds on three threads, and every read-back
passed. The release run of eco-6 built the same views again from the
same database and read the same figures. The kit-update database's
figures are in section 6.6. Timing that rests on the typical-only SRAM
views is an estimate.

The pins of this database's abstract, counted by edge from its LEF, are
given in the following table. They are the same as pass-2's, since the
outline and the pins are frozen.

=======  =====  ======  ======  =====================================
Edge     Pins   Inputs  Layers  Ports
=======  =====  ======  ======  =====================================
west     1,125  572     M4, M6  TX engine, ``core_clk``, ``ctl_clk``
east     1,123  570     M4, M6  RX engine
north    200    141     M5, M7  hints, AXI4-Lite, resets, scan
south    1,292  532     M5, M7  host AXI4
=======  =====  ======  ======  =====================================

The block has 3,740 signal pins, 1,815 inputs and 1,925 outputs. Pins on M4
are 0.240 x 0.024 um, on M5 0.024 x 0.240 um, on M6 0.320 x 0.032 um and on
M7 0.032 x 0.320 um. ``VDD`` and ``VSS`` are 21 pin shapes each on M9.

The clock insertion that each model carries is given in the following
table. Own script ``scripts/clock_tree.tcl`` on the same database and
parasitics read 272.6 to 329.9 ps on ``core_clk`` and 243.4 to 307.1 ps on
``ctl_clk`` at SS with the driving cell in place (run record of eco-5,
section 5).

==========  ==============  ==============
Corner      ``core_clk``    ``ctl_clk``
            model (ps)      model (ps)
==========  ==============  ==============
SS          234.4 to 303.8  219.8 to 286.7
TT          199.0 to 260.0  175.5 to 236.8
FF          182.0 to 240.4  151.9 to 210.7
==========  ==============  ==============

The clock-to-output of some outputs is given in the following table, read
back from the models with 5 fF on each output port and ideal edges at the
block's pins. Every figure counts from the clock edge at the block's pin
and is the larger of rise and fall.

==========================  ========  ================  ================  ================
Port                        Clock     SS (ps)           TT (ps)           FF (ps)
==========================  ========  ================  ================  ================
``tx_acq_rsp_valid``        core      661.1             512.7             430.1
``tx_rd_rsp_data[0]``       core      544.3             414.1             344.2
``m_axi_arvalid``           core      458.2             359.8             307.1
``m_axi_wdata[0]``          core      628.9             469.3             382.6
``s_axil_rdata[0]``         control   467.6             354.7             294.3
worst of 3,608 outputs                903.2             667.5             556.9
==========================  ========  ================  ================  ================

The setup and hold times of some inputs are given in the following table,
as setup / hold.

==========================  ========  ================  ================  ================
Port                        Clock     SS (ps)           TT (ps)           FF (ps)
==========================  ========  ================  ================  ================
``tx_acq_req_valid``        core      188.4 / 112.2     78.5 / 131.1      24.1 / 144.1
``tx_wr_data[0]``           core      -8.9 / 99.2       -58.6 / 114.9     -86.0 / 127.7
``m_axi_rdata[0]``          core      -8.1 / 85.6       -59.7 / 106.4     -87.7 / 121.0
``sched_hint_valid``        core      148.9 / 137.3     72.0 / 134.6      25.9 / 137.4
``s_axil_awvalid``          control   8.2 / 144.8       -38.2 / 141.5     -63.5 / 144.0
``core_rst_n``              core      72.3 / 129.8      13.0 / 123.9      -24.2 / 127.0
==========================  ========  ================  ================  ================

The hold times follow from the block's clock insertion, so an input must
stay valid up to about 150 ps after the clock edge at the block's pin. A
chip tree balanced to the block's insertion clocks its launching registers
later than that edge by about the insertion above (at least 151.9 ps at
FF), which exceeds the hold times in the table at every corner.

The power that the sign-off of the same database computed at SS with the
bench's workload activity is given in the following table (run record of
eco-5, section 4), grouped from sign-off's power of each instance, with
``power.macro_mw`` added to the macros. The static IR drop of that run was
1.935% on ``VDD`` (12.2 mV) and 1.929% on ``VSS``, inside the 2% limit. Both rest on the
macros' typical views and on ``power.macro_mw``, so they are estimates.

==========================  ==========
Group                       Power (mW)
==========================  ==========
SRAM macros                 92.0
Clock network               13.6
Registers                   10.7
Combinational cells         9.6
Total                       126.0
Leakage, in the total       3.6
==========================  ==========

6.6 Figures of the kit-update database
--------------------------------------

The figures below come from ``make views`` run at the release commit
``555a07f`` on the signed-off kit-update database with the parasitics of
its release sign-off, extracted with the kit update's raised M2 to M5
capacitance (run record of eco-6, section 6). Every read-back passed. The
outline, the pins and their layers are those of section 6.5, since the ECO
keeps them (``scripts/eco_compare.py``: 3,742 pins and 18 macros
unchanged). The netlist has 115,520 instances, 145 more than the
pre-update one. Timing that rests on the typical-only SRAM views is an
estimate.

The clock insertion that each model carries is given in the following
table. Own script ``scripts/clock_tree.tcl`` on the same database and
parasitics read 280.6 to 341.0 ps on ``core_clk`` and 248.1 to 316.9 ps on
``ctl_clk`` at SS with the driving cell in place.

==========  ==============  ==============
Corner      ``core_clk``    ``ctl_clk``
            model (ps)      model (ps)
==========  ==============  ==============
SS          242.0 to 314.3  224.5 to 296.0
TT          205.7 to 269.2  179.3 to 245.2
FF          188.2 to 247.8  155.3 to 218.5
==========  ==============  ==============

The clock-to-output of some outputs, and the setup and hold times of some
inputs as setup / hold, are given in the following table, read back as in
section 6.5.

==========================  ========  ================  ================  ================
Port                        Clock     SS (ps)           TT (ps)           FF (ps)
==========================  ========  ================  ================  ================
``tx_acq_rsp_valid``        core      691.5             537.0             450.9
``m_axi_wdata[0]``          core      650.4             483.9             394.3
worst of 3,608 outputs                943.0             697.8             584.0
``tx_acq_req_valid``        core      207.1 / 110.3     88.9 / 132.3      25.0 / 146.7
``tx_wr_data[0]``           core      -16.7 / 107.5     -65.7 / 122.4     -92.8 / 134.8
``s_axil_awvalid``          control   5.0 / 147.0       -41.8 / 145.1     -67.5 / 148.1
==========================  ========  ================  ================  ================

The raised wire capacitance adds about 10 ps of model insertion and up to
40 ps of clock-to-output at SS against the pre-update views. An input must
stay valid up to about 150 ps after the clock edge at the block's pin, as
in section 6.5, and the chip tree's insertion above (at least 155.3 ps at
FF) covers it.

The release sign-off of this database computed 127.0 mW at SS with the
bench's workload activity, and a static IR drop of 1.968% on ``VDD``
(12.4 mV) and 1.961% on ``VSS``, inside the 2% limit. Both rest on the
macros' typical views and on ``power.macro_mw``, so they are estimates.

7 Version 2
===========

Release 1.1 of the block reads version 2 in its ``ID`` register, and release
1.0 reads version 1. Software tells them apart as given in the following
table.

==============  =======  =======  ===================================
``ID`` value    Version  Release  ``ERROR`` flags
==============  =======  =======  ===================================
0x43584301      1        1.0      bits 0 to 2
0x43584302      2        1.1      bits 0 to 3, with ``host_error``
==============  =======  =======  ===================================

Version 2 adds ``ERROR.host_error`` (bit 3, write 1 to clear). It is set
when the host fabric returns an R beat or a B response that answers no
request of this instance, for example a response steered to the wrong one of
the two instances or sent twice. The block drops such a response, as version
1 does, and keeps working, so the flag reports a fault of the fabric. Like
the other flags it is cleared by ``core_rst_n`` and ``host_rst_n`` and kept
through ``ctl_rst_n``. The Context staging cache interface specification,
sections 7.1, 7.2 and 10.2, gives which responses are stray and when the flag
is set.

Version 2 is a metal-only change of the tape-out database, so its ports,
pins, clocks, resets and outline are those of version 1. The figures of
section 6 belong to version 1; those of version 2 are in section 7.1.

7.1 Figures of the metal-only database
--------------------------------------

Version 2's database is the spare database (the kit-update database with
spare cells) with the patch on spares: no cell added, removed, resized or
moved, and no wire changed below V1 (``scripts/meco_compare.py`` and
sign-off's ``frozen`` group, run meco-2). Its hand-off views come from
``make views VIEW_DB=meco``, which also ships the change list
``meco_changes.rst``. The figures below are from sign-off of this database
at ``b6f581d`` (run meco-2), with the kit update's raised M2 to M5
capacitance. Timing that rests on the typical-only SRAM views, and power
and IR drop, which rest on the macros' typical views, are estimates.

===============================  ========================  ========================
Figure                           Spare database            Version 2
===============================  ========================  ========================
Setup at SS                      +1.4 ps                   +0.8 ps
Hold at SS, TT, FF               +22.8, +15.0, +7.2 ps     +22.8, +15.0, +7.2 ps
Worst slew at SS                 under 0.32 ns             0.3184 ns
Clock insertion at SS, own       340.8 / 316.9 ps          340.8 / 317.0 ps
script (``core_clk`` /
``ctl_clk``)
Static IR drop                   1.970%                    1.970%
Power at SS                      127.1 mW                  127.1 mW
Spares used                      none                      165 of 2,926
===============================  ========================  ========================

The worst setup path is the database's own, from ``tx_wr_handle[8]`` to
the write crossbar's ``select_tx``, in both. The patch's tightest path at
SS runs from a write-back state register on ``core_clk`` into the
``ctl_clk`` register ``s_axil_rdata[1]``, +5.8 ps (own clock script,
``core_clk`` to ``ctl_clk``).

``make views VIEW_DB=meco`` at ``b6f581d`` built the views of this
database from sign-off's parasitics, and every read-back passed: the
abstract is 228.096 um by 339.12 um with 3,740 signal pins, the netlist
has 118,463 instances and 18 macros, and the change list reads 0 cells
added, removed, resized or moved. Against the kit-update views of section
6.6, model insertion and port timing moved by at most 3.1 ps
(``m_axi_wdata[0]`` at SS), as given in the following table
(clock-to-output, or setup / hold of an input).

==========================  ================  ================  ================
Figure                      SS (ps)           TT (ps)           FF (ps)
==========================  ================  ================  ================
``core_clk`` insertion      242.0 to 314.1    205.8 to 269.0    188.2 to 247.6
``ctl_clk`` insertion       224.5 to 296.1    179.4 to 245.3    155.4 to 218.6
``tx_acq_rsp_valid``        690.0             535.9             450.0
``m_axi_wdata[0]``          647.3             483.2             394.4
worst of 3,608 outputs      944.7             700.2             584.0
``tx_acq_req_valid``        206.6 / 110.4     88.3 / 132.3      25.9 / 146.7
``tx_wr_data[0]``           -16.8 / 107.5     -65.8 / 122.4     -92.9 / 134.8
``s_axil_awvalid``          5.1 / 149.9       -41.5 / 147.0     -67.3 / 149.3
==========================  ================  ================  ================

The spares that remain for later changes are given in the following
table. Version 2 uses 165 of the 2,926 spare cells of the 142 clusters;
of the 2,761 that it leaves, the 142 ``TIELOx1`` tie the clusters' unused
inputs, so 2,619 are free for a later patch.

=====================  =====  =========  =========
Master                 All    Used (v2)  Free
=====================  =====  =========  =========
``NAND2x1``            284    33         251
``NOR2x1``             284    23         261
``NAND3x1``            142    0          142
``NOR3x1``             142    0          142
``AOI21x1``            284    12         272
``OAI21x1``            284    8          276
``AOI22x1``            142    7          135
``OAI22x1``            142    2          140
``XOR2x1``             142    3          139
``INVx1``              284    22         262
``INVx3``              142    4          138
``BUFx2``              142    37         105
``BUFx4``              142    9          133
``TIEHIx1``            142    0          142
``TIELOx1``            142    0          none (ties)
``SDFHx1``             86     5          81 (78 ``core_clk``, 3 ``ctl_clk``)
=====================  =====  =========  =========
