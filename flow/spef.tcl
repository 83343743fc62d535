# Usage: CORNER=slow, typ or fast. The parasitics of the final layout for the flat timing of both levels.
set corner $::env(CORNER)
set ::env(CORNERS) $corner
source flow/load.tcl
read_db $build/final.odb

set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
extract_layout
write_spef $build/final_$corner.spef
