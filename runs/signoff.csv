name,figure,value
swb_part,bench_cycles,1966
swb_part,bench_first_record_cycles,10
swb_part,bench_idle_end_ns,2647.04
swb_part,bench_idle_start_ns,423.037
swb_part,bench_in_rate_pct,100
swb_part,bench_out_rate_pct,100
swb_part,bench_raster_out_rate_pct,92.02
swb_part,cell_area_um2,7189.65
swb_part,core_area_um2,15443.7
swb_part,die_area_um2,16000.1
swb_part,excepted_endpoints,0
swb_part,exceptions,2
swb_part,hold_slack_ns,0.005028
swb_part,period_ns,1.111
swb_part,power_mw,31.1791
swb_part,setup_slack_ns,0.064677
swb_part,synth_cells,38592
swb_part,timed_endpoints,39566
swb_part,wire_length_um,243565
