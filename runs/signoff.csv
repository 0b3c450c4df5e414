name,figure,value
pamplonita,bench_boundary_step_cycles_k1,1588
pamplonita,bench_boundary_step_cycles_k8,1163
pamplonita,bench_cycles,91046
pamplonita,bench_force_stall_cycles,0
pamplonita,bench_inner_step_cycles_k8,1045
pamplonita,cell_area_um2,6755.44
pamplonita,core_area_um2,25323.4
pamplonita,die_area_um2,26021.6
pamplonita,excepted_endpoints,1720
pamplonita,exceptions,18
pamplonita,hold_slack_ns,0.006952
pamplonita,max_delays_ns,9.941
pamplonita,period_ns,0.941
pamplonita,power_mw,102.162
pamplonita,setup_slack_ns,0.01436
pamplonita,synth_cells,45178
pamplonita,timed_endpoints,33488
pamplonita,wire_length_um,388319
