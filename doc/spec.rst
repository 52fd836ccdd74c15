=====================================
Context staging cache specification
=====================================

1 Design
========

The context staging cache (``ctx_cache``) holds the 128-byte connection
contexts that the TX and RX engines of one 200G port of a storage SmartNIC
work on. An engine acquires a connection and gets a 9-bit slot handle, reads
and rewrites the two 512-bit rows of the context by handle, and releases the
handle. Contexts are fetched from host memory over an AXI4 master and are
written back when a dirty slot is reused. The transmit scheduler and the
receive parser send prefetch hints, so that most acquires hit. The chip
carries two instances of the block, one for each 200G port.

The block is built in ASAP7 for 800 MHz, with about 95,000 standard cells at
synthesis and 18 SRAM macros. It is implemented flat as one level named ``ctx_cache``, so
no partition is hardened and flat timing across a hierarchy does not apply.

What the ports and registers show is specified in the Context staging cache
interface specification. This document covers the structure behind them.

Release 1.0 of the block reads version 1 in its ``ID`` register. Release 1.1
reads version 2 and adds one error flag, ``host_error``, for host responses
that answer no request of the block (section 6.1). It is delivered as a
metal-only ECO on spare cells of the tape-out database. Its RTL, testbench
and reference model are one patch set, ``eco/rev2/rev2.patch``, which
``make rev2`` applies to copies of the release 1.0 files, so those files and
their checks stay as they are.

2 Sizes
=======

2.1 Storage
-----------

The sizing parameter is ``WAYS`` on the top module. It is 4 as planned, and 3
is accepted. The set count is fixed at 128 and the number of data banks
equals ``WAYS``. The sizes at ``WAYS = 4`` are derived in the following
table.

=================  ===========================================  =================
Item               Derivation                                   Result
=================  ===========================================  =================
Slots              4 ways x 128 sets                            512
Context            128 bytes = 2 rows x 512 bits                1,024 bits
Context store      512 slots x 1,024 bits                       524,288 bits
Data macro         ``fakeram_256x128``, 256 x 128 bits          32,768 bits
Data macros        524,288 / 32,768                             16
Bank               4 macros side by side, 256 rows x 512 bits   128 sets x 2 rows
Tag bits used      128 sets x 4 ways x 24 bits                  12,288 bits
Tag macros         ``fakeram7_128x64``, 2 ways per 64-bit word  2
Slot flops         512 x (2 state + 5 count + 1 dirty)          4,096
Pseudo-LRU flops   128 sets x 3 tree bits                       384
Fetch tracker      one host read of one row per entry           32 entries
Write-back table   one burst of two rows per entry              8 entries
Write-back buffer  2 rows x 512 bits                            1,024 bits
=================  ===========================================  =================

At ``WAYS = 3`` the block has 384 slots, three banks of four data macros and
the same two tag macros, with the way 3 field of tag macro 1 unused.

Both rows of a slot lie in bank ``way`` at bank rows ``{set, 0}`` and
``{set, 1}``. Macro ``k`` of a bank holds data bits ``128k+127`` to ``128k``.
Tag macro 0 holds ways 0 and 1 and tag macro 1 holds ways 2 and 3. Way ``w``
sits in word bits ``32(w mod 2)+23`` to ``32(w mod 2)``, and the upper 8 bits
of each field are written 0. A tag is valid only while its slot state is not
INVALID, so the tag macros need no reset.

2.2 Macro area
--------------

The macro area is derived in the following table from the kit's LEF sizes.

====================  =====  ===============  ================
Macro                 Count  Size (um)        Area (um2)
====================  =====  ===============  ================
``fakeram_256x128``   16     16.72 x 84.00    22,471.7
``fakeram7_128x64``   2      16.72 x 21.60    722.3
Total                 18                      23,194.0
====================  =====  ===============  ================

Every signal pin of both macros lies on M4 along the macro's west side in R0
orientation. A data macro has 267 signal pins and a tag macro 138. Both
obstruct M1 to M4 only, so M5 to M7 route over them.

2.3 Pins
--------

The pin count of each edge is derived from the port list in the following
table.

======  =====  ==================================================================
Edge    Pins   Ports
======  =====  ==================================================================
West    1,125  TX engine (acquire 26, response 36, release 11, read request 11,
               read response 515, row update 524), ``core_clk``, ``ctl_clk``
East    1,123  RX engine, as TX without the clocks
South   1,292  host AXI4 (AW 91, W 579, B 9, AR 91, R 522)
North   200    hints 52, AXI4-Lite 112, resets 3, scan 33
Total   3,740
======  =====  ==================================================================

2.4 Outline
-----------

The outline is a rectangle with a height to width ratio of 1.5 and a starting
utilization of 48%, which is lowered from the usual figure because the
crossbars are wire-bound. Utilization counts macros and standard cells over
the core area, so the core is sized as follows.

* Core area = (23,194.0 um2 + cell area) / 0.48
* Core width = square root of (core area / 1.5)
* Core height = 1.5 x core width

The cell area is set from the synthesized netlist, and the outline is fixed
at RTL freeze. The planning estimate was a core of about 210 um by 315 um, and
the floorplan figures below are quoted at that size. The synthesized RTL of
commit ``cc0ce97`` (12,834.2 um2 of cells) gives the frozen core (run
pass-1). The die around it has a height of exactly 1.5 times its width. Its
margins are 1.512 um on the west and east, 2.16 um on the south and 3.24 um
on the north, which keep the cell rows on the M2 track pattern and the north
macro row on the M4 tracks. The outline is given in the following table.

