source flow/load.tcl

# Each level's last repair is in shift, after the mission repair.
if {[info exists final_source]} {
  read_db $build/$final_source.odb
} else {
  read_db $build/eco.odb
}

# FILL
# Plain fill cells only, since the decap cells break the Metal1 spacing rule beside some neighbours.
# They carry no metal above the rails, so the routed wires stay as they are.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set block [ord::get_db_block]
set fill 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr fill
  }
}
puts "FINAL $design fill $fill"

# The netlist leaves the fill out, since it has no logic and no Liberty.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $build/final.v
