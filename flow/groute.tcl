set block_budgets 1
source flow/load.tcl

read_db $build/cts.odb
keep_logic_cones
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer

# ANTENNA DIODES
# The hardened block's view carries no antenna values, so a net across its edge can break the rule
# in the layout while the router's check passes. Each block input and each gate that a block output
# drives gets a diode beside it, before the wires are laid.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set diode_count 0
set diode_fenced 0
# Rows stop short of a slice by the strip gap, and the strip beside a slice is the fence of its
# neighbour cells, which the legalizer keeps every other cell out of. A diode outside that group
# went to the nearest free row, in 547 of 1,707 cases 30 um or more from its pin (309 over 100 um),
# and its wire then ran all the way there and back. So a diode joins the fence of the nearest cell
# on its net, where that fence lies within diode_reach of the place meant for it.
set diode_reach [expr {60 * [$block getDbUnitsPerMicron]}]
proc box_distance {box x y} {
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  return [expr {$dx + $dy}]
}
proc add_diode {net x y} {
  set diode [odb::dbInst_create $::block $::diode_master "antenna_diode_$::diode_count"]
  incr ::diode_count
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  set nearest NULL
  set least $::diode_reach
  foreach iterm [$net getITerms] {
    set region [[$iterm getInst] getRegion]
    if {$region eq "NULL" || [$iterm getInst] eq $diode} {
      continue
    }
    foreach box [$region getBoundaries] {
      set distance [box_distance $box $x $y]
      if {$distance <= $least} {
        set least $distance
        set nearest $region
      }
    }
  }
  if {$nearest ne "NULL"} {
    $nearest addInst $diode
    incr ::diode_fenced
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hard_blocks} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set gaps [list west [expr {$x - [$outline xMin]}] east [expr {[$outline xMax] - $x}] \
        south [expr {$y - [$outline yMin]}] north [expr {[$outline yMax] - $y}]]
      switch [lindex [lsort -integer -stride 2 -index 1 $gaps] 0] {
        west { set x [expr {[$outline xMin] - 2 * $diode_width}] }
        east { set x [expr {[$outline xMax] + $diode_width}] }
        south { set y [expr {[$outline yMin] - 2 * $diode_height}] }
        north { set y [expr {[$outline yMax] + $diode_height}] }
      }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        set load [$sink getInst]
        if {![$sink isInputSignal] || [[$load getMaster] isBlock]} {
          continue
        }
        lassign [$load getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "ANTENNA $design diodes $diode_count, $diode_fenced of them in a fence"
if {$diode_count} {
  global_connect
  join_fences
  detailed_placement
  check_placement
}

# GLOBAL ROUTE
# Crowding on Metal2 slows the router most, so the lower layers keep more room for pin access.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build/reports
set congestion_args {}
if {[info exists groute_allow_congestion] && $groute_allow_congestion} {
  lappend congestion_args -allow_congestion
}
global_route -congestion_iterations 30 {*}$congestion_args -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# The long nets of the top run round the slices, which the placement estimate misjudges, so the top
# repairs them again on their routes.
if {$groute_repair} {
  set_dont_use $dont_use
  global_route -start_incremental
  repair_nets -max_wire_length $max_wire
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
  buffer_bare_ports $port_buffer
  join_fences
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
report_wns
report_tns

write_db $build/groute.odb
write_def $build/groute.def
