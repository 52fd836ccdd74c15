name,figure,value
ctx_cache,bench_acquire_hit_cycles,4
ctx_cache,bench_hit_acquires_per_cycle,1
ctx_cache,bench_read_first_row_cycles,4
ctx_cache,bench_rows_per_bank_cycle,1
ctx_cache,cell_area_um2,17287.5
ctx_cache,core_area_um2,74920.2
ctx_cache,die_area_um2,77157.4
ctx_cache,excepted_endpoints,0
ctx_cache,exceptions,1
ctx_cache,hold_slack_ns,0.007167
ctx_cache,period_ns,1.25
ctx_cache,power_mw,125.957
ctx_cache,setup_slack_ns,0.038353
ctx_cache,synth_cells,91516
ctx_cache,timed_endpoints,108680
ctx_cache,wire_length_um,2.26934e+06
ctx_cache_eco,bench_acquire_hit_cycles,4
ctx_cache_eco,bench_hit_acquires_per_cycle,1
ctx_cache_eco,bench_read_first_row_cycles,4
ctx_cache_eco,bench_rows_per_bank_cycle,1
ctx_cache_eco,cell_area_um2,17001.7
ctx_cache_eco,core_area_um2,74920.2
ctx_cache_eco,die_area_um2,77351.9
ctx_cache_eco,eco_changed_cells_pct,0.169694
ctx_cache_eco,excepted_endpoints,0
ctx_cache_eco,exceptions,2
ctx_cache_eco,hold_slack_ns,0.007978
ctx_cache_eco,period_ns,1.25
ctx_cache_eco,power_mw,126.997
ctx_cache_eco,setup_slack_ns,0.001398
ctx_cache_eco,synth_cells,91310
ctx_cache_eco,timed_endpoints,88192
ctx_cache_eco,wire_length_um,2.24925e+06
ctx_cache_meco,bench_acquire_hit_cycles,4
ctx_cache_meco,bench_hit_acquires_per_cycle,1
ctx_cache_meco,bench_read_first_row_cycles,4
ctx_cache_meco,bench_rows_per_bank_cycle,1
ctx_cache_meco,cell_area_um2,17322.6
ctx_cache_meco,core_area_um2,74920.2
ctx_cache_meco,die_area_um2,77351.9
ctx_cache_meco,excepted_endpoints,0
ctx_cache_meco,exceptions,2
ctx_cache_meco,hold_slack_ns,0.00717
ctx_cache_meco,meco_cell_changes,0
ctx_cache_meco,period_ns,1.25
ctx_cache_meco,power_mw,127.106
ctx_cache_meco,setup_slack_ns,0.000834
ctx_cache_meco,synth_cells,91078
ctx_cache_meco,timed_endpoints,88374
ctx_cache_meco,wire_length_um,2.25661e+06
ctx_cache_spare,bench_acquire_hit_cycles,4
ctx_cache_spare,bench_hit_acquires_per_cycle,1
ctx_cache_spare,bench_read_first_row_cycles,4
ctx_cache_spare,bench_rows_per_bank_cycle,1
ctx_cache_spare,cell_area_um2,17322.6
ctx_cache_spare,core_area_um2,74920.2
ctx_cache_spare,die_area_um2,77351.9
ctx_cache_spare,excepted_endpoints,0
ctx_cache_spare,exceptions,2
ctx_cache_spare,hold_slack_ns,0.00717
ctx_cache_spare,period_ns,1.25
ctx_cache_spare,power_mw,127.086
ctx_cache_spare,setup_slack_ns,0.001408
ctx_cache_spare,spare_moved_cells,0
ctx_cache_spare,synth_cells,91310
ctx_cache_spare,timed_endpoints,88364
ctx_cache_spare,wire_length_um,2.25133e+06
