name,figure,value
cdr_seek,beacon_search_lane_cycles,266300
cdr_seek,bench_beacon_search_cycles,133150
cdr_seek,bench_correlator_lanes,2
cdr_seek,bench_peak_end_ns,6.64516e+06
cdr_seek,bench_peak_start_ns,6.43022e+06
cdr_seek,cell_area_um2,835147
cdr_seek,core_area_um2,3.58697e+06
cdr_seek,die_area_um2,6.8858e+06
cdr_seek,excepted_endpoints,1680
cdr_seek,exceptions,25
cdr_seek,hold_slack_ns,0.083144
cdr_seek,max_delays_ns,9.574
cdr_seek,period_ns,9.574
cdr_seek,power_mw,37.9394
cdr_seek,setup_slack_ns,0.749362
cdr_seek,synth_cells,39913
cdr_seek,timed_endpoints,64876
cdr_seek,wire_length_um,2.40798e+06
cdr_seek-2.2,beacon_search_lane_cycles,266300
cdr_seek-2.2,bench_beacon_search_cycles,133150
cdr_seek-2.2,bench_correlator_lanes,2
cdr_seek-2.2,bench_peak_end_ns,6.64516e+06
cdr_seek-2.2,bench_peak_start_ns,6.43022e+06
cdr_seek-2.2,cell_area_um2,835147
cdr_seek-2.2,core_area_um2,3.58697e+06
cdr_seek-2.2,die_area_um2,6.8858e+06
cdr_seek-2.2,excepted_endpoints,1680
cdr_seek-2.2,exceptions,25
cdr_seek-2.2,hold_slack_ns,0.083155
cdr_seek-2.2,max_delays_ns,9.574
cdr_seek-2.2,period_ns,9.574
cdr_seek-2.2,power_mw,37.9582
cdr_seek-2.2,setup_slack_ns,0.748691
cdr_seek-2.2,synth_cells,39971
cdr_seek-2.2,timed_endpoints,64876
cdr_seek-2.2,wire_length_um,2.41742e+06
cdr_seek-eco,beacon_search_lane_cycles,266300
cdr_seek-eco,bench_beacon_search_cycles,133150
cdr_seek-eco,bench_correlator_lanes,2
cdr_seek-eco,bench_peak_end_ns,6.64516e+06
cdr_seek-eco,bench_peak_start_ns,6.43022e+06
cdr_seek-eco,cell_area_um2,856863
cdr_seek-eco,core_area_um2,3.62137e+06
cdr_seek-eco,die_area_um2,6.94386e+06
cdr_seek-eco,excepted_endpoints,1736
cdr_seek-eco,exceptions,25
cdr_seek-eco,hold_slack_ns,0.048165
cdr_seek-eco,max_delays_ns,9.574
cdr_seek-eco,period_ns,9.574
cdr_seek-eco,power_mw,48.9776
cdr_seek-eco,setup_slack_ns,0.556882
cdr_seek-eco,synth_cells,47359
cdr_seek-eco,timed_endpoints,62425
cdr_seek-eco,wire_length_um,2.57638e+06
