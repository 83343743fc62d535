set block_budgets 1
source flow/load.tcl
source flow/limits.tcl

read_db $build/route.odb
keep_logic_cones
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer
set_dont_use $dont_use

# REPAIR ON THE ROUTED LAYOUT
# Sign-off's extraction reads more wire capacitance than the flow's, so the routed layout is repaired
# on its own extraction to a margin above zero, and each round is routed and extracted again.
foreach {name ohms} $::cut_resistance {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
set route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $max_layer \
  -output_drc $build/reports/eco_drc.rpt]

# SIGN-OFF'S SLOW CORNER
# A level that gives sign-off's capacitance factor at the slow corner is repaired on rules scaled by
# it, so that its setup paths carry the load that sign-off reads. The fast corner then reads the same
# load, more than sign-off gives it, which the hold margin covers.
set rules $platform/rcx_patterns.rules
if {[info exists eco_capacitance_scale]} {
  set rules $build/eco_rcx_patterns.rules
  scale_rules $platform/rcx_patterns.rules $rules $eco_capacitance_scale
}

# LIMITS WITH MARGIN
# Where this is the level's last repair of limits, they are mended on a full extraction first and
# the routed repair keeps them in hand. The top repairs them in its later shift-mode stage instead.
set last_repair [expr {![info exists limits_stage] || $limits_stage eq "eco"}]
if {$last_repair} {
  repair_extracted_limits $rules $eco_cap_margin $eco_slew_margin
}

set start [clock seconds]
file delete $build/reports/eco_drc.rpt
if {$last_repair} {
  repair_routed_limits $rules $eco_setup_margin $hold_margin \
    $eco_cap_margin $eco_slew_margin $route_args
} else {
  repair_routed $rules $eco_setup_margin $hold_margin $route_args
}
set seconds [expr {[clock seconds] - $start}]

# VIOLATIONS
# A repair that routes nothing leaves the route stage's wires and its report.
if {[file exists $build/reports/eco_drc.rpt]} {
  set violations [route_violations $build/reports/eco_drc.rpt]
} else {
  set violations [route_violations $build/reports/route_drc.rpt]
}
puts "ECO $design drc $violations seconds $seconds"
check_antennas
report_wns
report_tns

write_db $build/eco.odb
write_def $build/eco.def
write_verilog $build/eco.v
