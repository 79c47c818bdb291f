name,figure,value
kcf,bench_frame_cycles,36218
kcf,bench_peak_latency_cycles,12356
kcf,cell_area_um2,13898.3
kcf,core_area_um2,66036.5
kcf,die_area_um2,67219.8
kcf,excepted_endpoints,0
kcf,exceptions,2
kcf,hold_slack_ns,0.010477
kcf,period_ns,0.842
kcf,power_mw,124.996
kcf,setup_slack_ns,0.011915
kcf,synth_cells,77177
kcf,timed_endpoints,71184
kcf,wire_length_um,553098
