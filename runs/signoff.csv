name,figure,value
txe_port,bench_cycles,14353
txe_port,bench_fill_burst_cycles,36
txe_port,bench_fill_rate_pct,100
txe_port,bench_fill_to_mac_margin_ps,560
txe_port,bench_long_frames_port0_rate_pct,81
txe_port,bench_long_frames_port1_rate_pct,81
txe_port,bench_long_frames_port2_rate_pct,81
txe_port,bench_long_frames_port3_rate_pct,83
txe_port,bench_port0_rate_pct,100
txe_port,bench_port1_rate_pct,98
txe_port,bench_port2_rate_pct,100
txe_port,bench_port3_rate_pct,100
txe_port,bench_port_rate_pct,98
txe_port,bench_port_reset_port0_rate_pct,100
txe_port,bench_port_reset_port1_rate_pct,100
txe_port,bench_port_reset_port2_rate_pct,100
txe_port,bench_port_reset_port3_rate_pct,100
txe_port,bench_recall_stall_ns,706
txe_port,bench_reset_window_port1_rate_pct,100
txe_port,bench_reset_window_port2_rate_pct,100
txe_port,bench_reset_window_port3_rate_pct,100
txe_port,bench_snoop_rate_pct,100
txe_port,bench_vtab_load_pct,32
txe_port,cell_area_um2,12500.5
txe_port,core_area_um2,19879.1
txe_port,die_area_um2,20338.8
txe_port,excepted_endpoints,734
txe_port,exceptions,16
txe_port,hold_slack_ns,-0.030022
txe_port,max_delays_ns,1.5
txe_port,period_ns,1
txe_port,power_mw,17.8873
txe_port,setup_slack_ns,-0.106663
txe_port,synth_cells,69642
txe_port,timed_endpoints,72640
txe_port,wire_length_um,637626
