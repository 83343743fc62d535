# BUDGETS
# Against the mean register clock of core_clk, as derived in doc/budgets.rst.
set station_budget 0.3
set control_budget 1.5
set test_budget 10.0
set reset_release_budget 2.0
set input_min_delay -0.2

# PORTS
set beat_inputs {al_valid al_data* al_group* al_seq* al_mfs}
set beat_outputs {al_ready}
set word_inputs {df_ready}
set word_outputs {df_valid* df_data* df_group*}
set control_inputs {cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_wstrb* lcas_arm mframe mframe_half bist_start}
set control_outputs {cfg_done cfg_rdata* lcas_pending page bist_done bist_fail* slice_idle}
set bist_select {bist_active}
set scan_inputs {scan_in*}
set scan_outputs {scan_out*}
set scan_enable {scan_en}
set reset_input {core_rst_n}

# The budget that each list of ports keeps, as the port SDC applies it
set port_budgets {
  beat_inputs station_budget
  beat_outputs station_budget
  word_inputs station_budget
  word_outputs station_budget
  control_inputs control_budget
  control_outputs control_budget
  bist_select control_budget
  scan_inputs test_budget
  scan_outputs test_budget
  scan_enable test_budget
  reset_input reset_release_budget
}
