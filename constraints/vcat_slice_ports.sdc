# LOADS
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

source constraints/vcat_slice_budgets.tcl

# ALIGNER BEATS, WEST EDGE
set_input_delay {*}$core -max $station_budget [get_ports $beat_inputs]
set_input_delay {*}$core -min $input_min_delay [get_ports $beat_inputs]
set_output_delay {*}$core -max $station_budget [get_ports $beat_outputs]
set_output_delay {*}$core -min 0.0 [get_ports $beat_outputs]

# DEFRAMER WORDS, EAST EDGE
set_input_delay {*}$core -max $station_budget [get_ports $word_inputs]
set_input_delay {*}$core -min $input_min_delay [get_ports $word_inputs]
set_output_delay {*}$core -max $station_budget [get_ports $word_outputs]
set_output_delay {*}$core -min 0.0 [get_ports $word_outputs]

# CONFIGURATION, PAGE SWITCH AND BIST, WEST EDGE
set_input_delay {*}$core -max $control_budget [get_ports $control_inputs]
set_input_delay {*}$core -min $input_min_delay [get_ports $control_inputs]
set_output_delay {*}$core -max $control_budget [get_ports $control_outputs]
set_output_delay {*}$core -min 0.0 [get_ports $control_outputs]
if {$sdc_mode ne "bist"} {
  set_input_delay {*}$core -max $control_budget [get_ports $bist_select]
  set_input_delay {*}$core -min $input_min_delay [get_ports $bist_select]
}

# RESET
# The reset is asserted asynchronously and released through the slice's own synchronizer, so the port keeps
# only a bound: the release reaches u_rst_sync within it, and in shift, where test_mode passes the port
# through, the whole reset tree.
if {$sdc_mode eq "shift"} {
  set reset_bound $test_budget
} else {
  set reset_bound $reset_release_budget
}
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports $reset_input]
# The release is asynchronous to core_clk, so the port has no hold check.
set_false_path -hold -from [get_ports $reset_input]

# SCAN, WEST EDGE
# The scan ports keep their shift budget in every mode, and the mission modes cut them below.
set_input_delay {*}$core -max $scan_budget [get_ports $scan_inputs]
set_input_delay {*}$core -min 0.0 [get_ports $scan_inputs]
set_output_delay {*}$core -max $scan_budget [get_ports $scan_outputs]
set_output_delay {*}$core -min 0.0 [get_ports $scan_outputs]
if {$sdc_mode in {shift view}} {
  set_input_delay {*}$core -max $scan_budget [get_ports $scan_enable]
  set_input_delay {*}$core -min 0.0 [get_ports $scan_enable]
}

# MISSION MODES
# The scan ports carry data only while scan_en shifts, and the shift mode times them. The mission modes
# hold scan_en low, so their paths from scan_in and to scan_out are not timed there.
if {$sdc_mode in {func bist}} {
  set_false_path -from [get_ports $scan_inputs]
  set_false_path -to [get_ports $scan_outputs]
}
