name,figure,value
dru,bench_cycles_per_pixel,8
dru,bench_lanes,4
dru,bench_latency_cycles,82
dru,cell_area_um2,7120.17
dru,core_area_um2,35716.6
dru,die_area_um2,36131.8
dru,excepted_endpoints,0
dru,exceptions,2
dru,hold_slack_ns,0.003567
dru,lane_cycles_per_pixel,32
dru,period_ns,0.889
dru,power_mw,48.5301
dru,setup_slack_ns,0.003681
dru,synth_cells,47130
dru,timed_endpoints,26862
dru,wire_length_um,383403
dru-eco,bench_cycles_per_pixel,8
dru-eco,bench_lanes,4
dru-eco,bench_latency_cycles,82
dru-eco,cell_area_um2,7120.17
dru-eco,core_area_um2,35716.6
dru-eco,die_area_um2,36131.8
dru-eco,excepted_endpoints,0
dru-eco,exceptions,2
dru-eco,hold_slack_ns,0.003567
dru-eco,lane_cycles_per_pixel,32
dru-eco,period_ns,0.889
dru-eco,power_mw,48.3678
dru-eco,setup_slack_ns,0.004826
dru-eco,synth_cells,47130
dru-eco,timed_endpoints,26862
dru-eco,wire_length_um,383403
dru-meco,bench_cycles_per_pixel,8
dru-meco,bench_lanes,4
dru-meco,bench_latency_cycles,82
dru-meco,cell_area_um2,7117.91
dru-meco,core_area_um2,35716.6
dru-meco,die_area_um2,36131.8
dru-meco,excepted_endpoints,0
dru-meco,exceptions,2
dru-meco,hold_slack_ns,0.004448
dru-meco,lane_cycles_per_pixel,32
dru-meco,period_ns,0.889
dru-meco,power_mw,48.3229
dru-meco,setup_slack_ns,0.003196
dru-meco,synth_cells,46891
dru-meco,timed_endpoints,26822
dru-meco,wire_length_um,390009
