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
