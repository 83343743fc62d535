set block_budgets 1
source flow/load.tcl
source flow/limits.tcl

read_db $build/eco.odb
keep_logic_cones
set ::clock_tree_built 1
read_sdc constraints/${design}_shift.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer
set_dont_use $dont_use

# HOLD IN SHIFT
# The mission modes leave the scan ports untimed, so the routed repair never saw their hold. Flat
# timing counts their budgets from the mean clock arrival over the slices' registers as well, about
# 0.15 ns later than the top alone does, so they need the hold margin that the mission ports have.
# Shift also counts the mission ports from a later mean arrival than func, since test_mode opens
# every clock gate, so a port input that holds in func by the margin can miss here. The repair takes
# every hold miss of shift but those into and out of the slices, whose budget views the mission
# repair already met. The slices' scan pins are timed in shift alone, so their hold is repaired
# here, against the budget views as the mission repair does for the mission pins. These exceptions
# exist only in this session. Being the last repair, it also mends the capacitance and slew limits
# with the margins that sign-off's slow corner needs.
set scan_outputs [get_ports scan_out*]
foreach block $hard_blocks {
  set block_cells [get_cells -filter "ref_name == $block" *]
  set mission_inputs {}
  set mission_outputs {}
  foreach pin [get_pins -of_objects $block_cells] {
    if {[string match scan_* [get_property $pin lib_pin_name]]} {
      continue
    }
    switch [get_property $pin direction] {
      input { lappend mission_inputs $pin }
      output { lappend mission_outputs $pin }
    }
  }
  set_false_path -hold -to $mission_inputs
  set_false_path -hold -through $mission_outputs
}
report_checks -path_delay min -to $scan_outputs -format end -group_path_count 4

foreach {name ohms} $::cut_resistance {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}

# LIMITS WITH MARGIN
repair_extracted_limits $platform/rcx_patterns.rules $eco_cap_margin $eco_slew_margin

set start [clock seconds]
file delete $build/reports/eco_scan_drc.rpt
repair_routed_limits $platform/rcx_patterns.rules 0.0 $hold_margin $eco_cap_margin $eco_slew_margin \
  [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $max_layer -output_drc $build/reports/eco_scan_drc.rpt]
set seconds [expr {[clock seconds] - $start}]
report_checks -path_delay min -to $scan_outputs -format end -group_path_count 4

# VIOLATIONS
if {[file exists $build/reports/eco_scan_drc.rpt]} {
  set violations [route_violations $build/reports/eco_scan_drc.rpt]
} elseif {[file exists $build/reports/eco_drc.rpt]} {
  set violations [route_violations $build/reports/eco_drc.rpt]
} else {
  set violations [route_violations $build/reports/route_drc.rpt]
}
puts "ECO_SCAN $design drc $violations seconds $seconds"
check_antennas

write_db $build/eco_scan.odb
write_def $build/eco_scan.def
