name,figure,value
kcf,bench_frame_cycles,36218
kcf,bench_peak_latency_cycles,12356
kcf,cell_area_um2,13820.3
kcf,core_area_um2,66036.5
kcf,die_area_um2,67219.8
kcf,excepted_endpoints,0
kcf,exceptions,2
kcf,hold_slack_ns,0.010227
kcf,logic_power_mw,23.8631
kcf,period_ns,0.842
kcf,power_mw,97.7763
kcf,setup_slack_ns,0.011661
kcf,synth_cells,75224
kcf,timed_endpoints,73194
kcf,wire_length_um,602395
