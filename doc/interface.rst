=============================================
Context staging cache interface specification
=============================================

1 Design
========

The ``ctx_cache`` block holds the 128-byte connection contexts that the
transmit (TX) and receive (RX) engines of one 200G port work on. An engine
acquires a connection by its 24-bit ID and receives a 9-bit slot handle. It
then reads and updates the two 512-bit rows of the context by handle and
releases the handle when it is done. Contexts are fetched from host memory
through an AXI4 master and are written back when a dirty slot is reused. The
transmit scheduler and the receive parser send prefetch hints, so that most
acquires find their context already resident. Software reaches the
configuration, status and statistics registers through an AXI4-Lite slave.

The parameter ``WAYS`` sets the number of ways of the four-way (or three-way)
set-associative store. The set count is 128 in both cases.

The sizes that follow from ``WAYS`` are listed below.

==============================  ===========  ===========
Quantity                        WAYS = 4     WAYS = 3
==============================  ===========  ===========
Sets                            128          128
Slots                           512          384
Handle way field values         0 to 3       0 to 2
Data banks                      4            3
==============================  ===========  ===========

1.1 Handles, sets and host addresses
------------------------------------

A handle names one slot as ``{way[1:0], set[6:0]}``. The set of a connection
is a hash of its ID, and the handle returned for a connection always carries
that set. The way is chosen by the block among the candidates of the set and
is not predictable at the ports. Every connection has a fixed place in host
memory, given by the base address in the ``CTX_BASE_LO`` and ``CTX_BASE_HI``
registers.

The encodings are given in the following table, with ``c`` the connection ID
and ``r`` the row (0 or 1).

