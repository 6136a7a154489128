name,figure,value
iasi_scr,bench_cycles,101664
iasi_scr,bench_header_rate_pct,100
iasi_scr,bench_install_interval_cycles,2.385
iasi_scr,bench_latency_cycles,18
iasi_scr,bench_window_end_ns,82953
iasi_scr,bench_window_start_ns,66946
iasi_scr,cell_area_um2,9422.82
iasi_scr,core_area_um2,36471.2
iasi_scr,die_area_um2,38705.1
iasi_scr,excepted_endpoints,2668
iasi_scr,exceptions,24
iasi_scr,hold_slack_ns,-0.009695
iasi_scr,max_delays_ns,0.833
iasi_scr,period_ns,0.8333
iasi_scr,power_mw,146.614
iasi_scr,setup_slack_ns,-0.002608
iasi_scr,synth_cells,46836
iasi_scr,timed_endpoints,55792
iasi_scr,wire_length_um,470740