=============================  ====================
Figure                         Value
=============================  ====================
Die                            226.800 x 340.200 um
Die area                       77,157.4 um2
Core                           223.776 x 334.800 um
Utilization at floorplan       48.09% (pass-1), 47.89% (lay-1)
=============================  ====================

2.5 Cell count
--------------

The plan estimated about 52,000 cells. The synthesized netlist at
``WAYS = 4`` is larger, and the planned size is corrected to the figures in
the following table (run place-2, commit ``ac62d6e``).

=============================  ==========
Figure                         Value
=============================  ==========
Cells after synthesis          94,033
Flip-flops                     18,983
Cell area after synthesis      12,459 um2
Cells after placement          110,883
Cell area after placement      16,193 um2
=============================  ==========

The count of each unit is given in the following table, from a hierarchical
synthesis of the RTL of run place-1, which keeps module boundaries and so
totals more than the flat netlist.

=========================  ======  ========
Unit                       Copies  Cells
=========================  ======  ========
``slot_controller``        1       55,230
``engine_read_port``       2       12,376
``fetch_tracker``          1       6,576
``write_crossbar``         1       6,391
``acquire_port``           2       6,284
``engine_write_port``      2       5,744
``writeback_unit``         1       4,766
``context_bank``           4       4,616
``read_crossbar``          1       3,756
``host_axi_master``        1       2,722
``control_regs``           1       2,587
``tag_lookup``             1       1,668
``hint_arbiter``           1       1,311
=========================  ======  ========

About 5,300 of the flip-flops hold the slot states, counts and dirty bits,
and about 8,800 hold data path rows (bank output registers, read response
buffers, row update registers and the write-back buffer). The synthesized
count stays within 1.5 times the sign-off size limit of 104,000 cells.

3 Units
=======

The RTL has one module per file. The SRAM macros and the ICG cell are
instantiated only inside their wrappers. The units are listed below.

=========================  ======  ==============================================================
Unit                       Count   Function
=========================  ======  ==============================================================
``hint_arbiter``           1       Two 4-entry hint queues and the lookup arbiter.
``tag_lookup``             1       Set hash, tag macro read, four-way compare, claim forwarding
                                   and tag write.
``slot_controller``        1       Slot state, counts, dirty bits and pseudo-LRU in flops, victim
                                   pick and merged slot updates.
``acquire_port``           2       Request register, replay queue, release queue held behind the
                                   engine's earlier requests, response queue.
``fetch_tracker``          1       32 outstanding row reads, ARID per entry, row landing per slot.
``writeback_unit``         1       Victim row reads, two-row buffer, table of 8 write-backs.
``host_axi_master``        1       AR, R, AW, W and B channel logic.
``context_bank``           WAYS    Four data macros, bank arbiter, input and output registers.
``read_crossbar``          1       Bank outputs to TX read, RX read and write-back.
``write_crossbar``         1       TX update, RX update and fill to the banks, with one-hot
                                   selects registered at every macro.
``engine_read_port``       2       Read request register and response buffer.
``engine_write_port``      2       Row update request register.
``engine_order``           6       Same-edge order against the other engine's port, two in each
                                   read port and one in each write port.
``control_regs``           1       AXI4-Lite slave, registers, statistics and error flags.
``sram_256x128``           4 WAYS  Wrapper of ``fakeram_256x128``.
``sram_128x64``            2       Wrapper of ``fakeram7_128x64``.
``clock_gate``             n       Wrapper of ``ICGx1_ASAP7_75t_R``, one for each gated register
                                   group. The flow copies each gate, one copy
                                   for each leaf group of the clock tree.
=========================  ======  ==============================================================

The kit ships no simulation model of ``fakeram7_128x64``, and its
``fakeram_256x128`` model ORs writes into the old word. The testbench
therefore uses its own models of both macros, which read the old word and
replace the whole word on a write.

4 Pipelines
===========

4.1 Acquire pipeline
--------------------

The acquire pipeline has five stages, A0 to A4. Edge 0 is the request
handshake, and each stage ends at the edge given in the following table.

=====  ==========  ===========================================================
Stage  Ends at     Work
=====  ==========  ===========================================================
A0     edge 0      Request registered at the port.
A1     edge 1      Arbitration of one request, set hash, tag macro address.
A2     edge 2      Four-way compare with claim forwarding, one-hot set select
                   registered.
A3     edge 3      Counts, states and pseudo-LRU of the set read from flops,
                   victim pick, slot update registered.
A4     edge 4      Response valid, first edge at which it can complete. Slot
                   update written into the slot flops.
=====  ==========  ===========================================================

A1 takes one request per cycle in the following order of priority: a claim's
tag write, the replay queues, new acquires (TX and RX in turn) and hints
(scheduler and parser in turn).

A3 is the critical path by design. The victim pick for a set must complete in
one cycle from registered counts and pseudo-LRU state, so that an acquire and
an eviction can never both claim a slot, and it cannot be pipelined. Its logic
depth is set in the RTL from the first placed timing.

