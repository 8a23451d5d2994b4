name,figure,value
unmix,bench_cycles,80528
unmix,bench_drop_cycles,299
unmix,bench_event_cycles,2478
unmix,bench_events_per_s,28344
unmix,cell_area_um2,1.1307e+06
unmix,core_area_um2,4.86508e+06
unmix,die_area_um2,4.98456e+06
unmix,excepted_endpoints,647
unmix,exceptions,31
unmix,hold_slack_ns,-2.93945
unmix,max_delays_ns,13.333
unmix,period_ns,13.333
unmix,power_mw,153.195
unmix,setup_slack_ns,-5.93565
unmix,synth_cells,116599
unmix,timed_endpoints,52349
unmix,wire_length_um,8.42321e+06
