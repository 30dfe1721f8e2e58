name,figure,value
tif,bench_invalidate_interval_cycles,1
tif,bench_lookup_interval_cycles,2
tif,bench_request_to_invalidate_cycles,6
tif,cell_area_um2,8154.78
tif,core_area_um2,23936.4
tif,die_area_um2,25749.7
tif,excepted_endpoints,25002
tif,exceptions,14
tif,hold_slack_ns,0.012179
tif,max_delays_ns,12.6667
tif,period_ns,0.8889
tif,power_mw,47.7775
tif,setup_slack_ns,0.068221
tif,stdcell_power_mw,10.1637
tif,synth_cells,42488
tif,timed_endpoints,43554
tif,wire_length_um,529898