The pick ends at a few A4 registers, and the slot flops are written from them
one cycle later, so that the pick never drives the enables of all 512 slots.
Until the write lands, the next request's A3 takes it from the A4 registers,
and the A2 read and the release read merge it as an event of the edge at
which it lands. At that edge a fill error or a release of the same slot wins
over the written count, because both were formed with that count already
forwarded.

4.2 Tag write and claim forwarding
----------------------------------

A claim's tag write is registered out of A3 and issued in A4, where it takes
that cycle's A1 slot, so each claim costs one lookup bubble. A tag word holds
two ways and the macro has no write mask, so the write carries the whole
64-bit word. A lookup can therefore read a tag word up to two cycles before a
claim to it lands. The pipeline keeps the last two claims (set, way and
connection ID) and applies them to the hit decision in A2 and A3 and to the
write word. A claimed connection becomes a hit on its new way, and a stale
match on a claimed way becomes a miss.

4.3 Read and update pipeline
----------------------------

The read pipeline has five stages, R0 to R4, given in the following table.
Row 1 follows row 0 one cycle behind, so one engine sustains one read request
every two cycles.

=====  ==========  ===========================================================
Stage  Ends at     Work
=====  ==========  ===========================================================
R0     edge 0      Request registered at the port.
R1     edge 1      Bank arbitration, macro address and enable. The macro
                   reads at edge 1.
R2     edge 2      Macro output registered in the bank output register.
R3     edge 3      Read crossbar into the port's response buffer.
R4     edge 4      Response valid, first edge at which row 0 can complete.
=====  ==========  ===========================================================

A row update is registered at its port at edge 0, arbitrated in the same
cycle as R1 and written at edge 1. An update and a read accepted at the same
edge therefore meet at the bank arbiter, where the update wins. Across the
engines, ``engine_order`` holds a request at its port until the other
engine's request that it must follow, accepted at the same edge, has been
served, because either can still sit behind a request for another bank. A
read also waits while its own engine's write port holds an update of its
slot in this way, since the update would otherwise not reach the bank ahead
of it. Each
bank serves one row per cycle, in the priority order of the interface
specification, section 6.3. Fill data is never held back, so the fill path
writes a row within a fixed number of cycles of its R beat. The beat and its
ID are registered at the handshake edge. The slot handle is looked up from the
registered ID and registered with a second copy of the data at the next edge,
and the bank writes the row at the edge after that.

The write crossbar picks each macro's write data from the fill, TX and RX
rows. Every macro has its own one-hot select registers for the three
sources, loaded at the same edge as the fill and TX request registers from
their next state, so that each select net drives only the 128 data bits of
one macro. Fill wins over TX, and RX is taken when neither claims the bank.
In run pass-2 the fill and TX request registers drove the selects of all 16
macros, which gave the worst setup path at SS.

5 Slot protocol
===============

5.1 States
----------

A slot is INVALID, FILLING, EVICTING or VALID, and also has a 5-bit reference
count and a dirty bit. A failed fetch is an event rather than a held state,
because the slot drops every reference in the same update that ends the
fetch. The transitions are given in the following table.

=========  =========  ===========================================================
From       To         When
=========  =========  ===========================================================
INVALID    FILLING    claimed
VALID      FILLING    claimed while clean with a count of 0
VALID      EVICTING   claimed while dirty with a count of 0
EVICTING   FILLING    both old rows are in the write-back buffer, and the fetch
                      may be issued
FILLING    VALID      both rows have returned with OKAY
FILLING    INVALID    the fetch failed, with the count cleared in the same update
=========  =========  ===========================================================

5.2 Rules
---------

The following rules order the protocol.

1. A victim is a slot of the set that is INVALID, or VALID with a count of
   zero. Pseudo-LRU orders the candidates. FILLING and EVICTING slots and
   slots with a nonzero count are never candidates.
2. A claim sets the tag to the new connection and the count to 1 for an
   acquire or 0 for a hint. It happens only when the fetch tracker has two
   free entries and, for a dirty victim, the write-back table has a free
   entry. Otherwise an acquire goes to its replay queue and a hint is dropped.
3. An EVICTING slot's fetch is issued only after both old rows are in the
   write-back buffer, so fill data can never overwrite unsaved rows.
4. A fetch of connection X waits while X has an entry in the write-back
   table. A pending entry is retired by an OKAY write response.
5. A slot leaves FILLING only when both of its tracker entries have returned,
   in either order, or when its fetch is cancelled before either read was
   issued (rule 10). A fetch with an error on either row fails. The slot then
   returns to INVALID with a count of 0, and every acquire that held a
   reference is answered with an error from its port's table. No error
   response carries a reference, and an engine never releases after one. An
   acquire whose A3 falls in the cycle of the failed end is answered with an
   error too.
6. A hint that finds its connection in any state other than INVALID, or in
   the write-back table, is dropped. An acquire that finds it FILLING or
   EVICTING takes a reference and is answered when the slot becomes VALID. A
   fill completion in the same cycle as the acquire's A3 is forwarded into A3.
7. Releases have their own channel. A release takes effect only after every
   row update that the same engine issued before it has been written, and
   every read that the same engine issued before it has read both rows from
   the bank. Otherwise a posted update could land after the slot was chosen
   as a victim, or a read could return the next connection's rows.
8. All updates of one slot at one edge merge: the A3 result, a release from
   each engine, a dirty mark from each engine's row update, and fill or
   write-back completion. A3 writes only the fields that it changes.
