name,figure,value
tif,bench_invalidate_interval_cycles,1
tif,bench_lookup_interval_cycles,2
tif,bench_request_to_invalidate_cycles,6
tif,cell_area_um2,8155.32
tif,core_area_um2,23936.4
tif,die_area_um2,25749.7
tif,excepted_endpoints,25262
tif,exceptions,14
tif,hold_slack_ns,0.006247
tif,max_delays_ns,12.6667
tif,period_ns,0.8889
tif,power_mw,47.603
tif,setup_slack_ns,0.044417
tif,stdcell_power_mw,9.98755
tif,synth_cells,43125
tif,timed_endpoints,43833
tif,wire_length_um,545173
tif-1250,bench_invalidate_interval_cycles,1
tif-1250,bench_lookup_interval_cycles,2
tif-1250,bench_request_to_invalidate_cycles,6
tif-1250,cell_area_um2,8366.66
tif-1250,core_area_um2,23936.4
tif-1250,die_area_um2,25749.7
tif-1250,excepted_endpoints,25268
tif-1250,exceptions,14
tif-1250,hold_slack_ns,0.008884
tif-1250,max_delays_ns,12.4
tif-1250,period_ns,0.8
tif-1250,power_mw,51.7722
tif-1250,setup_slack_ns,0.010858
tif-1250,stdcell_power_mw,11.1478
tif-1250,synth_cells,44074
tif-1250,timed_endpoints,43836
tif-1250,wire_length_um,555767
tif-base,bench_invalidate_interval_cycles,1
tif-base,bench_lookup_interval_cycles,2
tif-base,bench_request_to_invalidate_cycles,6
tif-base,cell_area_um2,8154.78
tif-base,core_area_um2,23936.4
tif-base,die_area_um2,25749.7
tif-base,excepted_endpoints,24998
tif-base,exceptions,14
tif-base,hold_slack_ns,0.012179
tif-base,max_delays_ns,12.6667
tif-base,period_ns,0.8889
tif-base,power_mw,47.7775
tif-base,setup_slack_ns,0.068221
tif-base,stdcell_power_mw,10.1637
tif-base,synth_cells,42488
tif-base,timed_endpoints,43546
tif-base,wire_length_um,529898
