name,figure,value
belay_harq,bench_cb_cycles,246
belay_harq,bench_engines,1
belay_harq,cb_cycles_ratio,0.683333
belay_harq,cell_area_um2,13768.7
belay_harq,core_area_um2,114274
belay_harq,die_area_um2,117274
belay_harq,excepted_endpoints,400
belay_harq,exceptions,20
belay_harq,hold_slack_ns,0.006142
belay_harq,max_delays_ns,0.8888
belay_harq,period_ns,0.8888
belay_harq,power_mw,163.075
belay_harq,setup_slack_ns,0.039777
belay_harq,synth_cells,76818
belay_harq,timed_endpoints,69226
belay_harq,wire_length_um,904755