9. A write-back that ends with an error keeps its table entry, marked failed.
   Its connection is not fetched, and every acquire of it is answered with an
   error without taking a slot, until software clears the entry.
10. When a write-back of X ends with an error while a slot claimed for X waits
    to fetch it, the waiting fetch is cancelled and fails (rule 5). Its
    tracker entries are freed without a read. The cancellation happens only
    once the slot is FILLING, so that a slot is never freed before its old
    rows are in the write-back buffer.
11. The count saturates at 31. An acquire that would pass it waits in the
    replay queue until a release lowers the count.

5.3 Protocol models
-------------------

The slot protocol is model-checked in Murphi, and ``make model`` runs the
models outside CI. A message-level model covers the slot states, the fetch
tracker, the write-back table, releases behind the engine's own requests and
host responses in any order. A cycle-level model of the lookup pipeline covers
A1 to A4 with the slot flops, the tag words, the claim forwarding at
distances one and two, the fill forwarding into A3 and the slot update
written from the A4 registers one cycle late, as section 4.1 gives it. Both
are run at the smallest size at which requests collide, and they check
ownership, data, order and deadlock. The cycle-level model reads the slot
flops as they stand after the A2 edge, so the merge logic of the A2 read and
the release path's early count read are covered by the testbench alone.

6 Host interface
================

The host interface is the fetch tracker's IDs, the write-back table and
buffer, the W burst state and the AXI4 master. A fetch issues one read of one
row per tracker entry, with the entry number as ARID, and the tracker steers
each returning beat to the fill path. A write-back reads the victim's two rows
through the read crossbar into the buffer and sends them as one burst once
both are there. The table keeps the connection of each write-back until its
write response.

WDATA is taken from the buffer's two rows by the beat. Sixteen copies of the
WLAST register each select the row for 32 bits of WDATA, so that no select
net spans the 512 outputs. In run pass-2 one register drove all of them and
the output budget at SS was missed by 23 ps.

The host fabric is shared with the chip's other instance and is not reset with
this block's core. The host interface therefore keeps its state through a
core reset alone. It completes what it has presented, discards responses whose
slots are gone and reuses no ID until its response has returned. It is cleared
only by ``host_rst_n``.

6.1 Stray responses
-------------------

A host response that answers no request of the block is stray. Both
releases drop it, and release 1.1 also sets ``ERROR.host_error``. The unit
that owns the response's ID detects it in the cycle after the transfer, from
the registered beat (``r_valid`` or ``b_valid``), as given in the following
table.

=========================  ===================  ==============================================
Response                   Unit                 Stray when
=========================  ===================  ==============================================
R beat                     ``fetch_tracker``    its entry is neither ISSUED nor DRAIN
B response, ID 0 to 7      ``writeback_unit``   its entry is not WAIT_B
B response, ID 8 to 31     ``host_axi_master``  always, because no write-back uses these IDs
=========================  ===================  ==============================================

The filter that keeps B responses with ``m_axi_bid[4:3]`` other than 0 away
from the write-back table stays as it is. Beside ``b_valid``, the master
registers such a response as ``b_stray``, and the write-back unit takes it
into its own event register together with the responses of its table.

Each of the two units registers its detection once (``ev_host_error``), and
``control_regs`` ORs the two events into bit 3 of ``error_flags`` on
``core_clk``. The event register adds one cycle, so the flag is set at the
second ``core_clk`` edge after the edge of the stray transfer. Both event
registers are held at 0 by the core logic reset, so a response taken while a
core or host reset is sampled low is not flagged. The clear comes from the
``ctl_clk`` side. Bit 3 of an ``ERROR`` write travels in ``command_error``
with the other three bits, and the clear is applied on ``core_clk`` as for
the other flags, so a new event in the clearing cycle wins.

The revision adds the registers in the following table. They all have
synchronous resets, so each can be rebuilt from a spare scan flip-flop with
the reset as logic on its D input.

=====================================  ========  ==============  ===========================================
Register                               Clock     Reset           Next state
=====================================  ========  ==============  ===========================================
``u_fetch_tracker.ev_host_error``      core_clk  ``rst_n``       R beat on an entry neither ISSUED nor DRAIN
``u_host_axi_master.b_stray``          core_clk  ``host_rst_n``  B transfer with ``m_axi_bid[4:3]`` not 0
``u_writeback_unit.ev_host_error``     core_clk  ``rst_n``       B on an entry not WAIT_B, or ``b_stray``
``u_control_regs.error_flags[3]``      core_clk  ``rst_n``       set by either event, cleared by a command
``u_control_regs.command_error[3]``    ctl_clk   ``ctl_rst_n``   bit 3 of an ``ERROR`` write
=====================================  ========  ==============  ===========================================

Of the existing registers, only the read data register ``r_data`` of
``control_regs`` has a new next state, in bits 0 and 1 (the ``ID`` value
``0x43584302``) and bit 3 (``ERROR[3]``). Every other register keeps its
name and its next-state function, so that a synthesis of the revision
differs from the 1.0 netlist only in these cones.

7 Clocks and resets
===================

7.1 Clocks
----------

The clocks are listed in the following table.

=============  ========  ==========  ===========================================
Clock          Period    Mode        Source
=============  ========  ==========  ===========================================
``core_clk``   1.25 ns   func        chip clock controller
``ctl_clk``    2.5 ns    func        divided by 2 from the core clock's source
both           10 ns     shift       scan clock
=============  ========  ==========  ===========================================

