name,figure,value
phlox_part,bench_correction_latency_cycles,33
phlox_part,bench_cycles,11388
phlox_part,bench_dwell_cycles,2048
phlox_part,cell_area_um2,327000
phlox_part,core_area_um2,957677
phlox_part,die_area_um2,1.00071e+06
phlox_part,excepted_endpoints,4470
phlox_part,exceptions,16
phlox_part,hold_slack_ns,0.048352
phlox_part,max_delays_ns,8.68
phlox_part,period_ns,8.68
phlox_part,power_mw,15.2096
phlox_part,setup_slack_ns,0.066364
phlox_part,synth_cells,18267
phlox_part,timed_endpoints,14018
phlox_part,wire_length_um,842042
phlox_part_eco,bench_correction_latency_cycles,33
phlox_part_eco,bench_cycles,11388
phlox_part_eco,bench_dwell_cycles,2048
phlox_part_eco,cell_area_um2,327000
phlox_part_eco,core_area_um2,957677
phlox_part_eco,die_area_um2,1.00071e+06
phlox_part_eco,excepted_endpoints,4470
phlox_part_eco,exceptions,16
phlox_part_eco,hold_slack_ns,0.048352
phlox_part_eco,max_delays_ns,8.68
phlox_part_eco,period_ns,8.68
phlox_part_eco,power_mw,15.2096
phlox_part_eco,setup_slack_ns,0.066364
phlox_part_eco,synth_cells,18267
phlox_part_eco,timed_endpoints,14018
phlox_part_eco,wire_length_um,842042
phlox_top,bench_correction_latency_cycles,33
phlox_top,bench_cycles,11388
phlox_top,bench_dwell_cycles,2048
phlox_top,cell_area_um2,365945
phlox_top,core_area_um2,5.38207e+06
phlox_top,die_area_um2,5.58396e+06
phlox_top,excepted_endpoints,4632
phlox_top,exceptions,16
phlox_top,hold_slack_ns,0.051396
phlox_top,max_delays_ns,8.68
phlox_top,period_ns,8.68
phlox_top,power_mw,78.5924
phlox_top,setup_slack_ns,0.247678
phlox_top,synth_cells,21092
phlox_top,timed_endpoints,14251
phlox_top,wire_length_um,1.95588e+06
phlox_top_eco,bench_correction_latency_cycles,33
phlox_top_eco,bench_cycles,11388
phlox_top_eco,bench_dwell_cycles,2048
phlox_top_eco,cell_area_um2,365966
phlox_top_eco,core_area_um2,5.38207e+06
phlox_top_eco,die_area_um2,5.58396e+06
phlox_top_eco,excepted_endpoints,4632
phlox_top_eco,exceptions,16
phlox_top_eco,hold_slack_ns,0.051392
phlox_top_eco,max_delays_ns,8.68
phlox_top_eco,period_ns,8.68
phlox_top_eco,power_mw,78.5922
phlox_top_eco,setup_slack_ns,0.247677
phlox_top_eco,synth_cells,21257
phlox_top_eco,timed_endpoints,14251
phlox_top_eco,wire_length_um,1.95603e+06
