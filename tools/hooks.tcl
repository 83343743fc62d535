# CLOCK TREE
# The layout tool's tree builder spends skew on timing unless -max_skew bounds it. Under
# -latency_as_skew it builds a latency set on clock pins into the tree and then drops it (CTS-9357).
proc build_clock_tree {args} {
  clock_tree_synthesis {*}$args -max_skew $::cts_max_skew -latency_as_skew
}

# ROUTING LAYERS
proc keep_to_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# REPAIR
# The tool leaves the nets of ports under case analysis unbuffered (RSZ-9702) unless asked, and the
# test controls are such ports.
proc repair_nets {args} {
  repair_design -case_ports {*}$args
}

# EXTRACTION
proc extract_routed {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# REPAIR AFTER ROUTING
# The tool's own routed repair extracts, repairs, routes and extracts again, and undoes a round that
# makes things worse.
proc repair_routed {rules setup_margin hold_margin route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args $route_args
}

# KEPT LOGIC
# A level that sets keep_logic has its repairs rebuild no logic and keep the netlist's inverters.
# A rebuilt cone can move an SRAM pin onto a new gate beside the one that its observation tree
# taps, and a fault on that gate then reaches no scan flip-flop. The setting needs a design and
# does not stay in the database, so each stage calls this once it has read one.
proc keep_logic_cones {} {
  if {[info exists ::keep_logic] && $::keep_logic} {
    set_opt_config -keep_logic 1
  }
}
