name,figure,value
pamplonita,bench_boundary_step_cycles_k1,1588
pamplonita,bench_boundary_step_cycles_k8,1163
pamplonita,bench_cycles,92266
pamplonita,bench_force_stall_cycles,0
pamplonita,bench_inner_step_cycles_k8,1045
pamplonita,cell_area_um2,6833.84
pamplonita,core_area_um2,25323.4
pamplonita,die_area_um2,26021.6
pamplonita,excepted_endpoints,1848
pamplonita,exceptions,18
pamplonita,hold_slack_ns,0.007455
pamplonita,max_delays_ns,9.941
pamplonita,period_ns,0.941
pamplonita,power_mw,102.273
pamplonita,setup_slack_ns,0.013213
pamplonita,synth_cells,45559
pamplonita,timed_endpoints,33722
pamplonita,wire_length_um,388887
pamplonita-counters,bench_boundary_step_cycles_k1,1588
pamplonita-counters,bench_boundary_step_cycles_k8,1163
pamplonita-counters,bench_cycles,92266
pamplonita-counters,bench_force_stall_cycles,0
pamplonita-counters,bench_inner_step_cycles_k8,1045
pamplonita-counters,cell_area_um2,6787.02
pamplonita-counters,core_area_um2,25323.4
pamplonita-counters,die_area_um2,26021.6
pamplonita-counters,excepted_endpoints,1848
pamplonita-counters,exceptions,18
pamplonita-counters,hold_slack_ns,0.006681
pamplonita-counters,max_delays_ns,9.941
pamplonita-counters,period_ns,0.941
pamplonita-counters,power_mw,102.137
pamplonita-counters,setup_slack_ns,0.014081
pamplonita-counters,synth_cells,45173
pamplonita-counters,timed_endpoints,33616
pamplonita-counters,wire_length_um,391278
