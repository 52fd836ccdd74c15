# ============================================================================
# sdc_unmatched_port.sdc    Bad constraints: a budget on a port that is absent
# ============================================================================

source constraints/ctx_cache_func.sdc

set_input_delay -clock core_clk -max 500 [get_ports tx_acq_req_handle*]
