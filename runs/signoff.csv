name,figure,value
vcat_sink,bench_bist_cycles,6234
vcat_sink,bench_slice_bytes_per_cycle,14.88
vcat_sink,cell_area_um2,539033
vcat_sink,core_area_um2,2.3704e+07
vcat_sink,die_area_um2,2.42973e+07
vcat_sink,excepted_endpoints,2572
vcat_sink,exceptions,16
vcat_sink,hold_slack_ns,0.206221
vcat_sink,max_delays_ns,37.5
vcat_sink,period_ns,7.843
vcat_sink,power_mw,487.827
vcat_sink,setup_slack_ns,0.404008
vcat_sink,synth_cells,16091
vcat_sink,timed_endpoints,37652
vcat_sink,wire_length_um,4.28998e+06
vcat_slice,bench_bist_cycles,6234
vcat_slice,bench_slice_bytes_per_cycle,14.88
vcat_slice,cell_area_um2,2.27528e+06
vcat_slice,core_area_um2,4.89223e+06
vcat_slice,die_area_um2,4.96692e+06
vcat_slice,excepted_endpoints,42622
vcat_slice,exceptions,10
vcat_slice,hold_slack_ns,0.084981
vcat_slice,max_delays_ns,12
vcat_slice,period_ns,7.843
vcat_slice,power_mw,109.576
vcat_slice,setup_slack_ns,0.171683
vcat_slice,synth_cells,79452
vcat_slice,timed_endpoints,228570
vcat_slice,wire_length_um,7.75179e+06
