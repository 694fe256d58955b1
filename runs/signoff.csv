name,figure,value
bpi_tile,bench_cycles_per_job,8.81
bpi_tile,bench_latency_cycles,144
bpi_tile,bench_steady_end_ns,4207.3
bpi_tile,bench_steady_start_ns,1074.2
bpi_tile,bench_tiles,16
bpi_tile,cell_area_um2,3527.35
bpi_tile,core_area_um2,5363.11
bpi_tile,die_area_um2,5714.19
bpi_tile,excepted_endpoints,0
bpi_tile,exceptions,2
bpi_tile,hold_slack_ns,0.007892
bpi_tile,period_ns,1.111
bpi_tile,power_mw,3.43779
bpi_tile,setup_slack_ns,0.113548
bpi_tile,synth_cells,21227
bpi_tile,timed_endpoints,13661
bpi_tile,wire_length_um,254692
garfish_bpi,bench_cycles_per_job,8.81
garfish_bpi,bench_latency_cycles,144
garfish_bpi,bench_steady_end_ns,4207.3
garfish_bpi,bench_steady_start_ns,1074.2
garfish_bpi,bench_tiles,16
garfish_bpi,cell_area_um2,7138.94
garfish_bpi,core_area_um2,134930
garfish_bpi,die_area_um2,134930
garfish_bpi,excepted_endpoints,216
garfish_bpi,exceptions,14
garfish_bpi,hold_slack_ns,0.010274
garfish_bpi,max_delays_ns,1.111
garfish_bpi,period_ns,1.111
garfish_bpi,power_mw,84.3426
garfish_bpi,setup_slack_ns,0.046855
garfish_bpi,synth_cells,11204
garfish_bpi,tile_job_interval_cycles,140.96
garfish_bpi,timed_endpoints,40046
garfish_bpi,wire_length_um,1.18442e+06
garfish_bpi_tile_busy,bench_cycles_per_job,8.81
garfish_bpi_tile_busy,bench_latency_cycles,144
garfish_bpi_tile_busy,bench_steady_end_ns,4207.3
garfish_bpi_tile_busy,bench_steady_start_ns,1074.2
garfish_bpi_tile_busy,bench_tiles,16
garfish_bpi_tile_busy,cell_area_um2,7161.39
garfish_bpi_tile_busy,core_area_um2,134930
garfish_bpi_tile_busy,die_area_um2,134930
garfish_bpi_tile_busy,excepted_endpoints,216
garfish_bpi_tile_busy,exceptions,14
garfish_bpi_tile_busy,hold_slack_ns,0.008954
garfish_bpi_tile_busy,max_delays_ns,1.111
garfish_bpi_tile_busy,period_ns,1.111
garfish_bpi_tile_busy,power_mw,84.348
garfish_bpi_tile_busy,setup_slack_ns,0.044963
garfish_bpi_tile_busy,synth_cells,11306
garfish_bpi_tile_busy,tile_job_interval_cycles,140.96
garfish_bpi_tile_busy,timed_endpoints,40110
garfish_bpi_tile_busy,wire_length_um,1.19372e+06
