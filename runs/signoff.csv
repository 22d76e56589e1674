name,figure,value
rudp,bench_read_latency_cycles,5
rudp,bench_symbol_cycles,1984
rudp,cell_area_um2,13208.5
rudp,core_area_um2,114737
rudp,die_area_um2,117860
rudp,excepted_endpoints,0
rudp,exceptions,4
rudp,hold_slack_ns,0.001092
rudp,period_ns,0.8333
rudp,power_mw,218.087
rudp,setup_slack_ns,8.2e-05
rudp,synth_cells,92889
rudp,timed_endpoints,58666
rudp,wire_length_um,845017
