name,figure,value
kcf,bench_frame_cycles,36218
kcf,bench_peak_latency_cycles,12356
kcf,cell_area_um2,13152.7
kcf,core_area_um2,66036.5
kcf,die_area_um2,67219.8
kcf,excepted_endpoints,0
kcf,exceptions,2
kcf,hold_slack_ns,0.006014
kcf,logic_power_mw,22.6517
kcf,period_ns,0.842
kcf,power_mw,69.9574
kcf,setup_slack_ns,0.013101
kcf,synth_cells,76849
kcf,timed_endpoints,66596
kcf,wire_length_um,568372
kcf_eco_irq_pulse,bench_frame_cycles,36218
kcf_eco_irq_pulse,bench_peak_latency_cycles,12356
kcf_eco_irq_pulse,cell_area_um2,12989.6
kcf_eco_irq_pulse,core_area_um2,66036.5
kcf_eco_irq_pulse,die_area_um2,67219.8
kcf_eco_irq_pulse,excepted_endpoints,0
kcf_eco_irq_pulse,exceptions,2
kcf_eco_irq_pulse,hold_slack_ns,0.006834
kcf_eco_irq_pulse,logic_power_mw,22.2109
kcf_eco_irq_pulse,period_ns,0.842
kcf_eco_irq_pulse,power_mw,69.5201
kcf_eco_irq_pulse,setup_slack_ns,0.006449
kcf_eco_irq_pulse,synth_cells,72526
kcf_eco_irq_pulse,timed_endpoints,66620
kcf_eco_irq_pulse,wire_length_um,571587
kcf_eco_revision_2,bench_frame_cycles,36218
kcf_eco_revision_2,bench_peak_latency_cycles,12356
kcf_eco_revision_2,cell_area_um2,12989.6
kcf_eco_revision_2,core_area_um2,66036.5
kcf_eco_revision_2,die_area_um2,67219.8
kcf_eco_revision_2,excepted_endpoints,0
kcf_eco_revision_2,exceptions,2
kcf_eco_revision_2,hold_slack_ns,0.006834
kcf_eco_revision_2,logic_power_mw,22.2098
kcf_eco_revision_2,period_ns,0.842
kcf_eco_revision_2,power_mw,69.519
kcf_eco_revision_2,setup_slack_ns,0.006449
kcf_eco_revision_2,synth_cells,72622
kcf_eco_revision_2,timed_endpoints,66618
kcf_eco_revision_2,wire_length_um,571549
