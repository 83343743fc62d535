# Usage: VIEW=lef, or VIEW=CORNER for that corner's timing view, each in a session of its own.
set view $::env(VIEW)
if {$view ne "lef"} {
  set ::env(CORNERS) $view
}
source flow/load.tcl
read_db $build/place.odb
file mkdir $build/views

# ABSTRACT
# Every layer that the slice uses is closed over its whole outline, so the top routes around it.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
  exit
}

# TIMING VIEW
# The view's constraints have no driving cell, since the model would count it into every arc.
read_sdc constraints/${design}_view.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -corner $view -library_name ${design}_$view $build/views/${design}_$view.lib
