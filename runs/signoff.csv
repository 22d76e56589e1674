name,figure,value
rudp,bench_read_latency_cycles,5
rudp,bench_symbol_cycles,1984
rudp,cell_area_um2,12767.8
rudp,core_area_um2,114737
rudp,die_area_um2,117860
rudp,excepted_endpoints,0
rudp,exceptions,3
rudp,hold_slack_ns,0.002058
rudp,period_ns,0.8333
rudp,power_mw,216.516
rudp,setup_slack_ns,0.002294
rudp,synth_cells,91048
rudp,timed_endpoints,69327
rudp,wire_length_um,814044
