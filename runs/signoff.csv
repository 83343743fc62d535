name,figure,value
vcat_sink,bench_bist_cycles,6222
vcat_sink,bench_slice_bytes_per_cycle,16
vcat_sink,cell_area_um2,549322
vcat_sink,core_area_um2,2.3704e+07
vcat_sink,die_area_um2,2.42973e+07
vcat_sink,excepted_endpoints,2126
vcat_sink,exceptions,16
vcat_sink,hold_slack_ns,0.228023
vcat_sink,max_delays_ns,37.5
vcat_sink,period_ns,7.843
vcat_sink,power_mw,629.018
vcat_sink,setup_slack_ns,0.247518
vcat_sink,synth_cells,16138
vcat_sink,timed_endpoints,37293
vcat_sink,wire_length_um,3.77145e+06
vcat_slice,bench_bist_cycles,6222
vcat_slice,bench_slice_bytes_per_cycle,16
vcat_slice,cell_area_um2,3.20605e+06
vcat_slice,core_area_um2,4.89223e+06
vcat_slice,die_area_um2,4.96692e+06
vcat_slice,excepted_endpoints,59040
vcat_slice,exceptions,10
vcat_slice,hold_slack_ns,0.083424
vcat_slice,max_delays_ns,12
vcat_slice,period_ns,7.843
vcat_slice,power_mw,145.432
vcat_slice,setup_slack_ns,0.127457
vcat_slice,synth_cells,118053
vcat_slice,timed_endpoints,310690
vcat_slice,wire_length_um,1.08872e+07
