name,figure,value
dbf_beam,bench_latency_cycles,24
dbf_beam,bench_snapshot_cycles,8
dbf_beam,cell_area_um2,202149
dbf_beam,core_area_um2,439239
dbf_beam,die_area_um2,470400
dbf_beam,excepted_endpoints,0
dbf_beam,exceptions,2
dbf_beam,hold_slack_ns,0.082369
dbf_beam,period_ns,12.12
dbf_beam,power_mw,20.8101
dbf_beam,setup_slack_ns,1.1282
dbf_beam,synth_cells,18662
dbf_beam,timed_endpoints,10398
dbf_beam,wire_length_um,638742
dbf_top,bench_latency_cycles,24
dbf_top,bench_snapshot_cycles,8
dbf_top,cell_area_um2,326366
dbf_top,core_area_um2,5.69356e+06
dbf_top,die_area_um2,5.74075e+06
dbf_top,excepted_endpoints,5470
dbf_top,exceptions,16
dbf_top,hold_slack_ns,0.100021
dbf_top,max_delays_ns,52.12
dbf_top,period_ns,48.48
dbf_top,power_mw,99.1262
dbf_top,setup_slack_ns,0.099226
dbf_top,synth_cells,13473
dbf_top,timed_endpoints,26635
dbf_top,wire_length_um,2.34247e+06
