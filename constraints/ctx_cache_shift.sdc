# ============================================================================
# ctx_cache_shift.sdc    Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ctl_clk  -period 10000 [get_ports ctl_clk]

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

# Core clock ports
port_budget $core 5000 {tx_* rx_* sched_hint_* parse_hint_* m_axi_*}
port_budget $core 5000 {core_rst_n host_rst_n scan_en}
port_budget $core 5000 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}
port_budget $core 5000 {scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}
port_budget $core 5000 {scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}
port_budget $core 5000 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}
port_budget $core 5000 {scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}
port_budget $core 5000 {scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}

# Control clock ports, with chain 15 that holds the ctl_clk flops
port_budget $control 5000 {s_axil_* ctl_rst_n scan_in[15] scan_out[15]}
