name,figure,value
gmap,bench_latency_cycles,43
gmap,bench_pixels_per_cycle,1
gmap,cell_area_um2,590394
gmap,core_area_um2,5.23051e+06
gmap,die_area_um2,5.33316e+06
gmap,excepted_endpoints,2462
gmap,exceptions,6
gmap,hold_slack_ns,0.07337
gmap,max_delays_ns,51.111
gmap,period_ns,11.111
gmap,power_mw,136.005
gmap,setup_slack_ns,0.159419
gmap,synth_cells,53670
gmap,timed_endpoints,23675
gmap,wire_length_um,2.42999e+06
gmap_eco,bench_latency_cycles,43
gmap_eco,bench_pixels_per_cycle,1
gmap_eco,cell_area_um2,591332
gmap_eco,cells_added_or_moved,138
gmap_eco,core_area_um2,5.23051e+06
gmap_eco,die_area_um2,5.33316e+06
gmap_eco,excepted_endpoints,2464
gmap_eco,exceptions,6
gmap_eco,hold_slack_ns,0.073451
gmap_eco,max_delays_ns,51.111
gmap_eco,period_ns,11.111
gmap_eco,power_mw,135.999
gmap_eco,setup_slack_ns,0.157645
gmap_eco,synth_cells,54035
gmap_eco,timed_endpoints,23679
gmap_eco,wire_length_um,2.4346e+06
