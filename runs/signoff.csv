name,figure,value
bamberg_mxu,bench_cycles_per_k,1
bamberg_mxu,cell_area_um2,3451.09
bamberg_mxu,core_area_um2,180159
bamberg_mxu,die_area_um2,180322
bamberg_mxu,excepted_endpoints,156
bamberg_mxu,exceptions,14
bamberg_mxu,hold_slack_ns,0.00478
bamberg_mxu,max_delays_ns,1.25
bamberg_mxu,own_power_mw,11.3655
bamberg_mxu,period_ns,1.25
bamberg_mxu,power_mw,157.394
bamberg_mxu,setup_slack_ns,0.028899
bamberg_mxu,synth_cells,14949
bamberg_mxu,timed_endpoints,25730
bamberg_mxu,wire_length_um,443603
mxu_tile,bench_cycles_per_k,1
mxu_tile,cell_area_um2,3252.74
mxu_tile,core_area_um2,5553.23
mxu_tile,die_area_um2,5879.82
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.008368
mxu_tile,period_ns,1.25
mxu_tile,power_mw,5.98121
mxu_tile,setup_slack_ns,0.06834
mxu_tile,synth_cells,24880
mxu_tile,timed_endpoints,11400
mxu_tile,wire_length_um,104767
