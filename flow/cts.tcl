set block_budgets 1
source flow/load.tcl

read_db $build/place.odb
keep_logic_cones
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer
set_dont_use $dont_use
estimate_parasitics -placement

# SRAM BRANCHES
# The SRAMs are clocked ahead of the registers around them. This gives the 512x32 read path its margin
# and covers the macros' input hold without delay cells. The builder takes the latency on their clock
# pins as the place of their branches in the tree and removes it once the tree gives it, so no
# constraint carries the lead.
set sram_pins [sram_clock_pins $sram_macros]
if {[llength $sram_pins]} {
  set_clock_latency -$sram_clock_lead $sram_pins
}

# CLOCK TREE
# The kit's fanout limit of 8 binds the leaves of the tree too, and without a bound the builder spends
# skew on timing.
if {$trunk_clock ne ""} {
  source flow/clock_trunk.tcl
} else {
  build_clock_tree -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
}

# TIMING REPAIR
# The port budgets count from the mean arrival at the registers, so the constraints are read again
# once the tree stands.
set ::clock_tree_built 1
read_sdc $func_sdc
if {$trunk_clock ne ""} {
  # The trunk was balanced on its global routes, so repair times it on them too.
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
buffer_bare_ports $port_buffer
join_fences
detailed_placement
check_placement -verbose
report_clock_skew
report_wns
report_tns

write_db $build/cts.odb
write_def $build/cts.def
