# LOADS
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Budgets come from the top's floorplan, as derived in doc/budgets.rst.
set station_budget 1.5
set control_budget 1.5
set test_budget 10.0
set reset_release_budget 2.0

# ALIGNER BEATS, WEST EDGE
set_input_delay {*}$core -max $station_budget [get_ports {al_valid al_data* al_group* al_seq* al_mfs}]
set_input_delay {*}$core -min 0.0 [get_ports {al_valid al_data* al_group* al_seq* al_mfs}]
set_output_delay {*}$core -max $station_budget [get_ports al_ready]
set_output_delay {*}$core -min 0.0 [get_ports al_ready]

# DEFRAMER WORDS, EAST EDGE
set_input_delay {*}$core -max $station_budget [get_ports df_ready]
set_input_delay {*}$core -min 0.0 [get_ports df_ready]
set_output_delay {*}$core -max $station_budget [get_ports {df_valid* df_data* df_group*}]
set_output_delay {*}$core -min 0.0 [get_ports {df_valid* df_data* df_group*}]

# CONFIGURATION, PAGE SWITCH AND BIST, WEST EDGE
set_input_delay {*}$core -max $control_budget [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_wstrb* lcas_arm mframe bist_start}]
set_input_delay {*}$core -min 0.0 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_wstrb* lcas_arm mframe bist_start}]
set_output_delay {*}$core -max $control_budget [get_ports {cfg_done cfg_rdata* lcas_pending page bist_done bist_fail* slice_idle}]
set_output_delay {*}$core -min 0.0 [get_ports {cfg_done cfg_rdata* lcas_pending page bist_done bist_fail* slice_idle}]
if {$sdc_mode ne "bist"} {
  set_input_delay {*}$core -max $control_budget [get_ports bist_active]
  set_input_delay {*}$core -min 0.0 [get_ports bist_active]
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
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports core_rst_n]
# The release is asynchronous to core_clk, so the port has no hold check.
set_false_path -hold -from [get_ports core_rst_n]

# SCAN, WEST EDGE
# The scan ports keep their shift budget in every mode, and the mission modes cut them below.
set_input_delay {*}$core -max $test_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
if {$sdc_mode in {shift view}} {
  set_input_delay {*}$core -max $test_budget [get_ports scan_en]
  set_input_delay {*}$core -min 0.0 [get_ports scan_en]
}

# MISSION MODES
# The scan ports carry data only while scan_en shifts, and the shift mode times them. The mission modes
# hold scan_en low, so their paths from scan_in and to scan_out are not timed there.
if {$sdc_mode in {func bist}} {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}
