# Takes the clock off one scan flip-flop of the floorplanned slice and stitches the chains.

source flow/load.tcl

read_db $build/floorplan.odb
read_sdc $func_sdc

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match "u_stage0.*" [$inst getName]] && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
[$flop findITerm CLK] disconnect
puts "CASE unclocked [$flop getName]"

source flow/scan_stitch.tcl
