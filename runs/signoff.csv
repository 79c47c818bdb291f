name,figure,value
kcf,bench_frame_cycles,36218
kcf,bench_peak_latency_cycles,12356
kcf,cell_area_um2,13670
kcf,core_area_um2,66036.5
kcf,die_area_um2,67219.8
kcf,excepted_endpoints,0
kcf,exceptions,2
kcf,hold_slack_ns,0.009665
kcf,logic_power_mw,23.9407
kcf,period_ns,0.842
kcf,power_mw,97.8577
kcf,setup_slack_ns,0.016068
kcf,synth_cells,75224
kcf,timed_endpoints,73194
kcf,wire_length_um,603386
