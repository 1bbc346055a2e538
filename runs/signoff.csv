name,figure,value
bank,bank_aspect,1.46598
bank,bench_bank_accept_pct,93
bank,bench_cycles,3372
bank,bench_uncontended_latency_max,15
bank,cell_area_um2,10973.7
bank,core_area_um2,20863.6
bank,die_area_um2,25138.5
bank,excepted_endpoints,0
bank,exceptions,2
bank,hold_slack_ns,0.00304
bank,period_ns,0.833
bank,power_mw,180.609
bank,setup_slack_ns,0.037002
bank,synth_cells,49224
bank,timed_endpoints,62722
bank,wire_length_um,565030
