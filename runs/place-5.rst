=================================================
Run place-5: late slot write and registered fill
=================================================

1 Run
=====

Commit ``cc0ce97`` (RTL) was placed by ``make place`` on four threads, in a
copy of the checkout with the flow of commit ``0cc5305``. Against place-4 the
victim pick now ends at A4 registers and the slot flops are written from them
one cycle later, the tracker's free flags come from an at-least-one and
at-least-two tree with the busy count taken from registered state, and a fill
is written one cycle after its handle is looked up from the registered R beat
ID.

.. image:: place-5.png

2 Results
=========

The figures of the last two runs are compared in the following table. Cells
and area leave out the 10,652 taps. Utilization counts macros and cells over
the core.

=============================  ============  ============
Figure                         place-4       place-5
=============================  ============  ============
Cells after synthesis          93,151        93,679
Cells after placement          107,997       104,192
Cell area (um2)                16,082        15,420
Utilization                    52.0%         51.5%
Worst setup slack (ps)         -136          +21
Total negative slack (ns)      -190          0
=============================  ============  ============

All three failing groups of place-4 now pass. The worst path is the host
address adder, ``cfg_ctx_base`` plus the connection number into
``m_axi_araddr[63]``::

  u_host_axi_master.m_axi_araddr[63]$_DFFE_PP_/D   1151.27  1130.11   21.15 (MET)
  u_host_axi_master.skid_address[63]$_DFFE_PP_/D   1151.45  1122.35   29.10 (MET)
  u_host_axi_master.m_axi_awaddr[63]$_DFFE_PP_/D   1151.12  1120.49   30.63 (MET)

In an earlier run of the same changes the worst path was the TX read port's
``blocked`` compare into the bank 1 address (+18.6 ps), through about 325 um
of wire. The pick to the A4 registers had 106 to 146 ps to spare, the slot
writes 176 ps.

3 Not checked
=============

The +21 ps at placement is short of the 40 ps that the plan keeps at sign-off
for the kit update. Placement noise between runs of one RTL was about 35 ps.
The next RTL changes are a pre-added upper half of the host address and the
read port's ``blocked`` compare formed a cycle ahead for both grant outcomes.
The cycle-level Murphi model still writes the slots in A3, so the late write
and its merges are covered by the testbench alone. Clock trees, hold and
routing of this RTL were not run.
