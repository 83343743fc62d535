source flow/load.tcl
source flow/limits.tcl

read_db $build/eco.odb
keep_logic_cones
set ::clock_tree_built 1
read_sdc constraints/${design}_shift.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer
set_dont_use $dont_use

foreach {name ohms} $::cut_resistance {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
set rules $platform/rcx_patterns.rules
if {[info exists eco_capacitance_scale]} {
  set rules $build/eco_shift_rcx_patterns.rules
  scale_rules $platform/rcx_patterns.rules $rules $eco_capacitance_scale
}

# HOLD IN SHIFT
# The mission modes hold scan_en, so the eco stage never saw the hold of the scan inputs into the
# first flip-flop of each chain, whose clock can come late behind a clock gate. This stage repairs
# hold in shift on the eco stage's extraction. Setup in shift has tens of nanoseconds in hand.
set scan_inputs [get_ports scan_in*]
report_checks -path_delay min -from $scan_inputs -format end -group_path_count 4

set start [clock seconds]
file delete $build/reports/eco_shift_drc.rpt
repair_routed $rules 0.0 $hold_margin [list -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $max_layer -output_drc $build/reports/eco_shift_drc.rpt]
set seconds [expr {[clock seconds] - $start}]
report_checks -path_delay min -from $scan_inputs -format end -group_path_count 4

# VIOLATIONS
if {[file exists $build/reports/eco_shift_drc.rpt]} {
  set violations [route_violations $build/reports/eco_shift_drc.rpt]
} elseif {[file exists $build/reports/eco_drc.rpt]} {
  set violations [route_violations $build/reports/eco_drc.rpt]
} else {
  set violations [route_violations $build/reports/route_drc.rpt]
}
puts "ECO_SHIFT $design drc $violations seconds $seconds"
check_antennas

write_db $build/eco_shift.odb
write_def $build/eco_shift.def
