source flow/load.tcl

read_db $build/groute.odb
keep_logic_cones
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
file mkdir $build/reports

# DETAILED ROUTE
# The global route stops on any gcell edge over its tracks, so this stage starts only from a route
# that fits. Metal1 serves pin access and short jumpers, and the layers above max_layer carry only
# the grid.
set start [clock seconds]
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $max_layer \
  -output_drc $build/reports/route_drc.rpt
set seconds [expr {[clock seconds] - $start}]

# VIOLATIONS
set violations [route_violations $build/reports/route_drc.rpt]
puts "ROUTE $design drc $violations seconds $seconds"
check_antennas

write_db $build/route.odb
write_def $build/route.def
write_verilog $build/route.v
