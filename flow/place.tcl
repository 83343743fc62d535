set block_budgets 1
source flow/load.tcl

read_db $build/floorplan.odb
keep_logic_cones
read_sdc $func_sdc

# SRAM LEAD
# The tree will clock the SRAMs ahead of the registers around them, so the ideal clocks of placement
# carry that lead too. It lives in this session only and never in the constraints.
set sram_pins [sram_clock_pins $sram_macros]
if {[llength $sram_pins]} {
  set_clock_latency -$sram_clock_lead $sram_pins
}

source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer
set_dont_use $dont_use

# FIRST PLACEMENT
global_placement -density $place_density

# RESET SYNCHRONIZERS
# A synchronizer reaches its loads through its test-mode bypass on one wide net, which the placer
# weighs too little, so each one moves to the middle of its loads before the chains are stitched.
set block [ord::get_db_block]
set synchronizers {}
foreach inst [$block getInsts] {
  foreach pattern $synchronizers_near_loads {
    if {[string match "$pattern.*" [$inst getName]]} {
      dict lappend synchronizers [lindex [split [$inst getName] .] 0] $inst
    }
  }
}
dict for {name members} $synchronizers {
  set movers $members
  set loads {}
  foreach inst $members {
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$q getNet] getITerms] {
      set bypass [$sink getInst]
      if {$bypass in $movers || ![$sink isInputSignal]} {
        continue
      }
      lappend movers $bypass
      foreach output [$bypass getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[lmap load [[$output getNet] getITerms] { expr {[$load isInputSignal] ? [$load getInst] : [continue]} }]
        }
      }
    }
  }
  if {![llength $loads]} {
    error "synchronizer $name drives no loads"
  }
  set x 0
  set y 0
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  foreach inst $movers {
    $inst setLocation $x $y
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "SYNCHRONIZER %s: %d loads, at %.1f %.1f um" $name [llength $loads] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# SCAN CHAINS
source flow/scan_stitch.tcl

# HARDENED BLOCK INPUTS
# A net that reaches a block's input and many other loads (slice_ready to df_ready, the scan_en port)
# would reach the pin deep in the repair's buffer tree, past the block's budget. Its other loads move
# behind a buffer of their own, so the pin stays on the net's driver.
set block_pin_splits 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hard_blocks} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set skipped 0
    foreach pattern $block_pin_skip {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        set skipped 1
      }
    }
    if {$skipped || ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set others {}
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && $sink ne $iterm} {
        lappend others [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
      }
    }
    if {[llength $others] <= $block_pin_fanout} {
      continue
    }
    insert_buffer -buffer_cell $block_pin_buffer -load_pins $others -buffer_name block_pin_split \
      -net_name block_pin_split_net
    incr block_pin_splits
  }
}
puts "BLOCK PINS $block_pin_splits inputs split from their drivers' other loads"

# PORTS AND FANOUT
# The test controls are held by case analysis here, and their nets are buffered too.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_nets -max_wire_length $max_wire

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_nets -max_wire_length $max_wire
if {$place_repair_timing} {
  repair_timing -setup -setup_margin $setup_margin
  repair_nets -max_wire_length $max_wire
}

# INPUT PORT BUFFERS
# Timing-driven placement draws an input port's buffer towards its loads, and the wire from the
# port then stays on the pin: in the build of b53f22c, df_ready's buffer stood 1.49 mm of wire from
# its port, which gave the slice's pin 0.243 pF and took the top 0.05 ns over the pin's budget. Where
# hold_port_buffers is set, each input port's buffer goes back beside its port, the wire moves behind
# it, and the nets are repaired again.
if {[info exists hold_port_buffers] && $hold_port_buffers} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
        || [llength [get_clocks -quiet [$bterm getName]]]} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    $buffer setLocation $x $y
    incr moved
  }
  puts "PORT BUFFERS $moved input buffers moved back beside their ports"
  estimate_parasitics -placement
  repair_nets -max_wire_length $max_wire
  if {$place_repair_timing} {
    repair_timing -setup -setup_margin $setup_margin
    repair_nets -max_wire_length $max_wire
  }
}

# SCAN ENABLE TREE
if {[info exists scan_enable_tree] && $scan_enable_tree} {
  source flow/scan_enable.tcl
}

# LEGALIZATION
join_fences
detailed_placement
check_placement -verbose

# SUPPLIES
# Every supply shape, the macros' pins included, must reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
report_design_area
report_wns
report_tns

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
