name,figure,value
carbon_txe,bench_cycles,14353
carbon_txe,bench_fill_burst_cycles,36
carbon_txe,bench_fill_rate_pct,100
carbon_txe,bench_fill_to_mac_margin_ps,560
carbon_txe,bench_long_frames_port0_rate_pct,81
carbon_txe,bench_long_frames_port1_rate_pct,81
carbon_txe,bench_long_frames_port2_rate_pct,81
carbon_txe,bench_long_frames_port3_rate_pct,83
carbon_txe,bench_port0_rate_pct,100
carbon_txe,bench_port1_rate_pct,98
carbon_txe,bench_port2_rate_pct,100
carbon_txe,bench_port3_rate_pct,100
carbon_txe,bench_port_rate_pct,98
carbon_txe,bench_port_reset_port0_rate_pct,100
carbon_txe,bench_port_reset_port1_rate_pct,100
carbon_txe,bench_port_reset_port2_rate_pct,100
carbon_txe,bench_port_reset_port3_rate_pct,100
carbon_txe,bench_recall_stall_ns,706
carbon_txe,bench_reset_window_port1_rate_pct,100
carbon_txe,bench_reset_window_port2_rate_pct,100
carbon_txe,bench_reset_window_port3_rate_pct,100
carbon_txe,bench_snoop_rate_pct,100
carbon_txe,bench_vtab_load_pct,32
carbon_txe,cell_area_um2,7157.8
carbon_txe,core_area_um2,199755
carbon_txe,die_area_um2,202500
carbon_txe,excepted_endpoints,836
carbon_txe,exceptions,14
carbon_txe,hold_slack_ns,-0.040352
carbon_txe,max_delays_ns,1
carbon_txe,period_ns,1
carbon_txe,power_mw,287.384
carbon_txe,setup_slack_ns,-0.115583
carbon_txe,synth_cells,41160
carbon_txe,timed_endpoints,36498
carbon_txe,wire_length_um,1.46068e+06
txe_port,bench_cycles,14358
txe_port,bench_fill_burst_cycles,39
txe_port,bench_fill_early_head_fill_frames,12
txe_port,bench_fill_early_head_fill_line_ps,18587
txe_port,bench_fill_early_head_fill_sop_ps,14747
txe_port,bench_fill_early_section7_cut_trials,0
txe_port,bench_fill_early_stream_bank_load_pct,40
txe_port,bench_fill_early_stream_cycles,480
txe_port,bench_fill_early_stream_fills,480
txe_port,bench_fill_rate_pct,100
txe_port,bench_fill_to_mac_margin_ps,560
txe_port,bench_latency_head_fill_frames,286
txe_port,bench_latency_head_fill_line_ps,19680
txe_port,bench_latency_head_fill_sop_ps,15840
txe_port,bench_latency_port0_rate_pct,100
txe_port,bench_latency_port1_rate_pct,100
txe_port,bench_latency_port2_rate_pct,100
txe_port,bench_latency_port3_rate_pct,100
txe_port,bench_latency_section9_head_line_ps,19680
txe_port,bench_long_frames_port0_rate_pct,81
txe_port,bench_long_frames_port1_rate_pct,81
txe_port,bench_long_frames_port2_rate_pct,82
txe_port,bench_long_frames_port3_rate_pct,84
txe_port,bench_port0_rate_pct,100
txe_port,bench_port1_rate_pct,98
txe_port,bench_port2_rate_pct,100
txe_port,bench_port3_rate_pct,100
txe_port,bench_port_rate_pct,98
txe_port,bench_port_reset_port0_rate_pct,100
txe_port,bench_port_reset_port1_rate_pct,100
txe_port,bench_port_reset_port2_rate_pct,100
txe_port,bench_port_reset_port3_rate_pct,100
txe_port,bench_recall_frame_port2_rate_pct,100
txe_port,bench_recall_frame_port3_rate_pct,100
txe_port,bench_recall_stall_ns,706
txe_port,bench_refcount_port0_rate_pct,100
txe_port,bench_refcount_port1_rate_pct,100
txe_port,bench_refcount_port2_rate_pct,100
txe_port,bench_refcount_port3_rate_pct,100
txe_port,bench_reset_window_port1_rate_pct,100
txe_port,bench_reset_window_port2_rate_pct,100
txe_port,bench_reset_window_port3_rate_pct,100
txe_port,bench_snoop_rate_pct,100
txe_port,bench_vtab_load_pct,32
txe_port,cell_area_um2,14021.3
txe_port,core_area_um2,20903.9
txe_port,die_area_um2,21373.7
txe_port,excepted_endpoints,726
txe_port,exceptions,16
txe_port,hold_slack_ns,-0.004605
txe_port,max_delays_ns,1.5
txe_port,period_ns,1
txe_port,power_mw,23.9468
txe_port,setup_slack_ns,0.00067
txe_port,synth_cells,73347
txe_port,timed_endpoints,78324
txe_port,wire_length_um,720405
