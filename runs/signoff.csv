name,figure,value
belay_harq,bench_cb_cycles,246
belay_harq,bench_engines,1
belay_harq,cb_cycles_ratio,0.683333
belay_harq,cell_area_um2,13536.8
belay_harq,core_area_um2,114408
belay_harq,die_area_um2,117410
belay_harq,excepted_endpoints,2964
belay_harq,exceptions,21
belay_harq,hold_slack_ns,0.009041
belay_harq,max_delays_ns,0.8888
belay_harq,period_ns,0.8888
belay_harq,power_mw,162.689
belay_harq,setup_slack_ns,0.017001
belay_harq,synth_cells,78180
belay_harq,timed_endpoints,68618
belay_harq,wire_length_um,905257
