name,figure,value
rrd,bench_lookup_interval,1
rrd,bench_lookup_latency,8
rrd,bench_unit_cycles,256
rrd,cell_area_um2,2.54274e+06
rrd,core_area_um2,5.64098e+06
rrd,die_area_um2,5.97763e+06
rrd,excepted_endpoints,5412
rrd,exceptions,12
rrd,hold_slack_ns,0.026654
rrd,max_delays_ns,67.692
rrd,period_ns,7.692
rrd,power_mw,88.0918
rrd,setup_slack_ns,0.272088
rrd,synth_cells,77025
rrd,timed_endpoints,104724
rrd,wire_length_um,1.19529e+07