The control clock enters at its own port, and its rising edges coincide with
every second rising edge of ``core_clk``. The SDC creates both clocks on their
ports with edges at zero, so the paths between them are timed as synchronous.
No synchronizer is used. A core-domain event that the control domain must see
is held as a level until it is acknowledged, so it is never missed between
control edges.

The chip holds the skew between the two clock ports at the block boundary to
30 ps. That allowance is added to the uncertainty between the two clocks, as
derived in the following table.

=======  ==================  ============  ==================
Check    Uncertainty         Port skew     Between the clocks
=======  ==================  ============  ==================
Setup    40 ps               30 ps         70 ps
Hold     10 ps               30 ps         40 ps
=======  ==================  ============  ==================

7.2 Resets
----------

The resets are synchronous and active low, and each is sampled by its own
clock. Their effects and minimum lengths are given in the Context staging
cache interface specification, section 9.

* ``core_rst_n`` clears the core and discards the cache contents, dirty rows
  included.
* ``host_rst_n`` clears the host interface, ``CTX_BASE`` and the core. The
  chip asserts it only together with the host fabric's own reset.
* ``ctl_rst_n`` clears ``CONFIG`` and the AXI4-Lite slave.

``CTX_BASE`` is held in ``ctl_clk`` registers but cleared by the registered
``host_rst_n``, because the host interface forms every fetch and write-back
address from it, also for work claimed before a control reset. Its write
enable includes ``ctl_rst_n``, so that a write is taken at the edge at which
``s_axil_bvalid`` rises for it and not at an edge at which the slave is in
reset with the write's AW and W still held.

The core logic uses ``core_rst_n`` combined with ``host_rst_n``. A reset may
pass through at most two registers on its way to the logic, and every clock
gate is enabled while its domain's reset is asserted, so that gated registers
see the reset. The minimum lengths follow from these rules.

* With a core or host reset of 8 core cycles, every register behind it,
  gated ones included, is held from the fourth edge for at least seven edges.
  ``CTX_BASE`` samples a host reset of that length at 4 control edges.
* With a control reset of 4 control cycles, every command level is low after
  the third control edge. The core drops its acknowledge at the next core
  edge, so the handshake is idle while the control logic is still held in
  reset.

8 Modes and scan
================

The block has two modes, ``func`` and ``shift``. In ``shift`` both clocks run
at 100 MHz. The design uses full scan, clock gating and synchronous reset.

There are 16 scan chains, with ports ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``. Chain 15 holds the control-domain registers and chains 0
to 14 the core-domain registers, so no chain mixes clocks. The RTL declares
the scan ports and ties ``scan_out`` low, and the chains are stitched in the
flow. Every clock gate is an ICG cell whose test enable is ``scan_en``.

In ``func`` the constraints hold ``scan_en`` at 0, so the chip must keep it
static there. In ``shift`` it is timed from the port to every SE pin and
every clock gate's test enable, with the port budget of 50% of 10 ns.

9 Floorplan
===========

9.1 Macro rows
--------------

The outline holds two rows of data macros with a logic band between them.
From north to south the block is stacked as follows.

==================  ===========  ==================================================
Band                Height       Content
==================  ===========  ==================================================
North macro row     84 um        banks 0 (west end) and 1 (east end), flush with
                                 the north edge
Center band         H - 188 um   tag macros, lookup, slot controller, port logic
South macro row     84 um        banks 2 (west end) and 3 (east end)
South strip         20 um        host AXI4 registers, fetch tracker, write-back
                                 buffer
==================  ===========  ==================================================

At the planning height of 315 um the center band is 127 um tall.

Within a bank the macros are placed in facing pairs, MY then R0, so each
pair's 534 signal pins share one channel of 14 um. A bank is four macros and
two channels wide, and a row is derived as follows.

* Row width = 8 x 16.72 um + 4 x 14 um = 189.76 um
* Gap between the banks of a row = core width - 189.76 um - 2 x 2 um side
  clearance

The floorplan script computes the gap from the synthesized width. At the
planning width of 210 um it is about 16 um. The script stops when the gap
falls below 8 um, so the core must be at least 201.76 um wide. Each macro
has a placement halo of 2 um. A channel of 14 um offers 897 vertical tracks
(M3 388, M5 291, M7 218) to its 534 pins.

The tag macros sit at the top of the center band below the north gap, as a
facing pair with one channel. The lookup pipeline and the slot controller are
placed below them. TX port logic is placed in the west of the center band and
RX port logic in the east. Each bank's registers are placed at the mouth of
its pin channels, because each bank takes write data from three sources and
sends read data to three sinks.

The gap between the two banks of each row carries a soft placement blockage.
Logic placed there draws the inner channels' read and write data across the
neighbouring macros, where M6 is the only free horizontal layer, and global
routing overflowed there in run pass-1.

9.2 Pins
--------

The pin edges and layers are given in the following table.

==================================  ======  ==========  ========================
Ports                               Edge    Layers      Part of the edge
==================================  ======  ==========  ========================
``tx_``                             west    M4, M6      center band
``core_clk``, ``ctl_clk``           west    M4, M6      middle
``rx_``                             east    M4, M6      center band
``m_axi_``                          south   M5, M7      whole edge
hints, ``s_axil_``, resets, scan    north   M5, M7      gap, then over the north
                                                        macros
