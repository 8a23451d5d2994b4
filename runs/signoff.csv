name,figure,value
unmix,bench_cycles,80528
unmix,bench_drop_cycles,299
unmix,bench_event_cycles,2478
unmix,bench_events_per_s,28344
unmix,cell_area_um2,1.06872e+06
unmix,core_area_um2,4.86508e+06
unmix,die_area_um2,4.98456e+06
unmix,excepted_endpoints,646
unmix,exceptions,30
unmix,hold_slack_ns,-0.001152
unmix,max_delays_ns,13.333
unmix,period_ns,13.333
unmix,power_mw,154.916
unmix,setup_slack_ns,-3.24819
unmix,synth_cells,99053
unmix,timed_endpoints,52309
unmix,wire_length_um,6.72232e+06
