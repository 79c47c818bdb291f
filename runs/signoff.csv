name,figure,value
kcf,bench_frame_cycles,36218
kcf,bench_peak_latency_cycles,12356
kcf,cell_area_um2,12867.8
kcf,core_area_um2,66036.5
kcf,die_area_um2,67219.8
kcf,excepted_endpoints,0
kcf,exceptions,2
kcf,hold_slack_ns,0.006987
kcf,logic_power_mw,22.1994
kcf,period_ns,0.842
kcf,power_mw,69.5006
kcf,setup_slack_ns,0.009166
kcf,synth_cells,73437
kcf,timed_endpoints,66618
kcf,wire_length_um,578453
