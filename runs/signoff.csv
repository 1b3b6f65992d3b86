name,figure,value
guarana_nsd,bench_cycles,117638
guarana_nsd,bench_idle_end_ns,1.43002e+06
guarana_nsd,bench_idle_start_ns,1.32902e+06
guarana_nsd,bench_lane_interval,10
guarana_nsd,bench_saturated_end_ns,1.20399e+06
guarana_nsd,bench_saturated_start_ns,35331.2
guarana_nsd,cell_area_um2,945228
guarana_nsd,core_area_um2,5.59938e+06
guarana_nsd,die_area_um2,5.70515e+06
guarana_nsd,die_aspect,1.5
guarana_nsd,excepted_endpoints,20566
guarana_nsd,exceptions,16
guarana_nsd,hold_slack_ns,0.032987
guarana_nsd,max_delays_ns,12.219
guarana_nsd,period_ns,12.219
guarana_nsd,power_mw,133.217
guarana_nsd,setup_slack_ns,0.13754
guarana_nsd,synth_cells,63846
guarana_nsd,timed_endpoints,72969
guarana_nsd,wire_length_um,4.70301e+06
