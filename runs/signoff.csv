name,figure,value
bpi_tile,bench_cycles_per_job,8.81
bpi_tile,bench_latency_cycles,144
bpi_tile,bench_steady_end_ns,4207.3
bpi_tile,bench_steady_start_ns,1074.2
bpi_tile,bench_tiles,16
bpi_tile,cell_area_um2,3475.8
bpi_tile,core_area_um2,5363.11
bpi_tile,die_area_um2,5714.19
bpi_tile,excepted_endpoints,0
bpi_tile,exceptions,2
bpi_tile,hold_slack_ns,0.007833
bpi_tile,period_ns,1.111
bpi_tile,power_mw,3.39928
bpi_tile,setup_slack_ns,0.072616
bpi_tile,synth_cells,21227
bpi_tile,timed_endpoints,13661
bpi_tile,wire_length_um,249078
