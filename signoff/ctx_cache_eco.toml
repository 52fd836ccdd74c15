# ---------------------------------------------------------------------------
# ctx_cache_eco.toml    Sign-off configuration, kit-update ECO database
# ---------------------------------------------------------------------------

include = "signoff/ctx_cache.limits.toml"
design  = "design.json"
patience = 4

# ctl_clk is divided from the core clock's source and keeps its edges on every
# second core_clk edge, so paths between the two are timed as synchronous.
related_clocks = [["core_clk", "ctl_clk"]]

# The RTL is unchanged by the update, so the synthesized netlist is the
# pre-update one.
# The ECO round reads the raised-RC parasitics of the pre-update database,
# with -D database=pre.
[vars]
database = "kit"

[files]
synth = "build/flow/results/asap7/ctx_cache/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/ctx_cache/$database/6_final.odb"
gds   = "build/flow/results/asap7/ctx_cache/$database/6_final.gds"

# ---------------------------------------------------------------------------
# Corners: M2 to M5 capacitance raised by the kit update
# ---------------------------------------------------------------------------

[[corner]]
name = "SS"
rcx  = "build/kit/rcx_patterns_kit.rules"

[[corner]]
name = "TT"
rcx  = "build/kit/rcx_patterns_kit.rules"

[[corner]]
name = "FF"
rcx  = "build/kit/rcx_patterns_kit.rules"

# ---------------------------------------------------------------------------
# Frozen against the pre-update database
# ---------------------------------------------------------------------------

# The outline, the pins and their order, and the logic (sizes, buffers and
# like swaps only) stay those of the pre-update database.
[frozen]
start  = "build/flow/results/asap7/ctx_cache/pre/6_final.odb"
keep   = ["outline", "pins", "pin_order", "logic"]
# Placement is not kept here: a cell that the repair resizes to another
# footprint moves when it is legalized (output2077 and wire58644 to
# wire58646 by up to 0.27 um in the kit round of run eco-3), and the names
# of such cells are not known ahead of a run. scripts/eco_compare.py checks
# that every macro keeps its place and orientation, and counts the moved
# standard cells against the 5% bound.

# ---------------------------------------------------------------------------
# Targets of the ECO
# ---------------------------------------------------------------------------

# Added, removed, resized and moved cells as a share of the placed cells.
# Replaced banned cells count here too, so this bound is the stricter one.
# The banned count itself and the exact share are measured by
# scripts/eco_compare.py.
[[goal]]
figure = "eco_changed_cells_pct"
value  = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max    = 4.99

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ctx_cache_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctx_cache_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by the flow after placement"

# ---------------------------------------------------------------------------
# Fixed and ignored ports
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
          "m_axi_araddr[4]", "m_axi_araddr[5]",
          "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]",
          "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awaddr[6]"]
reason = "a row read is 64-byte aligned and a write-back covers the whole 128-byte context"

[[allow]]
what   = "constant_output"
names  = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arcache", "m_axi_arprot",
          "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awcache", "m_axi_awprot",
          "m_axi_wstrb"]
reason = "fixed burst fields of the host master, as the interface specification gives them"

[[allow]]
what   = "constant_output"
names  = ["m_axi_awid[3]", "m_axi_awid[4]"]
reason = "write IDs are the eight write-back entries, 0 to 7"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register slave answers only OKAY or SLVERR"

[[allow]]
what   = "unread_input"
names  = ["m_axi_rlast", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]",
          "s_axil_awaddr[1]", "s_axil_arprot", "s_axil_awprot"]
reason = "RLAST of a one-beat read, the byte offset of a 32-bit register and AXI4-Lite protection are ignored"
