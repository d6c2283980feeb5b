name,figure,value
llr_port,bench_nack_to_mac_cycles,14
llr_port,bench_port_beats_pct,100
llr_port,cell_area_um2,11012.4
llr_port,core_area_um2,18007
llr_port,die_area_um2,18591.3
llr_port,excepted_endpoints,868
llr_port,exceptions,23
llr_port,hold_slack_ns,-0.000213
llr_port,max_delays_ns,1
llr_port,period_ns,1
llr_port,power_mw,40.283
llr_port,setup_slack_ns,-0.047164
llr_port,synth_cells,61669
llr_port,timed_endpoints,57488
llr_port,wire_length_um,467902
llr_top,bench_nack_to_mac_cycles,14
llr_top,bench_port_beats_pct,100
llr_top,cell_area_um2,8859.2
llr_top,core_area_um2,316762
llr_top,die_area_um2,319339
llr_top,excepted_endpoints,26
llr_top,exceptions,9
llr_top,hold_slack_ns,-0.060758
llr_top,max_delays_ns,1
llr_top,period_ns,1
llr_top,power_mw,351.199
llr_top,setup_slack_ns,-0.114678
llr_top,synth_cells,27955
llr_top,timed_endpoints,57275
llr_top,wire_length_um,2.25023e+06
