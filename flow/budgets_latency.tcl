# Usage: MODE and CORNER, with CHECK_DIR for the result. The slice's mean register clock, as its port SDC
# counts the budgets from it, and the slew at its clock port.
set mode $::env(MODE)
set corner $::env(CORNER)
set ::env(CORNERS) $corner
source flow/load.tcl
read_db $build/final.odb
read_spef $build/views/vcat_slice_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/vcat_slice_$mode.sdc

set port [get_ports core_clk]
set port_arrival [expr {([get_property $port arrival_max_rise] + [get_property $port arrival_min_rise]) / 2}]
set latency [expr {[mean_clock_arrival core_clk] - $port_arrival}]
set slew [get_property $port slew_max_rise]
if {![string is double -strict $latency] || ![string is double -strict $slew] || $latency <= 0} {
  error "no mean clock latency in the slice ($latency, slew $slew)"
}
file mkdir $::env(CHECK_DIR)
set out [open $::env(CHECK_DIR)/slice_${mode}_$corner.latency w]
puts $out [format "LATENCY %s %s %.6f slew %.6f" $mode $corner $latency $slew]
close $out
