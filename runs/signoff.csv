name,figure,value
dof_slice,bench_mpix_per_s,743.6
dof_slice,cell_area_um2,10178.1
dof_slice,core_area_um2,73961.4
dof_slice,die_area_um2,73961.4
dof_slice,excepted_endpoints,8
dof_slice,exceptions,6
dof_slice,hold_slack_ns,0.001486
dof_slice,period_ns,0.704
dof_slice,power_mw,170.514
dof_slice,setup_slack_ns,0.023883
dof_slice,synth_cells,45986
dof_slice,timed_endpoints,62508
dof_slice,wire_length_um,494313
dof_slice_b0,bench_mpix_per_s,743.6
dof_slice_b0,cell_area_um2,10178.1
dof_slice_b0,core_area_um2,73961.4
dof_slice_b0,die_area_um2,73961.4
dof_slice_b0,excepted_endpoints,8
dof_slice_b0,exceptions,6
dof_slice_b0,hold_slack_ns,0.001486
dof_slice_b0,period_ns,0.675
dof_slice_b0,power_mw,174.928
dof_slice_b0,setup_slack_ns,0.016183
dof_slice_b0,synth_cells,45986
dof_slice_b0,timed_endpoints,62508
dof_slice_b0,wire_length_um,494313
dof_slice_p1,bench_mpix_per_s,371.8
dof_slice_p1,cell_area_um2,6654.94
dof_slice_p1,core_area_um2,39129.5
dof_slice_p1,die_area_um2,39129.5
dof_slice_p1,excepted_endpoints,8
dof_slice_p1,exceptions,6
dof_slice_p1,hold_slack_ns,0.000656
dof_slice_p1,period_ns,0.704
dof_slice_p1,power_mw,87.1781
dof_slice_p1,setup_slack_ns,0.02698
dof_slice_p1,synth_cells,27329
dof_slice_p1,timed_endpoints,45655
dof_slice_p1,wire_length_um,282021
dof_top,bench_mpix_per_s,743.6
dof_top,cell_area_um2,2702.37
dof_top,core_area_um2,526823
dof_top,die_area_um2,533118
dof_top,excepted_endpoints,64
dof_top,exceptions,10
dof_top,hold_slack_ns,0.006424
dof_top,max_delays_ns,5.704
dof_top,period_ns,0.704
dof_top,power_mw,1032.45
dof_top,setup_slack_ns,0.02821
dof_top,synth_cells,9300
dof_top,timed_endpoints,16820
dof_top,wire_length_um,463937
dof_top_b0,b0_mpix_per_s,775.547
dof_top_b0,bench_mpix_per_s,743.6
dof_top_b0,cell_area_um2,2702.37
dof_top_b0,core_area_um2,526823
dof_top_b0,die_area_um2,533118
dof_top_b0,excepted_endpoints,64
dof_top_b0,exceptions,10
dof_top_b0,hold_slack_ns,0.009923
dof_top_b0,max_delays_ns,5.675
dof_top_b0,period_ns,0.675
dof_top_b0,power_mw,1059.31
dof_top_b0,setup_slack_ns,0.020556
dof_top_b0,synth_cells,9300
dof_top_b0,timed_endpoints,16820
dof_top_b0,wire_length_um,463938
