# ---------------------------------------------------------------------------
# ctx_cache.toml    Sign-off configuration, pre-update database
# ---------------------------------------------------------------------------

include = "signoff/ctx_cache.limits.toml"
design  = "design.json"
patience = 4

# ctl_clk is divided from the core clock's source and keeps its edges on every
# second core_clk edge, so paths between the two are timed as synchronous.
related_clocks = [["core_clk", "ctl_clk"]]

# The signed-off database is the pre-update final database (the closure
# round's, after its Vt steps). The closure round reads the parasitics of
# the database before it with -D variant=base.
[vars]
variant = "pre"

[files]
synth = "build/flow/results/asap7/ctx_cache/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/ctx_cache/$variant/6_final.odb"
gds   = "build/flow/results/asap7/ctx_cache/$variant/6_final.gds"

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
