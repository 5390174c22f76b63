name,figure,value
upolu_brx,bench_throughput_pct,100
upolu_brx,cell_area_um2,8285.92
upolu_brx,core_area_um2,17008.5
upolu_brx,die_area_um2,18221.8
upolu_brx,excepted_endpoints,312
upolu_brx,exceptions,19
upolu_brx,hold_slack_ns,0.003977
upolu_brx,max_delays_ns,4.941
upolu_brx,period_ns,0.941
upolu_brx,power_mw,79.4189
upolu_brx,setup_slack_ns,0.017872
upolu_brx,synth_cells,52970
upolu_brx,timed_endpoints,26222
upolu_brx,wire_length_um,281107
upolu_brx_1_1,bench_throughput_pct,100
upolu_brx_1_1,cell_area_um2,8222.99
upolu_brx_1_1,core_area_um2,17008.5
upolu_brx_1_1,die_area_um2,18221.8
upolu_brx_1_1,excepted_endpoints,312
upolu_brx_1_1,exceptions,18
upolu_brx_1_1,hold_slack_ns,0.005404
upolu_brx_1_1,max_delays_ns,4.941
upolu_brx_1_1,period_ns,0.941
upolu_brx_1_1,power_mw,78.4467
upolu_brx_1_1,setup_slack_ns,0.010697
upolu_brx_1_1,synth_cells,52596
upolu_brx_1_1,timed_endpoints,26158
upolu_brx_1_1,wire_length_um,280500
upolu_brx_leakage,bench_throughput_pct,100
upolu_brx_leakage,cell_area_um2,8285.92
upolu_brx_leakage,core_area_um2,17008.5
upolu_brx_leakage,die_area_um2,18221.8
upolu_brx_leakage,excepted_endpoints,312
upolu_brx_leakage,exceptions,19
upolu_brx_leakage,hold_slack_ns,0.007943
upolu_brx_leakage,max_delays_ns,4.941
upolu_brx_leakage,period_ns,0.941
upolu_brx_leakage,power_mw,78.4177
upolu_brx_leakage,setup_slack_ns,0.010057
upolu_brx_leakage,synth_cells,52970
upolu_brx_leakage,timed_endpoints,26222
upolu_brx_leakage,wire_length_um,281107
