name,figure,value
dru,bench_cycles_per_pixel,8
dru,bench_lanes,4
dru,bench_latency_cycles,82
dru,cell_area_um2,7412.08
dru,core_area_um2,35716.6
dru,die_area_um2,36131.8
dru,excepted_endpoints,0
dru,exceptions,2
dru,hold_slack_ns,-0.001175
dru,lane_cycles_per_pixel,32
dru,period_ns,0.889
dru,power_mw,51.7189
dru,setup_slack_ns,-0.001759
dru,synth_cells,46790
dru,timed_endpoints,26822
dru,wire_length_um,392733
