name,figure,value
ctx_cache,bench_acquire_hit_cycles,4
ctx_cache,bench_hit_acquires_per_cycle,1
ctx_cache,bench_read_first_row_cycles,4
ctx_cache,bench_rows_per_bank_cycle,1
ctx_cache,synth_cells,93852
