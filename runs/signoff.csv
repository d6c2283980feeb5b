name,figure,value
llr_port,bench_nack_to_mac_cycles,14
llr_port,bench_port_beats_pct,100
llr_port,cell_area_um2,9863.09
llr_port,core_area_um2,15871.5
llr_port,die_area_um2,16420.4
llr_port,excepted_endpoints,876
llr_port,exceptions,22
llr_port,hold_slack_ns,-0.100217
llr_port,max_delays_ns,1
llr_port,period_ns,1
llr_port,power_mw,40.8063
llr_port,setup_slack_ns,-3.48344
llr_port,synth_cells,51948
llr_port,timed_endpoints,56820
llr_port,wire_length_um,456902
