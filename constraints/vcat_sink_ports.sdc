# LOADS
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival pclk]

# ALIGNER BEATS, WEST EDGE
set beats [get_ports -filter "direction == input" al*]
set_input_delay {*}$core -max 3.1 $beats
set_input_delay {*}$core -min 0.0 $beats
set_output_delay {*}$core -max 3.1 [get_ports al*_ready]
set_output_delay {*}$core -min 0.0 [get_ports al*_ready]

# FRAME TIMING, WEST EDGE
set_input_delay {*}$core -max 3.5 [get_ports fp_*]
set_input_delay {*}$core -min 0.0 [get_ports fp_*]

# DEFRAMER WORDS, EAST EDGE
set_input_delay {*}$core -max 3.5 [get_ports df*_ready]
set_input_delay {*}$core -min 0.0 [get_ports df*_ready]
set words [get_ports -filter "direction == output" df*]
set_output_delay {*}$core -max 3.5 $words
set_output_delay {*}$core -min 0.0 $words

# APB AND BIST STATUS, NORTH EDGE
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 8.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 8.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs
set_output_delay {*}$apb -max 8.0 [get_ports bist_*]
set_output_delay {*}$apb -min 0.0 [get_ports bist_*]

# SCAN, NORTH EDGE
# The last chain (63) starts in the APB domain and ends on core flip-flops behind its lockup latch, so
# its input counts from pclk and its output from core_clk. Every other chain is on core_clk.
set scan_budget 8.0
set apb_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set apb_scan_in [get_ports "scan_in\[$apb_chain\]"]
set apb_scan_out [get_ports "scan_out\[$apb_chain\]"]
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$apb -max $scan_budget $apb_scan_in
set_input_delay {*}$apb -min 0.0 $apb_scan_in
set_output_delay {*}$core -max $scan_budget $apb_scan_out
set_output_delay {*}$core -min 0.0 $apb_scan_out
# scan_en counts from core_clk alone. The core tree is the later of the two, so an enable that holds at
# the core registers holds at the APB registers too, and both clocks run at 40 ns in shift.
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$core -max 8.0 [get_ports scan_en]
  set_input_delay {*}$core -min 0.0 [get_ports scan_en]
}

# RESETS
# Both resets are asserted asynchronously and released through synchronizers, so the ports keep only a
# bound: the release reaches the synchronizers within it, and in shift the whole reset tree. The
# release runs from the north-west corner to the east strip's south end, about 9 mm, so the bound is
# 10 ns, well inside the minimum reset of 200 ns. Regions may leave reset a few cycles apart, and no
# port between them accepts a transfer until both sides are out of reset.
if {$sdc_mode eq "shift"} {
  set reset_bound 20.0
} else {
  set reset_bound 10.0
}
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {core_rst_n presetn}]
# The release is asynchronous to both clocks, so the ports have no hold check.
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# CLOCK DOMAIN CROSSINGS
# Requests, acknowledges and status cross between the APB block and the core bridge through two-flop
# synchronizers, and the held words are read only after the synchronized request or acknowledge.
# Each direction is bounded by one core_clk period, measured from the launching register.
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks pclk] -to [get_pins u_core_bridge.*/D]
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks core_clk] -to [get_pins u_apb_regs.*/D]
# The same crossings have no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_pins u_core_bridge.*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_apb_regs.*/D]

# MISSION MODES
# The scan ports carry data only while scan_en shifts, and the shift mode times them. The mission modes
# hold scan_en low, so their paths from scan_in and to scan_out are not timed there.
if {$sdc_mode in {func bist}} {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
  # The lockup latch hands the APB chain on to core flip-flops, which take it only while scan_en shifts,
  # so in these modes the crossing keeps only the bound of the others. It is stitched after placement,
  # so synthesis finds none.
  set lockups [get_cells -quiet scan_lockup_*]
  if {[llength $lockups]} {
    set_max_delay -ignore_clock_latency 7.5 -from $lockups
    set_false_path -hold -from $lockups
  }
}
