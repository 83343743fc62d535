name,figure,value
vcat_sink,bench_bist_cycles,6234
vcat_sink,bench_slice_bytes_per_cycle,14.88
vcat_sink,cell_area_um2,497606
vcat_sink,core_area_um2,2.3704e+07
vcat_sink,die_area_um2,2.42973e+07
vcat_sink,excepted_endpoints,2572
vcat_sink,exceptions,16
vcat_sink,hold_slack_ns,0.065014
vcat_sink,max_delays_ns,37.5
vcat_sink,period_ns,7.843
vcat_sink,power_mw,478.624
vcat_sink,setup_slack_ns,0.782926
vcat_sink,synth_cells,16102
vcat_sink,timed_endpoints,37652
vcat_sink,wire_length_um,2.80896e+06
vcat_slice,bench_bist_cycles,6234
vcat_slice,bench_slice_bytes_per_cycle,14.88
vcat_slice,cell_area_um2,2.27606e+06
vcat_slice,core_area_um2,4.89223e+06
vcat_slice,die_area_um2,4.96692e+06
vcat_slice,excepted_endpoints,42622
vcat_slice,exceptions,10
vcat_slice,hold_slack_ns,0.077677
vcat_slice,max_delays_ns,12
vcat_slice,period_ns,7.843
vcat_slice,power_mw,108.677
vcat_slice,setup_slack_ns,0.195707
vcat_slice,synth_cells,79452
vcat_slice,timed_endpoints,228570
vcat_slice,wire_length_um,7.89496e+06
