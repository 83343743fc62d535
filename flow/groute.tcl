source flow/load.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer

# GLOBAL ROUTE
# Crowding on Metal2 slows the router most, so the lower layers keep more room for pin access.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# The long nets of the top run round the slices, which the placement estimate misjudges, so the top
# repairs them again on their routes.
if {$groute_repair} {
  set_dont_use $dont_use
  global_route -start_incremental
  repair_nets -max_wire_length $max_wire
  repair_timing -setup -hold -setup_margin 0.0 -hold_margin $hold_margin
  join_fences
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
report_wns
report_tns

write_db $build/groute.odb
write_def $build/groute.def
