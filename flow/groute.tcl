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
report_wns
report_tns

write_db $build/groute.odb
write_def $build/groute.def
