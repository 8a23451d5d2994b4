name,figure,value
unmix,bench_cycles,170993
unmix,bench_drop_cycles,488
unmix,bench_event_cycles,3237
unmix,bench_events_per_s,28344
unmix,bench_sustained_end_ns,1.07063e+06
unmix,cell_area_um2,1.0668e+06
unmix,core_area_um2,4.86508e+06
unmix,die_area_um2,4.98456e+06
unmix,excepted_endpoints,646
unmix,exceptions,30
unmix,hold_slack_ns,-0.069942
unmix,max_delays_ns,13.333
unmix,period_ns,13.333
unmix,power_mw,154.606
unmix,setup_slack_ns,-3.91112
unmix,synth_cells,99053
unmix,timed_endpoints,52307
unmix,wire_length_um,6.72582e+06
unmix_revb,bench_cycles,170993
unmix_revb,bench_drop_cycles,488
unmix_revb,bench_event_cycles,3237
unmix_revb,bench_events_per_s,28344
unmix_revb,bench_sustained_end_ns,1.07063e+06
unmix_revb,cell_area_um2,1.0668e+06
unmix_revb,core_area_um2,4.86508e+06
unmix_revb,die_area_um2,4.98456e+06
unmix_revb,excepted_endpoints,650
unmix_revb,exceptions,30
unmix_revb,hold_slack_ns,-0.071926
unmix_revb,max_delays_ns,13.333
unmix_revb,period_ns,13.333
unmix_revb,power_mw,154.614
unmix_revb,setup_slack_ns,-18.7951
unmix_revb,synth_cells,99112
unmix_revb,timed_endpoints,52309
unmix_revb,wire_length_um,6.73593e+06
unmix_wide,bench_cycles,170993
unmix_wide,bench_drop_cycles,488
unmix_wide,bench_event_cycles,3237
unmix_wide,bench_events_per_s,28344
unmix_wide,bench_sustained_end_ns,1.07063e+06
unmix_wide,cell_area_um2,1.09191e+06
unmix_wide,core_area_um2,7.64167e+06
unmix_wide,die_area_um2,7.77894e+06
unmix_wide,excepted_endpoints,646
unmix_wide,exceptions,30
unmix_wide,hold_slack_ns,-1.17564
unmix_wide,max_delays_ns,13.333
unmix_wide,period_ns,13.333
unmix_wide,power_mw,157.887
unmix_wide,setup_slack_ns,-6.31823
unmix_wide,synth_cells,99053
unmix_wide,timed_endpoints,53025
unmix_wide,wire_length_um,6.76579e+06
unmix_wide_revb,bench_cycles,170993
unmix_wide_revb,bench_drop_cycles,488
unmix_wide_revb,bench_event_cycles,3237
unmix_wide_revb,bench_events_per_s,28344
unmix_wide_revb,bench_sustained_end_ns,1.07063e+06
unmix_wide_revb,cell_area_um2,1.09191e+06
unmix_wide_revb,core_area_um2,7.64167e+06
unmix_wide_revb,die_area_um2,7.77894e+06
unmix_wide_revb,excepted_endpoints,650
unmix_wide_revb,exceptions,30
unmix_wide_revb,hold_slack_ns,-1.175
unmix_wide_revb,max_delays_ns,13.333
unmix_wide_revb,period_ns,13.333
unmix_wide_revb,power_mw,157.893
unmix_wide_revb,setup_slack_ns,-6.31439
unmix_wide_revb,synth_cells,99112
unmix_wide_revb,timed_endpoints,53027
unmix_wide_revb,wire_length_um,6.77283e+06
