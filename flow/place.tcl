source flow/load.tcl

read_db $build/floorplan.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer
set_dont_use $dont_use

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORTS AND FANOUT
# The test controls are held by case analysis here, so their trees are built with -case_ports.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -case_ports -max_wire_length $max_wire

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design -case_ports -max_wire_length $max_wire
if {$place_repair_timing} {
  repair_timing -setup -setup_margin 0.0
  repair_design -case_ports -max_wire_length $max_wire
}

# LEGALIZATION
detailed_placement
check_placement -verbose

# SUPPLIES
# Every supply shape, the macros' pins included, must reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
report_design_area
report_wns
report_tns

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
