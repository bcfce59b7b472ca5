name,figure,value
swb_part,bench_cycles,1966
swb_part,bench_first_record_cycles,11
swb_part,bench_first_record_cycles_part0,11
swb_part,bench_first_record_cycles_part1,11
swb_part,bench_first_record_cycles_part2,11
swb_part,bench_first_record_cycles_part3,11
swb_part,bench_first_record_cycles_part4,11
swb_part,bench_first_record_cycles_part5,11
swb_part,bench_first_record_cycles_part6,11
swb_part,bench_first_record_cycles_part7,11
swb_part,bench_idle_end_ns,2650.37
swb_part,bench_idle_start_ns,426.373
swb_part,bench_in_rate_pct,100
swb_part,bench_out_rate_pct,100
swb_part,bench_raster_out_rate_pct,92.02
swb_part,bench_swath_end_first_record_cycles_three_ports,11
swb_part,bench_swath_end_first_record_cycles_two_ports,11
swb_part,bench_wake_first_record_cycles_part0,11
swb_part,bench_wake_first_record_cycles_part1,11
swb_part,bench_wake_first_record_cycles_part2,11
swb_part,bench_wake_first_record_cycles_part3,11
swb_part,bench_wake_first_record_cycles_part4,11
swb_part,bench_wake_first_record_cycles_part5,11
swb_part,bench_wake_first_record_cycles_part6,11
swb_part,bench_wake_first_record_cycles_part7,11
swb_part,cell_area_um2,6618.43
swb_part,core_area_um2,15443.7
swb_part,die_area_um2,16000.1
swb_part,excepted_endpoints,0
swb_part,exceptions,2
swb_part,hold_slack_ns,0.005734
swb_part,period_ns,1.111
swb_part,power_mw,31.1828
swb_part,setup_slack_ns,0.055218
swb_part,synth_cells,38592
swb_part,timed_endpoints,49290
swb_part,wire_length_um,248656
swb_part_eco,bench_cycles,1966
swb_part_eco,bench_first_record_cycles,11
swb_part_eco,bench_first_record_cycles_part0,11
swb_part_eco,bench_first_record_cycles_part1,11
swb_part_eco,bench_first_record_cycles_part2,11
swb_part_eco,bench_first_record_cycles_part3,11
swb_part_eco,bench_first_record_cycles_part4,11
swb_part_eco,bench_first_record_cycles_part5,11
swb_part_eco,bench_first_record_cycles_part6,11
swb_part_eco,bench_first_record_cycles_part7,11
swb_part_eco,bench_idle_end_ns,2650.37
swb_part_eco,bench_idle_start_ns,426.373
swb_part_eco,bench_in_rate_pct,100
swb_part_eco,bench_out_rate_pct,100
swb_part_eco,bench_raster_out_rate_pct,92.02
swb_part_eco,bench_swath_end_first_record_cycles_three_ports,11
swb_part_eco,bench_swath_end_first_record_cycles_two_ports,11
swb_part_eco,bench_wake_first_record_cycles_part0,11
swb_part_eco,bench_wake_first_record_cycles_part1,11
swb_part_eco,bench_wake_first_record_cycles_part2,11
swb_part_eco,bench_wake_first_record_cycles_part3,11
swb_part_eco,bench_wake_first_record_cycles_part4,11
swb_part_eco,bench_wake_first_record_cycles_part5,11
swb_part_eco,bench_wake_first_record_cycles_part6,11
swb_part_eco,bench_wake_first_record_cycles_part7,11
swb_part_eco,cell_area_um2,6633.86
swb_part_eco,core_area_um2,15443.7
swb_part_eco,die_area_um2,16000.1
swb_part_eco,excepted_endpoints,0
swb_part_eco,exceptions,2
swb_part_eco,hold_slack_ns,0.008824
swb_part_eco,period_ns,1.111
swb_part_eco,power_mw,31.2678
swb_part_eco,setup_slack_ns,0.046527
swb_part_eco,synth_cells,38592
swb_part_eco,timed_endpoints,49290
swb_part_eco,wire_length_um,248871
swb_top,bench_cycles,1966
swb_top,bench_first_record_cycles,11
swb_top,bench_first_record_cycles_part0,11
swb_top,bench_first_record_cycles_part1,11
swb_top,bench_first_record_cycles_part2,11
swb_top,bench_first_record_cycles_part3,11
swb_top,bench_first_record_cycles_part4,11
swb_top,bench_first_record_cycles_part5,11
swb_top,bench_first_record_cycles_part6,11
swb_top,bench_first_record_cycles_part7,11
swb_top,bench_idle_end_ns,2650.37
swb_top,bench_idle_start_ns,426.373
swb_top,bench_in_rate_pct,100
swb_top,bench_out_rate_pct,100
swb_top,bench_raster_out_rate_pct,92.02
swb_top,bench_rows_empty_out_rate_pct_port0,100
swb_top,bench_rows_empty_out_rate_pct_port1,100
swb_top,bench_rows_empty_out_rate_pct_port2,100
swb_top,bench_rows_empty_out_rate_pct_port3,100
swb_top,bench_rows_out_rate_pct_port0,100
swb_top,bench_rows_out_rate_pct_port1,100
swb_top,bench_rows_out_rate_pct_port2,100
swb_top,bench_rows_out_rate_pct_port3,100
swb_top,bench_stall_out_rate_pct_port0,100
swb_top,bench_stall_out_rate_pct_port1,100
swb_top,bench_stall_out_rate_pct_port2,100
swb_top,bench_stall_out_rate_pct_port3,100
swb_top,bench_swath_end_first_record_cycles_three_ports,11
swb_top,bench_swath_end_first_record_cycles_two_ports,11
swb_top,bench_wake_first_record_cycles_part0,11
swb_top,bench_wake_first_record_cycles_part1,11
swb_top,bench_wake_first_record_cycles_part2,11
swb_top,bench_wake_first_record_cycles_part3,11
swb_top,bench_wake_first_record_cycles_part4,11
swb_top,bench_wake_first_record_cycles_part5,11
swb_top,bench_wake_first_record_cycles_part6,11
swb_top,bench_wake_first_record_cycles_part7,11
swb_top,cell_area_um2,9696.14
swb_top,core_area_um2,161453
swb_top,die_area_um2,163208
swb_top,excepted_endpoints,35458
swb_top,exceptions,10
swb_top,hold_slack_ns,0.002
swb_top,max_delays_ns,11.111
swb_top,period_ns,1.111
swb_top,power_mw,274.183
swb_top,setup_slack_ns,0.023704
swb_top,synth_cells,50178
swb_top,timed_endpoints,60870
swb_top,wire_length_um,713072
swb_top_eco,bench_cycles,1966
swb_top_eco,bench_first_record_cycles,11
swb_top_eco,bench_first_record_cycles_part0,11
swb_top_eco,bench_first_record_cycles_part1,11
swb_top_eco,bench_first_record_cycles_part2,11
swb_top_eco,bench_first_record_cycles_part3,11
swb_top_eco,bench_first_record_cycles_part4,11
swb_top_eco,bench_first_record_cycles_part5,11
swb_top_eco,bench_first_record_cycles_part6,11
swb_top_eco,bench_first_record_cycles_part7,11
swb_top_eco,bench_idle_end_ns,2650.37
swb_top_eco,bench_idle_start_ns,426.373
swb_top_eco,bench_in_rate_pct,100
swb_top_eco,bench_out_rate_pct,100
swb_top_eco,bench_raster_out_rate_pct,92.02
swb_top_eco,bench_rows_empty_out_rate_pct_port0,100
swb_top_eco,bench_rows_empty_out_rate_pct_port1,100
swb_top_eco,bench_rows_empty_out_rate_pct_port2,100
swb_top_eco,bench_rows_empty_out_rate_pct_port3,100
swb_top_eco,bench_rows_out_rate_pct_port0,100
swb_top_eco,bench_rows_out_rate_pct_port1,100
swb_top_eco,bench_rows_out_rate_pct_port2,100
swb_top_eco,bench_rows_out_rate_pct_port3,100
swb_top_eco,bench_stall_out_rate_pct_port0,100
swb_top_eco,bench_stall_out_rate_pct_port1,100
swb_top_eco,bench_stall_out_rate_pct_port2,100
swb_top_eco,bench_stall_out_rate_pct_port3,100
swb_top_eco,bench_swath_end_first_record_cycles_three_ports,11
swb_top_eco,bench_swath_end_first_record_cycles_two_ports,11
swb_top_eco,bench_wake_first_record_cycles_part0,11
swb_top_eco,bench_wake_first_record_cycles_part1,11
swb_top_eco,bench_wake_first_record_cycles_part2,11
swb_top_eco,bench_wake_first_record_cycles_part3,11
swb_top_eco,bench_wake_first_record_cycles_part4,11
swb_top_eco,bench_wake_first_record_cycles_part5,11
swb_top_eco,bench_wake_first_record_cycles_part6,11
swb_top_eco,bench_wake_first_record_cycles_part7,11
swb_top_eco,cell_area_um2,9706.46
swb_top_eco,core_area_um2,161453
swb_top_eco,die_area_um2,163208
swb_top_eco,excepted_endpoints,35458
swb_top_eco,exceptions,10
swb_top_eco,hold_slack_ns,0.001612
swb_top_eco,max_delays_ns,11.111
swb_top_eco,period_ns,1.111
swb_top_eco,power_mw,275.297
swb_top_eco,setup_slack_ns,0.0094
swb_top_eco,synth_cells,50178
swb_top_eco,timed_endpoints,60870
swb_top_eco,wire_length_um,713040
