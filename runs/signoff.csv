name,figure,value
iasi_scr,bench_cycles,101664
iasi_scr,bench_header_rate_pct,100
iasi_scr,bench_install_interval_cycles,2.385
iasi_scr,bench_latency_cycles,18
iasi_scr,bench_window_end_ns,82953
iasi_scr,bench_window_start_ns,66946
iasi_scr,cell_area_um2,9486.58
iasi_scr,core_area_um2,37595.6
iasi_scr,die_area_um2,39858
iasi_scr,excepted_endpoints,2668
iasi_scr,exceptions,24
iasi_scr,hold_slack_ns,0.000453
iasi_scr,max_delays_ns,0.833
iasi_scr,period_ns,0.8333
iasi_scr,power_mw,146.571
iasi_scr,setup_slack_ns,0.012632
iasi_scr,synth_cells,46778
iasi_scr,timed_endpoints,55604
iasi_scr,wire_length_um,472252
iasi_scr_b0,bench_cycles,101664
iasi_scr_b0,bench_header_rate_pct,100
iasi_scr_b0,bench_install_interval_cycles,2.385
iasi_scr_b0,bench_latency_cycles,18
iasi_scr_b0,bench_window_end_ns,82953
iasi_scr_b0,bench_window_start_ns,66946
iasi_scr_b0,cell_area_um2,9486.58
iasi_scr_b0,core_area_um2,37595.6
iasi_scr_b0,die_area_um2,39858
iasi_scr_b0,excepted_endpoints,2670
iasi_scr_b0,exceptions,24
iasi_scr_b0,hold_slack_ns,0.000634
iasi_scr_b0,max_delays_ns,0.833
iasi_scr_b0,period_ns,0.8333
iasi_scr_b0,power_mw,146.572
iasi_scr_b0,setup_slack_ns,0.012649
iasi_scr_b0,synth_cells,46192
iasi_scr_b0,timed_endpoints,55606
iasi_scr_b0,wire_length_um,473610
iasi_scr_c0,bench_cycles,101664
iasi_scr_c0,bench_header_rate_pct,100
iasi_scr_c0,bench_install_interval_cycles,2.385
iasi_scr_c0,bench_latency_cycles,18
iasi_scr_c0,bench_window_end_ns,82953
iasi_scr_c0,bench_window_start_ns,66946
iasi_scr_c0,cell_area_um2,9450.68
iasi_scr_c0,core_area_um2,37595.6
iasi_scr_c0,die_area_um2,39858
iasi_scr_c0,excepted_endpoints,2678
iasi_scr_c0,exceptions,24
iasi_scr_c0,hold_slack_ns,5.2e-05
iasi_scr_c0,max_delays_ns,0.833
iasi_scr_c0,period_ns,0.8333
iasi_scr_c0,power_mw,66.623
iasi_scr_c0,setup_slack_ns,0.00985
iasi_scr_c0,synth_cells,46218
iasi_scr_c0,timed_endpoints,55660
iasi_scr_c0,wire_length_um,468294
iasi_scr_d1,bench_cycles,101664
iasi_scr_d1,bench_header_rate_pct,100
iasi_scr_d1,bench_install_interval_cycles,2.385
iasi_scr_d1,bench_latency_cycles,18
iasi_scr_d1,bench_window_end_ns,82953
iasi_scr_d1,bench_window_start_ns,66946
iasi_scr_d1,cell_area_um2,9528.77
iasi_scr_d1,core_area_um2,37564.6
iasi_scr_d1,die_area_um2,39363.7
iasi_scr_d1,excepted_endpoints,2670
iasi_scr_d1,exceptions,24
iasi_scr_d1,hold_slack_ns,0.000842
iasi_scr_d1,max_delays_ns,0.833
iasi_scr_d1,period_ns,0.8333
iasi_scr_d1,power_mw,147.17
iasi_scr_d1,setup_slack_ns,0.007242
iasi_scr_d1,synth_cells,46192
iasi_scr_d1,timed_endpoints,55612
iasi_scr_d1,wire_length_um,458233
iasi_scr_e0,bench_cycles,108359
iasi_scr_e0,bench_header_rate_pct,100
iasi_scr_e0,bench_install_interval_cycles,2.385
iasi_scr_e0,bench_latency_cycles,18
iasi_scr_e0,bench_window_end_ns,81606.1
iasi_scr_e0,bench_window_start_ns,66827.5
iasi_scr_e0,cell_area_um2,9501.3
iasi_scr_e0,core_area_um2,37595.6
iasi_scr_e0,die_area_um2,39858
iasi_scr_e0,excepted_endpoints,2678
iasi_scr_e0,exceptions,24
iasi_scr_e0,hold_slack_ns,0.008003
iasi_scr_e0,max_delays_ns,0.769
iasi_scr_e0,period_ns,0.7692
iasi_scr_e0,power_mw,67.3541
iasi_scr_e0,setup_slack_ns,0.008084
iasi_scr_e0,synth_cells,47124
iasi_scr_e0,timed_endpoints,55660
iasi_scr_e0,wire_length_um,474696