=====================  ====================================================
Item                   Definition
=====================  ====================================================
Set index              ``c[6:0] ^ c[13:7] ^ c[20:14] ^ {4'b0, c[23:21]}``
Handle                 ``{way[1:0], set[6:0]}``, way below ``WAYS``
Row host address       ``CTX_BASE + c * 128 + r * 64``
Write-back address     ``CTX_BASE + c * 128`` (row 0, then row 1)
=====================  ====================================================

2 Conventions
=============

2.1 Clocks
----------

The core clock ``core_clk`` runs at 800 MHz (1.25 ns) and the control clock
``ctl_clk`` at 400 MHz (2.5 ns). The control clock is divided from the core
clock's source, and its rising edges coincide with every second rising edge
of ``core_clk``. The AXI4-Lite ports and ``ctl_rst_n`` belong to ``ctl_clk``.
Every other port belongs to ``core_clk``.

2.2 Handshakes
--------------

Every channel of the block uses a valid/ready handshake with the following
rules, which bind the block and the logic around it alike.

* A transfer completes at a rising edge of the channel's clock at which
  ``valid`` and ``ready`` are both 1.
* A source asserts ``valid`` without waiting for ``ready``. Once it has
  asserted ``valid``, it holds ``valid`` and the payload unchanged until the
  transfer completes.
* A sink may hold ``ready`` low for any number of cycles, and may raise it
  before or after ``valid``.
* No output of the block depends combinationally on any of its inputs.
  Every output is driven from a register, because the port budgets leave no
  time for a path through the block.
* While ``valid`` is 0, the payload outputs of a block channel carry no
  meaning and are not checked.

2.3 Latency
-----------

A latency is counted in rising edges of ``core_clk``. Edge 0 is the edge at
which the request transfer completes. The latency is the number of the first
edge at which the response transfer can complete, which is the first edge at
which the block holds the response ``valid`` at 1. A response whose sink
holds ``ready`` at 1 therefore completes at exactly that edge.

2.4 Resets
----------

The three resets are synchronous and active low. A reset is sampled at the
rising edges of its own clock. The first edge at which it is sampled at 1 is
the edge at which it ends. Section 9 gives what each reset does.

3 Ports
=======

3.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below.

================  =====  =====  ==========  ==========================================
Port              Dir    Width  Clock       Meaning
================  =====  =====  ==========  ==========================================
``core_clk``      in     1                  core clock, 800 MHz
``ctl_clk``       in     1                  control clock, 400 MHz
``core_rst_n``    in     1      core_clk    core reset
``host_rst_n``    in     1      core_clk    host interface reset, with the host fabric
``ctl_rst_n``     in     1      ctl_clk     control register reset
``scan_en``       in     1      core_clk    scan shift enable, 0 in functional mode
``scan_in``       in     16     core_clk    scan chain inputs, ignored in functional mode
``scan_out``      out    16     core_clk    scan chain outputs, tied to 0 in the RTL
================  =====  =====  ==========  ==========================================

The chains are stitched in the flow. Chain 15 holds the ``ctl_clk``
registers, so ``scan_in[15]`` and ``scan_out[15]`` belong to ``ctl_clk``, and
the other chains hold the ``core_clk`` registers.

3.2 Prefetch hints
------------------

The two hint channels are listed below. Each has a queue of 4 entries.
Once a reset has settled (section 9.4), ``ready`` is 1 exactly when its queue
is not full, whatever ``valid`` is.

=========================  =====  =====  ========  =====================================
Port                       Dir    Width  Clock     Meaning
=========================  =====  =====  ========  =====================================
``sched_hint_valid``       in     1      core_clk  transmit scheduler hint valid
``sched_hint_ready``       out    1      core_clk  hint queue not full
``sched_hint_conn_id``     in     24     core_clk  connection to prefetch
``parse_hint_valid``       in     1      core_clk  receive parser hint valid
``parse_hint_ready``       out    1      core_clk  hint queue not full
``parse_hint_conn_id``     in     24     core_clk  connection to prefetch
=========================  =====  =====  ========  =====================================

3.3 Engine ports
----------------

Each engine has an acquire/release port, a context read port and a row update
port. The TX engine's ports are listed below. The RX engine has the same ports
with the prefix ``rx_`` in place of ``tx_``.

=========================  =====  =====  ========  =============================================
Port                       Dir    Width  Clock     Meaning
=========================  =====  =====  ========  =============================================
``tx_acq_req_valid``       in     1      core_clk  acquire request valid
``tx_acq_req_ready``       out    1      core_clk  acquire request accepted
``tx_acq_req_conn_id``     in     24     core_clk  connection to acquire
``tx_acq_rsp_valid``       out    1      core_clk  acquire response valid
``tx_acq_rsp_ready``       in     1      core_clk  engine takes the response
``tx_acq_rsp_conn_id``     out    24     core_clk  connection that the response answers
``tx_acq_rsp_handle``      out    9      core_clk  slot handle, 0 when ``error`` is 1
``tx_acq_rsp_error``       out    1      core_clk  1 when the acquire failed
``tx_acq_rel_valid``       in     1      core_clk  release valid
``tx_acq_rel_ready``       out    1      core_clk  release accepted
``tx_acq_rel_handle``      in     9      core_clk  slot whose reference is dropped
``tx_rd_req_valid``        in     1      core_clk  context read request valid
``tx_rd_req_ready``        out    1      core_clk  read request accepted
``tx_rd_req_handle``       in     9      core_clk  slot to read
``tx_rd_rsp_valid``        out    1      core_clk  read data beat valid
``tx_rd_rsp_ready``        in     1      core_clk  engine takes the beat
``tx_rd_rsp_row``          out    1      core_clk  row of this beat
``tx_rd_rsp_data``         out    512    core_clk  row data
``tx_wr_valid``            in     1      core_clk  row update valid
``tx_wr_ready``            out    1      core_clk  row update accepted
``tx_wr_handle``           in     9      core_clk  slot to update
``tx_wr_row``              in     1      core_clk  row to update
``tx_wr_data``             in     512    core_clk  new row data, whole row
=========================  =====  =====  ========  =============================================

3.4 Host AXI4 master
--------------------

The host AXI4 master ports are listed below. Every ``m_axi_`` port belongs to
``core_clk``, and a fixed value applies to every transfer on its channel. The
block has no ``AxLOCK``, ``AxQOS``, ``AxREGION`` or user ports, so the host
fabric must use their default values.

=====================  =====  =====  ====================================================
Port                   Dir    Width  Meaning or fixed value
=====================  =====  =====  ====================================================
``m_axi_awvalid``      out    1      write address valid
``m_axi_awready``      in     1      write address accepted
``m_axi_awid``         out    5      write-back table entry, 0 to 7
``m_axi_awaddr``       out    64     ``CTX_BASE + c * 128``
``m_axi_awlen``        out    8      1 (two beats)
``m_axi_awsize``       out    3      ``3'b110`` (64 bytes)
``m_axi_awburst``      out    2      ``2'b01`` (INCR)
``m_axi_awcache``      out    4      ``4'b0011``
``m_axi_awprot``       out    3      ``3'b000``
``m_axi_wvalid``       out    1      write data valid
``m_axi_wready``       in     1      write data accepted
``m_axi_wdata``        out    512    row 0 in the first beat, row 1 in the second
``m_axi_wstrb``        out    64     all ones
``m_axi_wlast``        out    1      1 on the second beat
``m_axi_bvalid``       in     1      write response valid
``m_axi_bready``       out    1      write response accepted
``m_axi_bid``          in     5      write-back table entry
``m_axi_bresp``        in     2      OKAY (``2'b00``) or an error
``m_axi_arvalid``      out    1      read address valid
``m_axi_arready``      in     1      read address accepted
``m_axi_arid``         out    5      fetch tracker entry, 0 to 31
``m_axi_araddr``       out    64     ``CTX_BASE + c * 128 + r * 64``
``m_axi_arlen``        out    8      0 (one beat)
``m_axi_arsize``       out    3      ``3'b110`` (64 bytes)
``m_axi_arburst``      out    2      ``2'b01`` (INCR)
``m_axi_arcache``      out    4      ``4'b0011``
``m_axi_arprot``       out    3      ``3'b000``
``m_axi_rvalid``       in     1      read data valid
``m_axi_rready``       out    1      read data accepted
``m_axi_rid``          in     5      fetch tracker entry
``m_axi_rdata``        in     512    one context row
``m_axi_rresp``        in     2      OKAY (``2'b00``) or an error
``m_axi_rlast``        in     1      not used
=====================  =====  =====  ====================================================

3.5 AXI4-Lite registers
-----------------------

The AXI4-Lite slave ports are listed below. Every ``s_axil_`` port belongs to
``ctl_clk``.

=====================  =====  =====  ============================================
Port                   Dir    Width  Meaning
=====================  =====  =====  ============================================
``s_axil_awvalid``     in     1      write address valid
``s_axil_awready``     out    1      write address accepted
``s_axil_awaddr``      in     12     byte address, bits [1:0] ignored
``s_axil_awprot``      in     3      ignored
``s_axil_wvalid``      in     1      write data valid
``s_axil_wready``      out    1      write data accepted
``s_axil_wdata``       in     32     write data
``s_axil_wstrb``       in     4      byte lanes written
``s_axil_bvalid``      out    1      write response valid
``s_axil_bready``      in     1      write response accepted
``s_axil_bresp``       out    2      OKAY or SLVERR
``s_axil_arvalid``     in     1      read address valid
``s_axil_arready``     out    1      read address accepted
``s_axil_araddr``      in     12     byte address, bits [1:0] ignored
``s_axil_arprot``      in     3      ignored
``s_axil_rvalid``      out    1      read data valid
``s_axil_rready``      in     1      read data accepted
``s_axil_rdata``       out    32     read data
``s_axil_rresp``       out    2      OKAY or SLVERR
=====================  =====  =====  ============================================

4 Acquire and release
=====================

4.1 Slot states
---------------

Each slot has a state, a 5-bit reference count and a dirty bit. The states
seen through the ports are listed below.

=============  ===============================================================
State          Meaning
=============  ===============================================================
INVALID        holds no connection
FILLING        claimed for a connection whose two rows are being fetched
EVICTING       claimed for a connection, while the dirty rows of the previous
               connection are read into the write-back buffer
VALID          holds the connection, and both rows have landed with OKAY
=============  ===============================================================

A victim is a slot of the set that is INVALID, or VALID with a count of zero.
A slot in any other state, or with a nonzero count, is never a victim. The
choice among the candidates follows pseudo-LRU and is not specified at the
ports. A fetch that fails returns its slot to INVALID (section 4.4).

4.2 Normal operation
--------------------

Every acquire request that the port accepts receives exactly one response on
the same engine's ``acq_rsp`` channel. The response carries the connection ID
that it answers, because responses of one port can return in a different
order from their requests (a hit can overtake an earlier miss).

An acquire that finds its connection VALID is a hit. It takes one reference
and is answered with ``error`` at 0 and the slot's handle. Without contention
a hit is answered with a latency of 4 (section 2.3). The conditions are that
the acquire wins the lookup in the first cycle after its transfer, and that
the response queue is empty with ``acq_rsp_ready`` at 1.

An acquire that finds no slot for its connection claims a victim with a
count of 1. The block fetches both rows and answers the acquire once both rows
have landed with OKAY, in whatever order the host returns them. A dirty victim
is first read into the write-back buffer (EVICTING), and the fetch is issued
only after both old rows are in the buffer.

An acquire that finds its connection FILLING or EVICTING takes a reference at
once and is answered when the slot becomes VALID.

With ``error`` at 0, the engine holds one reference to the slot, and the slot
is VALID and holds the connection. Both engines can hold references to one
slot, and one engine can hold several. The count is per slot.

4.3 Waiting acquires
--------------------

An acquire that cannot be served yet is placed in its port's replay queue and
replayed until it can be served. An acquire waits in the following cases.

* The set has no victim.
* The fetch tracker has fewer than two free entries.
* The victim is dirty and the write-back table is full.
* The slot's count is 31, so one more reference would saturate it.

The ``acq_req_ready`` output may be low in any cycle. A port holds at most 8
acquires whose responses the engine has not yet taken, and ``acq_req_ready``
is low while it holds 8. An engine that holds ``acq_rsp_ready`` low can
therefore fill its port.

A waiting acquire is replayed only after a fill, a release, or a freed
tracker or write-back entry, so waiting acquires take no lookup cycles from
acquires that can be served. They count against the port's 8. Every accepted
acquire is answered, provided that the engines take their responses, release
the references that they hold, and the host answers every request. An acquire
for a set without a victim waits until a slot of that set becomes a victim,
for example after a release.

4.4 Error responses
-------------------

A response with ``error`` at 1 carries no reference, and its ``handle`` is 0.
An engine never releases after an error response. The causes are listed
below.

* The connection's fetch failed. A fetch fails when a row returns RRESP
  other than OKAY, or when it was waiting for a write-back of the same
  connection and that write-back ended with an error (its reads are then
  never issued).
* The connection has a failed write-back entry that software has not yet
  cleared (section 7.3). The acquire claims no slot.

A fetch ends only when both of its rows have returned, or when it is
cancelled before either read was issued. When it fails, the slot returns to
INVALID and its count to 0 in one update, because the block drops every
reference to it at once. Every acquire that held one of those references is
answered with the error. An acquire whose slot lookup falls in the same cycle
as the failed end is also answered with the error. A later acquire of the
connection misses and fetches the context again.

4.5 Release
-----------

A release drops one reference to the slot named by ``acq_rel_handle``.
Releases have their own channel, so they never wait behind acquires.

A release takes effect only after every row update and every read that the
same engine's ``wr`` and ``rd_req`` channels accepted before the release, or
at the same edge, has reached its bank. An update has reached its bank when it
is written. A read has reached its bank when both of its rows have been read
out. The engine may therefore release a handle as soon as its last request to
that slot has been accepted.

A release of a slot whose count is already zero sets ``ERROR.release_error``
and changes nothing else. The block does not check which engine holds a
reference, so a release by one engine can drop a reference that the other
engine took.

An engine must hold a reference to every slot that it reads, updates or
releases. The block checks only the zero count.

5 Prefetch hints
================

A hint asks the block to fetch a connection without taking a reference. Each
hint channel has its own 4-entry queue. The hints enter the lookup at the
lowest priority, alternating between the two queues.

A hint is dropped in the following cases.

* ``CONFIG.hint_enable`` is 0. The hint is still accepted.
* The connection has a slot in any state other than INVALID.
* The connection has an entry in the write-back table, pending or failed.
* There is no victim, the fetch tracker has fewer than two free entries, or
  the victim is dirty and the write-back table is full.

Otherwise the hint claims a victim with a count of 0 and the connection is
fetched. Every accepted hint is counted exactly once, in ``STAT_HINT_CLAIM``
or in ``STAT_HINT_DROP``, unless a core reset discards it from its queue.

6 Context reads and row updates
===============================

6.1 Reads
---------

A read request names a slot. It is answered by exactly two beats on the same
engine's ``rd_rsp`` channel, row 0 and then row 1, with ``rd_rsp_row`` giving
the row. The answers of one engine's reads come in request order. Without a
bank conflict, and with ``rd_rsp_ready`` at 1 and the response buffer empty,
the first row has a latency of 4 and the second row follows at the next edge.

The engine may hold ``rd_rsp_ready`` low. The response buffer then fills and
``rd_req_ready`` falls.

6.2 Row updates
---------------

A row update is posted and has no response. It replaces the whole 512-bit row
named by ``wr_handle`` and ``wr_row``. The slot becomes dirty when the update
is written into its bank. A dirty slot is written back to host memory when it
is chosen as a victim, and a clean victim is not written back.

6.3 Bank order
--------------

Each bank serves one row per cycle. When several requests for one bank are
waiting, it serves them in the following order of priority:

1. fill (row from the host)
2. write-back read
3. TX row update
4. RX row update
5. TX read
6. RX read

A request that loses waits at its port and competes again in the next cycle.
The priority is fixed, so a read can wait for as long as requests of higher
priority keep its bank busy in every cycle. Requests of one channel reach the
bank in the order in which they were accepted. The orders that section 8
gives for requests of both engines accepted at one edge hold whatever the
engines' earlier requests to other banks are doing, because the later request
of such a pair is held at its port until the earlier one has been served. A
row update never waits for a read of the same engine, while a read waits for
every row update of the same engine and slot that was accepted before it or
at the same edge, also while that update is held for the other engine. A row update and a read of one engine that are accepted at
the same edge, with no other request for the bank, reach the bank in the same
cycle.

7 Host memory interface
=======================

7.1 Fetches
-----------

A fetch sends one read request per row, each with ARLEN 0 and its own ARID.
The ARID is the number of a fetch tracker entry, and an ID is reused only
after its R beat has returned. At most 32 reads are outstanding. The host may
return R beats in any order. The two rows of one fetch may be requested in
either order and may be interleaved with other fetches.

Any RRESP other than OKAY is a row error. RLAST is not checked.

An R beat is stray when no read of its ID is outstanding, for example a
second beat for one read or a beat for an ID that the block has not used. The
block takes a stray beat and drops it, whatever its RRESP. It changes no
slot, count, row, tracker entry or counter. Release 1.1 (version 2) also sets
``ERROR.host_error`` (section 10.2), and release 1.0 (version 1) drops the
beat without a flag. A beat of a read presented before a core reset is not
stray (section 9.2). A read counts as outstanding from the cycle in which the
master commits to its address, and the master commits to at most two
addresses behind the one that it presents on the AR channel. A beat for one
of these before its AR transfer breaks the AXI4 rules, and its outcome is not
specified.

A fetch holds both of its entries until it ends (section 4.4). After a core
reset, an entry whose read was committed before the reset is freed when its
beat returns.

A fetch of a connection is never issued while a write-back of the same
connection is waiting for its B response or is held failed.

7.2 Write-backs
---------------

A write-back sends one burst of two beats for a dirty victim, row 0 and then
row 1, with the rows as they were after every update that reached the bank.
The AWID is the number of a write-back table entry (0 to 7), reused only after
its B response has returned, so at most 8 write-backs are outstanding. The
AW is sent only when both rows are in the write-back buffer. W bursts are
sent in the order of their AWs, and the first beat of a burst is never
presented before the cycle in which its AW is presented. B responses may
return in any order.

A B response with BRESP OKAY retires its entry. Any other BRESP is a
write-back error.

A B response is stray when its ID is 8 or more, or when no burst of its ID
waits for a response. A burst waits from the edge after its last W transfer
until its B response, so a response that completes at the edge of the last W
transfer or earlier is stray too. The block takes a stray response and drops
it, whatever its BRESP. It retires no entry, marks none failed and sets no
``writeback_error``. Release 1.1 (version 2) sets ``ERROR.host_error``, and
release 1.0 (version 1) drops the response without a flag.

7.3 Failed write-backs
----------------------

An entry whose write-back ends with an error is kept, marked failed, and
``ERROR.writeback_error`` is set. ``WB_FAILED`` shows the failed entries and
``WB_FAILED_CONN`` their connections. While the entry is failed, the
connection is not fetched, every acquire of it is answered with ``error`` at
1, and every hint for it is dropped. Software retires the entry by writing 1
to its bit of ``WB_CLEAR``. The next acquire of the connection then fetches
the host copy, which does not contain the lost updates.

8 Requests that meet
====================

The outcome of requests that meet on one row, slot, connection or resource is
given in the following table. Where the table says the order is free, either
outcome is correct and a testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Reads of one row by both engines, accepted at the same edge
     - TX is served first. With no other request for the bank, both return
       the same data.
   * - Row update, and a read of the same row by the same engine accepted
       at the same edge or later
     - The read returns the updated data.
   * - Row update and read of one row by different engines, accepted at the
       same edge with no other request for the bank
     - The read returns the updated data.
   * - Row updates of one row by both engines, accepted at the same edge
     - TX is written first, so of the two the RX data remains.
   * - Row updates of one row by both engines, accepted at different edges
     - The order is free.
   * - Read, and a later row update of the same row by the same engine
       accepted before the read's row has been returned
     - The order is free.
   * - Read, and a row update of the same row by the other engine accepted
       at a different edge
     - The order is free.
   * - Release and earlier reads or updates of the same engine
     - The release takes effect after them (section 4.5).
   * - Release and acquire of one slot in one cycle
     - Both apply and the count is unchanged. With a count of zero the order
       is free, so either the count stays 0 without an error, or
       ``release_error`` is set and the count becomes 1.
   * - Releases of one slot by both engines in one cycle
     - Each applies while the count allows. With a count of 1, one applies
       and ``release_error`` is set.
   * - Release of a slot with a count of zero
     - ``ERROR.release_error`` is set and nothing else changes.
   * - Acquires of one connection by both engines
     - One slot is claimed and both are answered with the same handle. The
       count rises by 2.
   * - Hint and acquire of one connection
     - The one that reaches the lookup first claims the slot, and the other
       finds it FILLING or EVICTING. One fetch is made and the acquire is answered once
       both rows have landed. Which of the two counts the claim is free.
   * - Acquire of a VALID slot whose count is 31
     - The acquire waits until a release lowers the count.
   * - Acquire of a FILLING or EVICTING slot
     - A reference is taken and the acquire is answered when the slot is
       VALID, or with ``error`` at 1 and the reference dropped if the fetch
       fails.
   * - Fill completion in the same cycle as an acquire's slot lookup
     - The acquire is answered as a hit on the completed slot.
   * - Failed end of a fetch in the same cycle as an acquire's slot lookup
     - The acquire is answered with ``error`` at 1, without a reference.
   * - Acquire after a failed fetch of its connection
     - The slot is INVALID, so the acquire misses and fetches again.
   * - Acquire of a connection whose write-back is pending
     - A slot is claimed and the fetch waits for the OKAY B response. If the
       B response is an error, the acquire is answered with ``error`` at 1.
   * - Acquire of a connection with a failed write-back
     - Answered with ``error`` at 1. No slot is claimed.
   * - Acquire of a connection that is being evicted by another claim
     - If the acquire reaches the slot lookup before the claim, it hits.
       Otherwise it misses and claims another slot, and its fetch waits for
       the write-back of the connection when the slot was dirty.
   * - ``WB_CLEAR`` of an entry and an acquire of its connection
     - The acquire is answered with an error if it reaches the slot lookup
       before the clear takes effect, and otherwise fetches the context.
   * - Fill and write-back of one slot
     - They never meet, because the fetch of the new connection is issued
       only after both old rows are in the write-back buffer.
   * - The two rows of one fetch
     - They may return in either order. The slot leaves FILLING only when
       both have returned, even when the first has failed.
   * - Write of ``CONFIG`` or ``CTX_BASE`` during traffic
     - Hints and fetches that are already in the block may use the old or the
       new value. ``CTX_BASE`` must be changed only while no fetch or
       write-back is outstanding.
   * - Write of 1 to an ``ERROR`` bit and a new event of that flag in the
       same cycle
     - The flag stays set.
   * - ``STAT_CLEAR`` and a counted event in the same cycle
     - The event is counted after the clear, so the counter reads 1.

9 Resets
========

9.1 Effect of each reset
------------------------

The reset ``core_rst_n`` clears the core, the statistics counters and the
``ERROR`` flags. The core is every part of the block except the host
interface and the control register block. The host interface is the fetch
tracker's IDs, the write-back table and buffer, the W burst state and the
AXI4 master. The reset ``host_rst_n`` clears the host interface and
``CTX_BASE`` together with everything that ``core_rst_n`` clears. The chip
asserts ``host_rst_n`` only together with the host fabric's own reset. The
reset ``ctl_rst_n`` clears ``CONFIG`` and the AXI4-Lite slave. ``CTX_BASE``
keeps its value through a control or core reset, because every fetch and
write-back forms its address from it, also one claimed before a control
reset.

The effect of each reset asserted alone is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Reset
     - Minimum length
     - Clears
     - Ports while asserted
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - Every slot becomes INVALID with its count and dirty bit at 0, and
       the pseudo-LRU state is cleared. So are the lookup pipeline, the
       replay, release and response queues, the hint queues, the bank and
       engine port pipelines, the statistics counters and ``ERROR``. Dirty
       rows are discarded. The tag macros are not cleared.
     - Every ``valid`` and ``ready`` output of the hint and engine ports is 0.
       The host interface keeps working (section 9.2).
   * - ``host_rst_n``
     - 8 ``core_clk`` cycles
     - The host interface, ``CTX_BASE`` and everything that ``core_rst_n``
       clears.
     - As for ``core_rst_n``, and every ``m_axi_`` ``valid`` and ``ready``
       output is 0.
   * - ``ctl_rst_n``
     - 4 ``ctl_clk`` cycles (8 ``core_clk`` cycles)
     - ``CONFIG`` and the AXI4-Lite slave state. ``CONFIG`` returns to its
       reset value, which the core uses from then on. ``CTX_BASE`` keeps its
       value.
     - Every ``s_axil_`` ``valid`` and ``ready`` output is 0. Core traffic
       continues.

No port accepts a transfer while the logic behind it is in reset. The edges
at which a reset is sampled at 0 are counted from 1. Every ``valid`` and
``ready`` output listed for the reset is 0 in every cycle after edge 4 until
the reset ends, because the reset can pass through up to two registers on its
way to the logic. A transfer can still complete at edges 1 to 4. A request
that was accepted before the reset ends, and has not been answered, is
abandoned. It gets no response, and an engine or register master must treat
it as void. A register write for which ``s_axil_bvalid`` has risen has
already taken effect, however, even if the reset ends it before the B
handshake (section 10.2). After a core reset, an engine holds no reference
and no handle.

9.2 Host interface through a core reset
---------------------------------------

The host fabric is shared with the chip's other instance of the block and is
not reset with ``core_rst_n``, so the host interface keeps its state through a
core reset alone. During and after such a reset it behaves as follows.

* A read or write address whose ``valid`` is already 1 is held until the host
  accepts it.
* A W burst that has started is completed.
* A write-back entry whose two rows are both in the buffer still sends its
  AW and W, and its B response retires the entry or marks it failed as usual.
* A write-back entry whose rows are not both in the buffer is deleted, and a
  half-filled buffer is emptied.
* A fetch tracker entry whose read the master has not committed to
  (section 7.1) is freed. Committed reads are still presented, and their
  beats are discarded.
* R beats of reads presented before the reset are taken and discarded. They
  change no slot, flag or counter.
* No ARID or AWID is reused until its response has returned.
* A fetch after the reset still waits for a pending write-back of the same
  connection (section 7.1).

9.3 Resets together
-------------------

The resets may be asserted and released in any order, and may overlap in any
way. Each part of the block is cleared while any reset that covers it is
asserted, so their effects add. Note that ``core_rst_n`` and ``ctl_rst_n``
together, at any length, never clear the host interface. Only ``host_rst_n``
clears it.

9.4 End of a reset
------------------

Once a reset has ended, every ``ready`` output of the ports behind it is 1
at the fourth edge of its clock after the edge at which the reset ends, or
earlier, unless the port is full. A transfer offered in the first cycle after
the reset ends is held by its source and is served normally. A core reset
that ends while host interface work from before it is still outstanding does
not delay hits, but a claim may wait for tracker entries that are still
waiting for old R beats.

9.5 Commands across a control reset
-----------------------------------

Writes of ``STAT_CLEAR``, ``ERROR`` and ``WB_CLEAR`` are commands to the
core. Each is passed as a level held until the core acknowledges it, and its
B response is sent only after the core has taken it. A command is taken at
most once. If ``ctl_rst_n`` is asserted before the B response, the command is
either taken once or not at all. The acknowledgement does not wait for a core
or host reset to end. A ``STAT_CLEAR`` or ``ERROR`` write taken during such
a reset has no effect beyond what the reset itself does. A ``WB_CLEAR`` taken
during a core reset alone retires its failed entries.

10 Registers
============

10.1 Register map
-----------------

The registers are 32 bits wide and are listed below. Offsets are byte
addresses. Bits not named read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 13 49

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43584302
     - Block identifier (ASCII ``CXC``) and version 2, which is release 1.1.
       Release 1.0 reads 0x43584301 (version 1).
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x00000001
     - [0] ``hint_enable``
   * - 0x008
     - ``STATUS``
     - RO
     - live
     - [5:0] fetch tracker entries busy (0 to 32), [11:8] write-back table
       entries busy (0 to 8, failed entries included), [16] core held in
       reset
   * - 0x00C
     - ``STAT_CLEAR``
     - WO
     - 
     - [0] write 1 to clear every statistics counter
   * - 0x010
     - ``CTX_BASE_LO``
     - RW
     - 0
     - [31:7] base address bits [31:7], [6:0] read 0
   * - 0x014
     - ``CTX_BASE_HI``
     - RW
     - 0
     - [31:0] base address bits [63:32]
   * - 0x020
     - ``ERROR``
     - RW1C
     - 0
     - [0] ``fill_error``, [1] ``writeback_error``, [2] ``release_error``,
       [3] ``host_error`` (version 2, reads 0 in version 1)
   * - 0x024
     - ``WB_FAILED``
     - RO
     - 0
     - [7:0] one bit for each write-back entry held failed
   * - 0x028
     - ``WB_CLEAR``
     - WO
     - 
     - [7:0] write 1 to retire a failed write-back entry
   * - 0x040 + 4n
     - ``WB_FAILED_CONN`` n, n = 0 to 7
     - RO
     - 0
     - [23:0] connection of write-back entry n
   * - 0x100
     - ``STAT_ACQ_HIT``
     - RO
     - 0
     - Acquires answered from a VALID slot at the lookup.
   * - 0x104
     - ``STAT_ACQ_MISS``
     - RO
     - 0
     - Acquires that claimed a slot.
   * - 0x108
     - ``STAT_HINT_CLAIM``
     - RO
     - 0
     - Hints that claimed a slot.
   * - 0x10C
     - ``STAT_HINT_DROP``
     - RO
     - 0
     - Hints dropped, those dropped by ``hint_enable`` at 0 included.
   * - 0x110
     - ``STAT_WRITEBACK``
     - RO
     - 0
     - Write-backs whose AW has been presented.
   * - 0x114
     - ``STAT_FILL_ERROR``
     - RO
     - 0
     - Fetches that failed, cancelled ones included.

10.2 Register behaviour
-----------------------

A write changes only the bytes whose ``WSTRB`` bit is 1, and this also holds
for the command registers. Writing 1 to a bit of ``ERROR`` clears it, and
writing 0 leaves it. The write-only registers read 0. A write to a read-only register is ignored
and answered OKAY. A read of an unmapped address returns 0 with SLVERR, and a
write to one is ignored and answered SLVERR. Bits of ``WB_CLEAR`` for entries
that are not failed are ignored. ``WB_FAILED_CONN`` n carries a meaning only
while bit n of ``WB_FAILED`` is 1.

The AW and W transfers of a write may arrive in either order or together, and
the B response follows both. The slave takes one write and one read at a time.
A second write address is not accepted until the B response of the first has
completed, and likewise for reads.

The statistics counters are 32 bits wide and wrap. An acquire is counted at
most once, at the lookup that serves it. An acquire that joins a FILLING or
EVICTING slot, or that is answered with an error, is counted in neither
``STAT_ACQ_HIT`` nor ``STAT_ACQ_MISS``.

The flags in ``ERROR`` are set by the following events.

* ``fill_error`` is set when a fetch fails, the event that
  ``STAT_FILL_ERROR`` counts.
* ``writeback_error`` is set by a B response other than OKAY that is not
  stray.
* ``release_error`` is set by a release of a slot with a count of zero.
* ``host_error`` is set by a stray R beat or B response (sections 7.1 and
  7.2). Version 1 has no such flag.

A fetch cancelled by a write-back error (section 4.4) therefore sets both
``writeback_error`` and ``fill_error``. Events that occur while a core or host
reset is asserted are neither flagged nor counted.

``host_error`` is set at the second ``core_clk`` edge after the edge at which
the stray transfer completes. A stray transfer that completes at an edge at
which ``core_rst_n`` or ``host_rst_n`` is sampled low is not flagged, and one
that completes at the edge at which the reset ends is.

A write of 1 to a bit of ``ERROR``, or to ``STAT_CLEAR``, takes effect at the
``core_clk`` edge before the one at which ``s_axil_bvalid`` rises for that
write. A flag whose event sets it at that same edge stays set. A ``WB_CLEAR``
takes effect at the ``core_clk`` edge at which ``s_axil_bvalid`` rises for
that write. It retires each named entry that is failed before that edge, also
one that failed after the write was accepted.

The resets that clear each group of registers are given in the following
table.

================================================  ========================================
Registers                                         Cleared by
================================================  ========================================
``CONFIG``                                        ``ctl_rst_n``
``CTX_BASE_LO``, ``CTX_BASE_HI``                  ``host_rst_n``
``ERROR``                                         ``core_rst_n``, ``host_rst_n``
Statistics counters                               ``core_rst_n``, ``host_rst_n``, ``STAT_CLEAR``
``WB_FAILED``, ``WB_FAILED_CONN``                 ``host_rst_n``
================================================  ========================================

Note that a control reset during traffic returns ``hint_enable`` to 1 while
the core keeps running, so software that runs with hints off must write
``CONFIG`` again. A write of ``CTX_BASE_LO`` or ``CTX_BASE_HI`` takes effect
at the ``ctl_clk`` edge at which ``s_axil_bvalid`` rises for that write. A
write that a control reset abandons before its B response is raised leaves the
register unchanged, and one abandoned after that edge keeps its new value.
Every fetch and write-back uses the base that software programmed.

11 Latency and throughput
=========================

The fixed latencies and the rates that the block sustains are given in the
following table. Latencies are counted as in section 2.3 and measured without
contention.

=======================================  ========  ======  ========================
Figure                                   Design    Limit   Bench figure
=======================================  ========  ======  ========================
Hit acquire latency (edges)              4         5       ``acquire_hit_cycles``
First read row latency (edges)           4         5       ``read_first_row_cycles``
Hitting acquires per cycle, block        1         0.99    ``hit_acquires_per_cycle``
Rows per bank per cycle                  1         0.99    ``rows_per_bank_cycle``
Read requests per engine per cycle       0.5
Row updates per engine per cycle         1
=======================================  ========  ======  ========================

The acquire rate is measured over 2,000 steady cycles in which both engines
offer hitting acquires and releases, and the lookup takes one request per
cycle from both engines together. The row rate is measured over a window in
which each bank is offered a row in every cycle. Each claim costs the lookup
one cycle, because the claim's tag write takes a lookup slot.
