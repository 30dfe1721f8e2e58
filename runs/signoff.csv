name,figure,value
tif,bench_invalidate_interval_cycles,1
tif,bench_lookup_interval_cycles,2
tif,bench_request_to_invalidate_cycles,6
tif,cell_area_um2,8889.56
tif,core_area_um2,23936.4
tif,die_area_um2,25749.7
tif,excepted_endpoints,27276
tif,exceptions,14
tif,hold_slack_ns,0.003663
tif,max_delays_ns,12.6667
tif,period_ns,0.8889
tif,power_mw,60.3536
tif,setup_slack_ns,0.061571
tif,synth_cells,50809
tif,timed_endpoints,43324
tif,wire_length_um,513567
