name,figure,value
lochan_fw,bench_cycles,44198
lochan_fw,bench_lookups_per_us,31.25
lochan_fw,bench_verdict_latency_cycles,12
lochan_fw,cell_area_um2,1.0206e+06
lochan_fw,core_area_um2,3.63463e+06
lochan_fw,die_area_um2,3.84e+06
lochan_fw,excepted_endpoints,48
lochan_fw,exceptions,6
lochan_fw,hold_slack_ns,0.058619
lochan_fw,max_delays_ns,8
lochan_fw,period_ns,8
lochan_fw,power_mw,69.9614
lochan_fw,setup_slack_ns,0.113682
lochan_fw,synth_cells,37286
lochan_fw,timed_endpoints,37351
lochan_fw,wire_length_um,4.09826e+06
