name,figure,value
dof_slice,bench_mpix_per_s,797.3
dof_slice,cell_area_um2,10178.1
dof_slice,core_area_um2,73961.4
dof_slice,die_area_um2,73961.4
dof_slice,excepted_endpoints,8
dof_slice,exceptions,6
dof_slice,hold_slack_ns,0.001486
dof_slice,period_ns,0.704
dof_slice,power_mw,176.221
dof_slice,setup_slack_ns,0.023883
dof_slice,synth_cells,45986
dof_slice,timed_endpoints,62508
dof_slice,wire_length_um,494313
