set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_dir/lef/RM_IHPSG13_2P_*x32_c2_bm_bist.lef] {
  read_lef $lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# HARDENED BLOCKS
# The viewer shows a hardened block as its abstract, which closes every layer. For the picture each
# instance of the block takes the cells and macros of the block's own layout in its place.
set db [ord::get_db]
set block [ord::get_db_block]
if {[info exists ::env(BLOCK_DEF)] && $::env(BLOCK_DEF) ne ""} {
  set cells {}
  set def [open $::env(BLOCK_DEF)]
  set inside 0
  while {[gets $def text] >= 0} {
    if {[string match "COMPONENTS *" $text]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $text]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $text - master x y orient]} {
      lappend cells $master $x $y $orient
    }
  }
  close $def

  set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90}
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $::env(BLOCK_NAME)} {
      continue
    }
    lassign [$inst getLocation] origin_x origin_y
    odb::dbInst_destroy $inst
    foreach {master x y orient} $cells {
      set copy [odb::dbInst_create $block [$db findMaster $master] "picture_$count"]
      $copy setOrient [dict get $orients $orient]
      $copy setLocation [expr {$origin_x + $x}] [expr {$origin_y + $y}]
      $copy setPlacementStatus PLACED
      incr count
    }
  }
}

# PICTURE
# Supply and signal wires would hide the cells, so the picture shows cells and macros alone. At 800
# pixels a cell is narrower than a pixel, and only the detailed view still draws it.
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option [list "Misc/Detailed view" true] $::env(IMAGE_PNG)
