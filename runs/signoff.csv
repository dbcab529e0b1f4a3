name,figure,value
desc_tile,bench_atom_cycles,335.25
desc_tile,bench_lanes,8
desc_tile,bench_pass1_cycles,1815
desc_tile,bench_pass2_cycles,3549
desc_tile,cell_area_um2,9181.73
desc_tile,core_area_um2,13794.5
desc_tile,die_area_um2,14306.6
desc_tile,excepted_endpoints,0
desc_tile,exceptions,4
desc_tile,hold_slack_ns,0.004238
desc_tile,period_ns,0.888
desc_tile,power_mw,25.8616
desc_tile,setup_slack_ns,0.006886
desc_tile,synth_cells,65123
desc_tile,timed_endpoints,31004
desc_tile,wire_length_um,307008
