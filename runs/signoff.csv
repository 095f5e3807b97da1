name,figure,value
rir_tile,bench_tile_latency,14
rir_tile,cell_area_um2,3421.68
rir_tile,core_area_um2,4476.41
rir_tile,die_area_um2,4770.11
rir_tile,excepted_endpoints,0
rir_tile,exceptions,4
rir_tile,hold_slack_ns,0.009686
rir_tile,period_ns,0.678
rir_tile,power_mw,16.025
rir_tile,setup_slack_ns,0.008169
rir_tile,synth_cells,16513
rir_tile,timed_endpoints,15934
rir_tile,wire_length_um,96632.3
