# ---------------------------------------------------------------------------
# ctx_cache.limits.toml    Context staging cache: specification limits
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 104000                     # twice the planned 52,000 cells

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

[[corner]]
name = "SS"                        # 0.63 V, 100 C
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"                        # hold
role = "fast"

[limits]
ir_drop_pct = 2.0                  # each rail

[routing]
top_layer = "M7"                   # M8 and M9 carry power

[power]
corner   = "SS"
macro_mw = { fakeram_256x128 = 3.0, fakeram7_128x64 = 1.0 }

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = ["ctl_clk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["tx_acq_*", "tx_rd_*", "tx_wr_*", "rx_acq_*", "rx_rd_*", "rx_wr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["sched_hint_*", "parse_hint_*"]
modes     = ["func"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name      = ["m_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = ["s_axil_*"]
modes     = ["func"]
input_ns  = [0.0, 1.250]
output_ns = [0.0, 1.250]

[[timing.port]]
name       = ["*"]                 # resets and scan ports, and every port in shift
modes      = ["func", "shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ---------------------------------------------------------------------------
# Throughput and fixed latency, from the bench's workload run
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_hit_acquires_per_cycle"
min    = 0.99

[[goal]]
figure = "bench_rows_per_bank_cycle"
min    = 0.99

[[goal]]
figure = "bench_acquire_hit_cycles"
max    = 5

[[goal]]
figure = "bench_read_first_row_cycles"
max    = 5

# ---------------------------------------------------------------------------
# Outline: 226.800 x 340.200 um die (height 1.5 times the width) at 48% utilization
# ---------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 77352
