name,figure,value
lochan_fw,bench_cycles,44198
lochan_fw,bench_lookups_per_us,31.25
lochan_fw,bench_verdict_latency_cycles,12
lochan_fw,cell_area_um2,1.03419e+06
lochan_fw,core_area_um2,4.16093e+06
lochan_fw,die_area_um2,4.3759e+06
lochan_fw,die_aspect,1.5
lochan_fw,excepted_endpoints,46
lochan_fw,exceptions,6
lochan_fw,hold_slack_ns,0.113963
lochan_fw,max_delays_ns,8
lochan_fw,period_ns,8
lochan_fw,power_mw,69.591
lochan_fw,setup_slack_ns,0.289994
lochan_fw,synth_cells,37517
lochan_fw,timed_endpoints,37356
lochan_fw,wire_length_um,4.04935e+06
lochan_fw-eco,bench_cycles,44198
lochan_fw-eco,bench_lookups_per_us,31.25
lochan_fw-eco,bench_verdict_latency_cycles,12
lochan_fw-eco,cell_area_um2,1.03834e+06
lochan_fw-eco,core_area_um2,4.16093e+06
lochan_fw-eco,die_area_um2,4.3759e+06
lochan_fw-eco,die_aspect,1.5
lochan_fw-eco,excepted_endpoints,46
lochan_fw-eco,exceptions,6
lochan_fw-eco,hold_slack_ns,0.108936
lochan_fw-eco,max_delays_ns,8
lochan_fw-eco,period_ns,8
lochan_fw-eco,power_mw,69.1212
lochan_fw-eco,setup_slack_ns,0.221711
lochan_fw-eco,synth_cells,37642
lochan_fw-eco,timed_endpoints,37356
lochan_fw-eco,wire_length_um,4.08297e+06
