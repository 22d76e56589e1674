name,figure,value
rudp,bench_read_latency_cycles,5
rudp,bench_symbol_cycles,1984
rudp,cell_area_um2,13108.1
rudp,core_area_um2,114737
rudp,die_area_um2,117860
rudp,excepted_endpoints,0
rudp,exceptions,4
rudp,hold_slack_ns,-0.017415
rudp,period_ns,0.8333
rudp,power_mw,216.383
rudp,setup_slack_ns,-0.030464
rudp,synth_cells,88769
rudp,timed_endpoints,56658
rudp,wire_length_um,801811
