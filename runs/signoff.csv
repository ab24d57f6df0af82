name,figure,value
reacq,bench_cycles,592021
reacq,bench_overruns,0
reacq,bench_spare_pct,16.38
reacq,cell_area_um2,1.07091e+06
reacq,core_area_um2,3.55881e+06
reacq,die_area_um2,3.67106e+06
reacq,excepted_endpoints,6683
reacq,exceptions,21
reacq,hold_slack_ns,0.056725
reacq,max_delays_ns,66.02
reacq,period_ns,8.51
reacq,power_mw,23.5906
reacq,setup_slack_ns,0.541724
reacq,synth_cells,51635
reacq,timed_endpoints,43685
reacq,wire_length_um,3.53515e+06
reacq_eco,bench_cycles,592021
reacq_eco,bench_overruns,0
reacq_eco,bench_spare_pct,16.38
reacq_eco,cell_area_um2,1.07194e+06
reacq_eco,cells_disturbed,299
reacq_eco,core_area_um2,3.55881e+06
reacq_eco,die_area_um2,3.67106e+06
reacq_eco,excepted_endpoints,6683
reacq_eco,exceptions,13
reacq_eco,hold_slack_ns,0.056725
reacq_eco,max_delays_ns,66.02
reacq_eco,period_ns,8.51
reacq_eco,power_mw,23.6014
reacq_eco,setup_slack_ns,0.512897
reacq_eco,synth_cells,51635
reacq_eco,timed_endpoints,43685
reacq_eco,wire_length_um,3.58046e+06
