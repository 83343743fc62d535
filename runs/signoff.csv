name,figure,value
vcat_sink,bench_bist_cycles,6234
vcat_sink,bench_slice_bytes_per_cycle,14.39
vcat_sink,cell_area_um2,501286
vcat_sink,core_area_um2,2.3704e+07
vcat_sink,die_area_um2,2.42973e+07
vcat_sink,excepted_endpoints,2572
vcat_sink,exceptions,16
vcat_sink,hold_slack_ns,0.081461
vcat_sink,max_delays_ns,37.5
vcat_sink,period_ns,7.843
vcat_sink,power_mw,451.043
vcat_sink,setup_slack_ns,0.931799
vcat_sink,synth_cells,16101
vcat_sink,timed_endpoints,37652
vcat_sink,wire_length_um,2.79802e+06
vcat_slice,bench_bist_cycles,6234
vcat_slice,bench_slice_bytes_per_cycle,14.39
vcat_slice,cell_area_um2,2.23344e+06
vcat_slice,core_area_um2,4.89223e+06
vcat_slice,die_area_um2,4.96692e+06
vcat_slice,excepted_endpoints,42304
vcat_slice,exceptions,10
vcat_slice,hold_slack_ns,0.044325
vcat_slice,max_delays_ns,12
vcat_slice,period_ns,7.843
vcat_slice,power_mw,101.905
vcat_slice,setup_slack_ns,0.098822
vcat_slice,synth_cells,76751
vcat_slice,timed_endpoints,226584
vcat_slice,wire_length_um,7.66254e+06
