name,figure,value
rrd,bench_lookup_interval,1
rrd,bench_lookup_latency,8
rrd,bench_unit_cycles,256
rrd,cell_area_um2,2.54962e+06
rrd,core_area_um2,5.64098e+06
rrd,die_area_um2,5.97763e+06
rrd,hold_slack_ns,-0.273049
rrd,period_ns,7.692
rrd,power_mw,90.8611
rrd,setup_slack_ns,-1.34128
rrd,synth_cells,76058
rrd,wire_length_um,1.21216e+07
