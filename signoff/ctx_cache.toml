# ---------------------------------------------------------------------------
# ctx_cache.toml    Sign-off configuration, pre-update database
# ---------------------------------------------------------------------------

include = "signoff/ctx_cache.limits.toml"
design  = "design.json"
patience = 4

# ctl_clk is divided from the core clock's source and keeps its edges on every
# second core_clk edge, so paths between the two are timed as synchronous.
related_clocks = [["core_clk", "ctl_clk"]]

[files]
synth = "build/flow/results/asap7/ctx_cache/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/ctx_cache/base/6_final.odb"
gds   = "build/flow/results/asap7/ctx_cache/base/6_final.gds"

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
