source flow/load.tcl

read_db $build/place.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer
set_dont_use $dont_use
estimate_parasitics -placement

# CLOCK TREE
# The kit's fanout limit of 8 binds the leaves of the tree too, and without a bound the builder spends
# skew on timing.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew

# TIMING REPAIR
# The port budgets count from the mean arrival at the registers, so the constraints are read again
# once the tree stands.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin 0.0 -hold_margin $hold_margin
detailed_placement
check_placement -verbose
report_clock_skew
report_wns
report_tns

write_db $build/cts.odb
write_def $build/cts.def
