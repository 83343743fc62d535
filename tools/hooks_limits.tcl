source tools/hooks.tcl

# REPAIR AFTER ROUTING, WITH LIMITS IN HAND
# The routed repair calls the tool's design repair only where a pin breaks its limit less the margins
# given here.
proc repair_routed_limits {rules setup_margin hold_margin cap_margin slew_margin route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args $route_args \
    -design_args [list -case_ports -cap_margin $cap_margin -slew_margin $slew_margin]
}
