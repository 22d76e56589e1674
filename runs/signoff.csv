name,figure,value
rudp,bench_read_latency_cycles,5
rudp,bench_symbol_cycles,1984
rudp,cell_area_um2,12908.7
rudp,core_area_um2,114737
rudp,die_area_um2,117860
rudp,excepted_endpoints,0
rudp,exceptions,3
rudp,hold_slack_ns,0.001521
rudp,period_ns,0.8333
rudp,power_mw,216.435
rudp,setup_slack_ns,0.000549
rudp,synth_cells,92852
rudp,timed_endpoints,70444
rudp,wire_length_um,820541
