name,figure,value
belay_harq,bench_cb_cycles,246
belay_harq,bench_engines,1
belay_harq,cb_cycles_ratio,0.683333
belay_harq,cell_area_um2,14109.8
belay_harq,core_area_um2,91189.6
belay_harq,die_area_um2,93873
belay_harq,excepted_endpoints,400
belay_harq,exceptions,20
belay_harq,hold_slack_ns,0.009473
belay_harq,max_delays_ns,0.8
belay_harq,period_ns,0.8
belay_harq,power_mw,99.1034
belay_harq,setup_slack_ns,0.005043
belay_harq,synth_cells,76985
belay_harq,timed_endpoints,68980
belay_harq,wire_length_um,947269
belay_harq_eco1,bench_cb_cycles,246
belay_harq_eco1,bench_engines,1
belay_harq_eco1,cb_cycles_ratio,0.683333
belay_harq_eco1,cell_area_um2,13768.7
belay_harq_eco1,core_area_um2,114274
belay_harq_eco1,die_area_um2,117274
belay_harq_eco1,excepted_endpoints,400
belay_harq_eco1,exceptions,20
belay_harq_eco1,hold_slack_ns,0.007812
belay_harq_eco1,max_delays_ns,0.8888
belay_harq_eco1,period_ns,0.8888
belay_harq_eco1,power_mw,163.075
belay_harq_eco1,setup_slack_ns,0.029726
belay_harq_eco1,synth_cells,77142
belay_harq_eco1,timed_endpoints,69226
belay_harq_eco1,wire_length_um,906112
