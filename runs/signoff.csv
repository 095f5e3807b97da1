name,figure,value
rir_tile,bench_tile_latency,14
rir_tile,cell_area_um2,3510.78
rir_tile,core_area_um2,4476.41
rir_tile,die_area_um2,4770.11
rir_tile,excepted_endpoints,0
rir_tile,exceptions,4
rir_tile,hold_slack_ns,0.010124
rir_tile,period_ns,0.678
rir_tile,power_mw,16.1829
rir_tile,setup_slack_ns,0.012379
rir_tile,synth_cells,16513
rir_tile,timed_endpoints,15934
rir_tile,wire_length_um,97925
rir_tile_1600,bench_tile_latency,14
rir_tile_1600,cell_area_um2,3538.74
rir_tile_1600,core_area_um2,4476.41
rir_tile_1600,die_area_um2,4770.11
rir_tile_1600,excepted_endpoints,0
rir_tile_1600,exceptions,4
rir_tile_1600,hold_slack_ns,0.010507
rir_tile_1600,period_ns,0.625
rir_tile_1600,power_mw,17.5263
rir_tile_1600,setup_slack_ns,0.010435
rir_tile_1600,synth_cells,16561
rir_tile_1600,timed_endpoints,15934
rir_tile_1600,wire_length_um,95080.1
rir_top,bench_lanes,2
rir_top,bench_tile_cycles,18432
rir_top,cell_area_um2,4742.98
rir_top,core_area_um2,82012.5
rir_top,cycles_per_pixel_lane,9
rir_top,die_area_um2,82012.5
rir_top,excepted_endpoints,400
rir_top,exceptions,16
rir_top,hold_slack_ns,0.011338
rir_top,max_delays_ns,0.678
rir_top,period_ns,0.678
rir_top,power_mw,227.559
rir_top,setup_slack_ns,0.011054
rir_top,synth_cells,15796
rir_top,timed_endpoints,25494
rir_top,wire_length_um,404593
rir_top-reset-repair,bench_lanes,2
rir_top-reset-repair,bench_tile_cycles,18432
rir_top-reset-repair,cell_area_um2,4742.98
rir_top-reset-repair,core_area_um2,82012.5
rir_top-reset-repair,cycles_per_pixel_lane,9
rir_top-reset-repair,die_area_um2,82012.5
rir_top-reset-repair,excepted_endpoints,408
rir_top-reset-repair,exceptions,16
rir_top-reset-repair,hold_slack_ns,0.01114
rir_top-reset-repair,max_delays_ns,0.678
rir_top-reset-repair,period_ns,0.678
rir_top-reset-repair,power_mw,227.588
rir_top-reset-repair,setup_slack_ns,0.010666
rir_top-reset-repair,synth_cells,15773
rir_top-reset-repair,timed_endpoints,25530
rir_top-reset-repair,wire_length_um,407730
rir_top-saturated,bench_lanes,2
rir_top-saturated,bench_tile_cycles,18432
rir_top-saturated,cell_area_um2,4742.98
rir_top-saturated,core_area_um2,82012.5
rir_top-saturated,cycles_per_pixel_lane,9
rir_top-saturated,die_area_um2,82012.5
rir_top-saturated,excepted_endpoints,404
rir_top-saturated,exceptions,16
rir_top-saturated,hold_slack_ns,0.011212
rir_top-saturated,max_delays_ns,0.678
rir_top-saturated,period_ns,0.678
rir_top-saturated,power_mw,227.579
rir_top-saturated,setup_slack_ns,0.010673
rir_top-saturated,synth_cells,15840
rir_top-saturated,timed_endpoints,25518
rir_top-saturated,wire_length_um,405955
rir_top_1600,bench_lanes,2
rir_top_1600,bench_tile_cycles,18432
rir_top_1600,cell_area_um2,4875.04
rir_top_1600,core_area_um2,82012.5
rir_top_1600,cycles_per_pixel_lane,9
rir_top_1600,die_area_um2,82012.5
rir_top_1600,excepted_endpoints,408
rir_top_1600,exceptions,16
rir_top_1600,hold_slack_ns,0.011749
rir_top_1600,max_delays_ns,0.625
rir_top_1600,period_ns,0.625
rir_top_1600,power_mw,246.716
rir_top_1600,setup_slack_ns,0.011506
rir_top_1600,synth_cells,15945
rir_top_1600,timed_endpoints,25530
rir_top_1600,wire_length_um,417348
