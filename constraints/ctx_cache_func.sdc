# ============================================================================
# ctx_cache_func.sdc    Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name ctl_clk  -period 2500 [get_ports ctl_clk]

set_clock_uncertainty -setup 40 [get_clocks {core_clk ctl_clk}]
set_clock_uncertainty -hold  10 [get_clocks {core_clk ctl_clk}]

# Crossings between the two clocks also carry the 30 ps of skew allowed
# between the two clock ports.
set_clock_uncertainty -from core_clk -to ctl_clk -setup 70
set_clock_uncertainty -from core_clk -to ctl_clk -hold  40
set_clock_uncertainty -from ctl_clk  -to core_clk -setup 70
set_clock_uncertainty -from ctl_clk  -to core_clk -hold  40

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical Liberty view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core    [at_mean_arrival core_clk]
set control [at_mean_arrival ctl_clk]

proc port_budget {clock budget patterns} {
  set inputs  [get_ports -filter "direction == input"  $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]
  if {[llength $inputs] > 0} {
    set_input_delay {*}$clock -min 0 $inputs
    set_input_delay {*}$clock -max $budget $inputs
  }
  if {[llength $outputs] > 0} {
    set_output_delay {*}$clock -min 0 $outputs
    set_output_delay {*}$clock -max $budget $outputs
  }
}

# Engines
port_budget $core 500 {tx_acq_* tx_rd_* tx_wr_* rx_acq_* rx_rd_* rx_wr_*}

# Hints
port_budget $core 560 {sched_hint_* parse_hint_*}

# Host AXI4
port_budget $core 625 {m_axi_*}

# AXI4-Lite
port_budget $control 1250 {s_axil_*}

# Resets and scan
port_budget $core    625  {core_rst_n host_rst_n scan_en scan_in* scan_out*}
port_budget $control 1250 {ctl_rst_n}
