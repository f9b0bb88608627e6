name,figure,value
foraker_fec,bench_backlog_codeword_cycles,281.824
foraker_fec,bench_codeword_cycles,347
foraker_fec,bench_densest_codeword_cycles,339
foraker_fec,cell_area_um2,5967.55
foraker_fec,core_area_um2,27480.4
foraker_fec,die_area_um2,30485
foraker_fec,excepted_endpoints,910
foraker_fec,exceptions,24
foraker_fec,hold_slack_ns,0.010124
foraker_fec,max_delays_ns,12.286
foraker_fec,period_ns,1
foraker_fec,power_mw,91.4538
foraker_fec,setup_slack_ns,0.026022
foraker_fec,synth_cells,40137
foraker_fec,timed_endpoints,25672
foraker_fec,wire_length_um,359357
