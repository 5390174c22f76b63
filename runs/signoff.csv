name,figure,value
upolu_brx,bench_throughput_pct,100
upolu_brx,cell_area_um2,8208.86
upolu_brx,core_area_um2,17008.5
upolu_brx,die_area_um2,18221.8
upolu_brx,excepted_endpoints,312
upolu_brx,exceptions,18
upolu_brx,hold_slack_ns,0.003298
upolu_brx,max_delays_ns,4.941
upolu_brx,period_ns,0.941
upolu_brx,power_mw,79.6694
upolu_brx,setup_slack_ns,0.018957
upolu_brx,synth_cells,52552
upolu_brx,timed_endpoints,26170
upolu_brx,wire_length_um,294562
