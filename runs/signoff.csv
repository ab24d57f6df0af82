name,figure,value
reacq,bench_cycles,592016
reacq,bench_overruns,0
reacq,bench_spare_pct,16.38
reacq,cell_area_um2,1.1629e+06
reacq,core_area_um2,3.55881e+06
reacq,die_area_um2,3.67106e+06
reacq,excepted_endpoints,3674
reacq,exceptions,21
reacq,hold_slack_ns,-0.010248
reacq,max_delays_ns,66.02
reacq,period_ns,8.51
reacq,power_mw,40.3625
reacq,setup_slack_ns,0.297906
reacq,synth_cells,55937
reacq,timed_endpoints,43204
reacq,wire_length_um,3.50672e+06