==================================  ======  ==========  ========================

North pins that do not fit the gap are placed over the north macros on M5 and
M7, which the macros do not block.

9.3 Routing and power
---------------------

Signals route on M2 to M7, and M1 carries only cell pins and rails. M8 and M9
carry the power mesh, and the block's supply pins are its M9 straps.

The grid is given in the following table. M7 to M9 stand at 10.8 um so that
a strap crosses every macro, because at 21.6 um (run pass-2) the tag macros
lay between two M7 straps and drew their current over 10 um of M6, which gave
3.50% of drop. The core M5 straps at 5.4 um keep the clock trunk buffers in
the macro channels within 3 um of a strap.

=====  ========  ==========  ===========================================
Layer  Width um  Pitch um    Use
=====  ========  ==========  ===========================================
M1     0.018     0.54        Followpin rails
M2     0.018     0.54        Followpin rails
M5     0.12      5.4 / 2.7   Core straps / straps over the macros' M4 pins
M6     0.288     10.8        Core straps
M7     0.544     10.8        Core straps
M8     1.6       10.8        Mesh
M9     1.6       10.8        Mesh and supply pins
=====  ========  ==========  ===========================================

Both clocks enter at the middle of the west edge, which keeps the farthest
register about 370 um of route from the port. The core clock trunk runs on M6
and M7, and only the last leaf level uses M4 and M5. The tree stage builds
every clock buffer and clock gate in LVT, and the closure's routed ECO round
moves each of them to the SLVT master of the same footprint, keeping its
wires (section 9.4). The kit update bans none of these cells. The tree
reaches 18 macro clock pins spread over the outline.

9.4 Clock trees
---------------

Both clock trees are built by the flow's own script, in the levels given in
the following table. Every register is one cell below a tap, so gated and
free registers see the same number of stages. The tree builder is called by
the stage but given no net to build.

==========  ========================================================================
Level       Structure
==========  ========================================================================
Port        ``BUFx24`` beside each west-edge clock pin
Trunk       H-tree from the core's centre over six splits (64 regions of 28 x 42 um),
            ``BUFx24`` at splits 0, 1, 2 and 4, one for each branch of a node and at
            most eight loads a buffer, trunk nets at double spacing
Taps        ``BUFx16f`` at the centre of each region, at most seven weighted leaf
            loads (a clock gate counts 2.5)
Leaves      ``BUFx16f`` for at most 24 free registers, or a copy of the clock gate
            (``ICGx8DC``, same enable and test enable) for at most 24 gated
            registers, each group within 30 um (half perimeter)
Macros      one ``BUFx16f`` beside each macro clock pin, driven from a tap
Control     own leaves of at most 16 registers within 25 um, taps of at most four
            leaves, two branch buffers
==========  ========================================================================

A trunk node that falls inside a macro is moved to the nearest point clear of
every macro, because the macros of a pair abut and the first edge found could
be 27 um away. Clock wires are estimated on M6 in the tree stage, which came
within 5 ps of a global route of the clock nets at the latest register.

After the tree is built, taps and leaves whose registers all arrive more than
20 ps ahead of the latest register are moved to smaller cells, to narrow the
spread around the mean arrival that the port budgets count from. The control
clock is delayed ahead of its port buffer until the middles of the two
clocks' latency ranges are within 15 ps.

