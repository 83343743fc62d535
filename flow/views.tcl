# Usage: VIEW=lef, or VIEW=CORNER for that corner's timing view, each in a session of its own.
set view $::env(VIEW)
if {$view ne "lef"} {
  set ::env(CORNERS) $view
}
source flow/load.tcl
read_db $build/final.odb
file mkdir $build/views

# ABSTRACT
# Every layer that the slice uses is closed over its whole outline, so the top routes around it.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
  write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $build/views/$design.v
  exit
}

# TIMING VIEW
# The view's constraints have no driving cell, since the model would count it into every arc. The arcs
# and the clock pin's latency carry the routed tree.
set ::clock_tree_built 1
read_sdc constraints/${design}_view.sdc
source $platform/setRC.tcl
extract_layout
write_timing_model -corner $view -library_name ${design}_$view $build/views/${design}_$view.lib
write_spef $build/views/${design}_$view.spef