The routed ECO round (``flow/clock_vt.tcl``) then gives every buffer and
clock gate that drives a clock net its SLVT master. On run pass-3's
database, which read 367.4 ps of core insertion at SS with the cells in
LVT, the same wires with the 1,778 cells in SLVT read 322.1 ps at SS and
251.8 ps at FF, skew 49.6 ps, and 304.5 ps on the control clock
(``scripts/clock_tree.tcl`` on sign-off's SPEF of that database).

10 Margins and budgets
======================

10.1 Timing
-----------

Timing is signed off at SS (0.63 V, 100 C) with hold also at FF. Figures
marked *est.* rest on the macros' typical-only Liberty and are estimates. The
conditions and margins are given in the following table.

====================================  =================  ===================
Item                                  Limit              Design margin
====================================  =================  ===================
OCV derate, cells and nets            5%
OCV derate, macros (typical only)     10%
Setup uncertainty                     40 ps
Hold uncertainty                      10 ps
Macro clock to output at SS                              about 240 ps, est.
Setup slack at SS                     at least 0 ps      at least 40 ps
Setup slack, SS with M2-M5 +15% C                        at least 0 ps
Insertion delay, ``core_clk``         350 ps             320 ps
Insertion delay, ``ctl_clk``          420 ps             380 ps
Skew                                  80 ps              70 ps
Clock-pin slew at TT                  60 ps              55 ps
SLVT share of cells                   25%                20%
Free cell area for ECO sizing                            about 10%
====================================  =================  ===================

The insertion limits are fixed because the neighbouring blocks balance to
them. A path closed at 40 ps of slack has about a third of its delay in M2 to
M5 wire load, so the kit update's capacitance costs it about 55 ps before any
banned cell is replaced. The pre-update database is therefore closed with
the design margins above, which are not limits.

The setup margin for the update is bought on the routed database by Vt
swaps alone (``flow/eco_margin.tcl``), after the closure's ECO round and
before fill. The round's database is extracted once with the kit update's
raised M2 to M5 rules and once with the stock rules, and the swaps aim 20 ps
above zero setup slack at SS with the raised RC. A swap keeps the footprint
and the wires. No swap goes to a master that the update bans, and none may
make an endpoint fail hold at FF.

10.2 Port budgets
-----------------

Each budget is the external share of the period, counted from the mean clock
arrival at the registers. The internal share left for the path from the pin
to the first register, or from the last register to the pin, is derived in
the following table.

===========================  =========  ========  ===========  =============
Ports                        Clock      Period    External     Internal
===========================  =========  ========  ===========  =============
Engine (``tx_``, ``rx_``)    core_clk   1,250 ps  500 ps       710 ps
Hints                        core_clk   1,250 ps  560 ps       650 ps
Host AXI4                    core_clk   1,250 ps  625 ps       585 ps
AXI4-Lite                    ctl_clk    2,500 ps  1,250 ps     1,210 ps
Resets, scan in and out      own        own       50%          half, less 40 ps
===========================  =========  ========  ===========  =============

The internal share is the period less the external budget and the 40 ps setup
uncertainty. In ``shift`` every port has a budget of 50% of 10 ns, and
``scan_en`` has its budget in ``shift`` only (section 8).

10.3 Static IR drop
-------------------

The limit is 2% of the supply on each rail, which is 12.6 mV at 0.63 V. The
drop is computed at SS with the workload's activity for the standard cells,
3.0 mW for each 256x128 macro and 1.0 mW for each 128x64 macro, fed from the
M9 supply pins. The macros alone draw 50 mW, which is 79 mA at 0.63 V. The
cell power is set from the first power run.

11 Kit update ECO
=================

The kit update is taken by ECO on the closed database. The pre-update
database uses the kit as installed, banned cells included. The update makes
two changes, both applied by script from the installed kit.

* It bans the SLVT AOI and OAI cells with three or four inputs (``AOI21``,
  ``AOI211``, ``AOI22``, ``AOI31``, ``OAI21``, ``OAI211``, ``OAI22`` and
  ``OAI31``, every drive) and the smallest XOR and XNOR cells
  (``XOR2xp5`` and ``XNOR2xp5``) in every Vt.
* It raises the unit wire capacitance of M2 to M5 by 15%.

The ECO must meet the following rules.

* No banned instance is left.
* Fewer than 5% of the instances change beyond the banned ones.
* The outline, the pins and the macro placement do not change.
* Every limit of section 10 is met.

The frozen design's RTL and scripts stay as they are, so that ``make``
rebuilds the pre-update database. The ECO is a script on that database. Any
RTL or test change that it needs is a patch in ``eco/`` that ``make`` applies
to a copy.

12 Spare cells and metal-only changes
=====================================

12.1 Spare cells
----------------

The tape-out database carries spare cells, so that a functional fix after
tape-out can be made in the metal layers alone. The spares are added by a
routed ECO round on the signed-off kit-update database (flow variant
``spare``). No existing cell moves or changes master.

Each cluster holds the same mix, chosen for the patches that are usual
after tape-out: decodes and gating, and-or terms, compares, polarity and
drive fixes, and a register or two. The gates are RVT cells of the middle
drive, none of them a master that the kit update bans. The flip-flop is the
design's scan flop, so that a later use touches only D and QN. The mix of one
cluster is given in the following table.

=====================  ======  ===========================================
Master                 Count   Use
=====================  ======  ===========================================
``NAND2x1``            2       two-input inverting gate
``NOR2x1``             2       two-input inverting gate
``NAND3x1``            1       three-input inverting gate
``NOR3x1``             1       three-input inverting gate
``AOI21x1``            2       and-or-invert
``OAI21x1``            2       or-and-invert
``AOI22x1``            1       and-or-invert, two pairs
``OAI22x1``            1       or-and-invert, two pairs
``XOR2x1``             1       compare, parity, polarity select
``INVx1``              2       inverter
``INVx3``              1       strong inverter
``BUFx2``              1       buffer
``BUFx4``              1       strong buffer
``TIEHIx1``            1       constant one for a patch
``TIELOx1``            1       ties every spare input of the cluster
``SDFHx1`` (LVT)       0 to 2  register, see below
=====================  ======  ===========================================

The spare area is about 2% of the standard-cell area. Of the 142 clusters,
86 lie on a 20 um grid over the logic area, outside the macros, their halo
and the channels between the banks, so that no logic is more than about
14 um from a cluster. The other 56 are placed where changes are likeliest:
14 clusters each at the control registers, the fetch tracker, the
write-back unit and the host master, at the centres of a k-means split of
each unit's registers. The spares take 319.1 um2, 1.88% of the 17,001.7 um2
of standard cells (fill, decap and taps aside).

A spare flip-flop is useful only if it is clocked and on a scan chain, so it
is placed beside a register of a free, ungated leaf net of the tree: a leaf
net with fewer than 24 sinks that no clock gate drives. The spare takes
that register's leaf net and scan enable, and its place in the chain: the
spare's scan input is the register's old one, and its QN feeds the
register's scan input. A cluster gets a ``core_clk`` flip-flop only where
such a register lies within 20 um of its centre, which leaves 60 clusters
without one (most of the fetch tracker's registers are gated). The four
``ctl_clk`` spares sit in the four control-register clusters nearest to the
control clock's registers, on chain 15, so that the chain does not cross
the die. In all, 86 spare flip-flops are added: 82 on ``core_clk`` and 4 on
``ctl_clk``.

Spare inputs are tied low through the cluster's ``TIELOx1``, outputs are
left open, and every spare is dont_touch. Because the spare round
rerouted leaf clock nets and scan links, a fix round on sign-off's
parasitics of its result follows.

12.2 Metal-only changes
-----------------------

A metal-only change reconnects spares and nothing else: no cell is added,
removed, resized or moved, the fill stays, and only wires and vias on V1
and above change. The patch is found by synthesising the revised RTL and
comparing it, register by register, with the spare database's netlist. It
is then mapped onto the nearest unused spares of each type, and its timing
is closed by the choice of spares, spare buffers included, since no repair
runs. Only the changed nets are rerouted, incrementally. A stop of the
detailed router on a pin without access ends the change, because a full
routing is not a metal-only change.

The mapping follows six rules, which the first two routed changes of
release 1.1 gave (runs meco-1 and meco-2):

* A register whose next state changes keeps its D cone. Its new D is the
  old D net XOR the difference of the two next states, and the XOR is a
  spare at the register, so that the old path gains one gate and no wire.
* An inverter with three loads or more takes a strong spare inverter
  (``INVx3``).
* A patch input from a port passes two spare buffers beside the port
  buffer, since the ports' external delay is 0 for hold.
* A net of the database that the patch reads is tapped once, by a spare
  buffer beside its driver, and a patch net with more than eight loads is
  split behind spare buffers.
* The gate that drives an added register's D pin is the spare nearest to
  the register's spare flip-flop, so that the flop's D wire is short; only
  the gate's inputs travel. Placed by the mean of its connections, the
  ``AOI21x1`` before the write-back unit's new flag drove 19.6 fF to its
  flop in run meco-1, with 0.3244 ns of slew at SS against the limit of
  0.32 ns.
* No patch wire spans more than 80 um between a driver and the centre of
  its loads: a longer one passes strong spare buffers (``BUFx4``) spaced
  evenly along it. With the rule before it, the stray-B flag's 213 um wire
  to the write-back unit behind a ``BUFx2`` read 0.313 ns of slew in the
  estimate.

The mapped patch is timed before its routing, on the spare database's
sign-off parasitics with a lumped wire on each touched net: setup at SS
and hold at FF on the patch's endpoints must not be negative, and the slew
at SS on the patch's new nets must stay under 0.25 ns, since the lumped
wire has no resistance and reads low: 0.2578 ns where sign-off read
0.3244 ns in run meco-1, and 0.2166 ns where sign-off read 0.3184 ns in
run meco-2, on an ``INVx1`` driving 69 um. The second ratio, 1.47, is over
what the limit allows for (1.28), so the check can pass a mapping that
sign-off fails. This is an estimate; the routed database's sign-off
decides.

``signoff/ctx_cache_meco.toml`` keeps the outline, the pins, their order
and ``base_layers`` of the spare database (``[frozen]``), with the goal
that no cell is added, removed, resized or moved.

13 Sign-off
===========

Sign-off uses the installed ``signoff`` command with two configurations for
release 1.0. ``signoff/ctx_cache.toml`` covers the pre-update database and
``signoff/ctx_cache_eco.toml`` the ECO database. Both include the locked
``signoff/ctx_cache.limits.toml``. The ECO configuration adds its own corners
with the updated RC rules, a ``[frozen]`` table and its own targets. The modes
are ``func`` and ``shift``, and the clocks ``core_clk`` and ``ctl_clk``.

Release 1.1 adds two. ``signoff/ctx_cache_spare.toml`` covers the spare
database, with the ECO configuration's corners and a ``[frozen]`` table
against the kit-update database that lists the spare flip-flops and their
chain neighbours as changed registers (``signoff/ctx_cache_spare_frozen.toml``,
written by ``eco/spare_plan.py``). ``signoff/ctx_cache_meco.toml`` covers
the metal-only ECO database. It reads the design file
``eco/rev2/design.json``, whose RTL, testbench and reference model are the
patched copies under ``build/rev2`` and whose testbench adds the runs
``stray`` and ``host_error``. Its function checks run in CI beside those of
release 1.0.

The testbench's workload run (``+test=workload``) prints the figures
``hit_acquires_per_cycle``, ``rows_per_bank_cycle``, ``acquire_hit_cycles``
and ``read_first_row_cycles``, which the locked goals read. Their limits are
given in the interface specification, section 11.

The project's own scripts measure what ``signoff`` does not, as listed in the
following table.

======================================  ==========================================================
Check                                   Bar
======================================  ==========================================================
Insertion delay and skew per clock      350 ps on ``core_clk``, 420 ps on ``ctl_clk``, skew 80 ps
SLVT share                              25% of cells
Floorplan check                         utilization, keep-outs, pin sides, macro orientation,
                                        chains and routing layers as in sections 8 and 9
Scan shift simulation                   a pattern passes through every chain
Four-state reset simulation (Icarus)    no control output unknown after reset
Banned cells after the ECO              0
Changed instances after the ECO         under 5% beyond the banned ones
======================================  ==========================================================

Flat timing across a hierarchy does not apply, because the block is flat.
