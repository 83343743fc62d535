# Holds a placed or routed level (DEF) and its flow settings to the floorplan and scan targets.
# Environment: LEVEL (vcat_slice or vcat_sink), STAGE (placed or routed), DEF and BLOCK_LEFS. Prints one CHECK line an item.

set level $::env(LEVEL)
set stage $::env(STAGE)
source flow/$level.tcl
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
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc report {item pass figure} {
  global failures level
  puts [format "CHECK %s %s %s %s" $level $item [expr {$pass ? "PASS" : "FAIL"}] $figure]
  if {!$pass} {
    incr failures
  }
}

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc edge_of {bterm} {
  global die_lx die_ly die_ux die_uy
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {abs($x - $die_lx) < 1.0} { return west }
  if {abs($x - $die_ux) < 1.0} { return east }
  if {abs($y - $die_uy) < 1.0} { return north }
  if {abs($y - $die_ly) < 1.0} { return south }
  return inside
}

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_lx die_ly die_ux die_uy
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_lx core_ly core_ux core_uy

set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
# Fill, decap and taps have no function, so they stay out. Antenna diodes are repair cells and count.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

proc macro_named {prefix} {
  foreach inst $::macros {
    if {[$inst getName] eq $prefix || [string match "$prefix.*" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

# OUTLINE
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set used [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$level eq "vcat_slice"} {
  report utilization [expr {$used >= 100.0 * $utilization_least && $used <= 100.0 * $utilization_most}] \
    [format "%s %.1f%%, target %.0f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $stage $used [expr {100.0 * $utilization}] $cell_area $macro_area $core_area]
} else {
  set ratio [expr {($die_uy - $die_ly) / ($die_ux - $die_lx)}]
  report die_ratio [expr {abs($ratio - $die_ratio) < 0.005}] [format "%.4f (%.1f x %.1f um)" $ratio [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}]]
}

# MACROS
if {$level eq "vcat_slice"} {
  set previous ""
  set bad {}
  foreach name $north_row below $south_row {
    set inst [macro_named $name]
    if {$inst eq ""} {
      lappend bad "$name missing"
      continue
    }
    lassign [box_of $inst] lx ly ux uy
    if {[$inst getOrient] ne "R0" || abs($uy - $core_uy) > 0.01} {
      lappend bad "$name [$inst getOrient] top at $uy"
    }
    if {$previous ne "" && $lx < $previous} {
      lappend bad "$name out of order"
    }
    set previous $ux
    if {$below eq ""} {
      continue
    }
    set under [macro_named $below]
    if {$under eq ""} {
      lappend bad "$below missing"
      continue
    }
    lassign [box_of $under] blx bly bux buy
    if {[$under getOrient] ne "MX" || abs($bly - $core_ly) > 0.01 || abs($blx - $lx) > 0.01} {
      lappend bad "$below [$under getOrient] at $blx $bly"
    }
  }
  report macro_rows [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : "north row R0 on the north edge, south row MX on the south edge"}]
  set halo $macro_halo
} else {
  set bad {}
  set previous ""
  set channels {}
  foreach name $slices {
    set inst [macro_named $name]
    if {$inst eq ""} {
      lappend bad "$name missing"
      continue
    }
    lassign [box_of $inst] lx ly ux uy
    if {[$inst getOrient] ne "R0"} {
      lappend bad "$name [$inst getOrient]"
    }
    if {$previous ne ""} {
      lassign $previous plx ply pux puy
      if {abs($lx - $plx) > 0.01 || $ly < $puy} {
        lappend bad "$name not stacked north of the previous slice"
      }
      lappend channels [expr {$ly - $puy}]
    }
    set previous [list $lx $ly $ux $uy]
  }
  report slice_stack [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : "u_slice0 to u_slice3 from south to north, R0"}]
  set widest [tcl::mathfunc::max {*}$channels]
  report channels [expr {$widest <= 40.0}] [format "widest %.1f um" $widest]
  set halo $slice_channel
}

# KEEP-OUTS
# No cell stands closer to a macro than its halo, so the channels stay plain.
set crowded 0
set boxes [lmap inst $macros { box_of $inst }]
foreach inst $cells {
  lassign [box_of $inst] lx ly ux uy
  foreach box $boxes {
    lassign $box mlx mly mux muy
    if {$ux > $mlx - $halo + 0.01 && $lx < $mux + $halo - 0.01 && $uy > $mly - $halo + 0.01 && $ly < $muy + $halo - 0.01} {
      incr crowded
      break
    }
  }
}
report keep_outs [expr {$crowded == 0}] "$crowded cells within [format %.0f $halo] um of a macro"

# STRIPS
if {$level eq "vcat_sink"} {
  lassign [box_of [macro_named [lindex $slices 0]]] slice_lx - slice_ux -
  lassign [box_of [macro_named [lindex $slices end]]] - - - stack_uy
  foreach {strip patterns} $strip_groups {
    set total 0
    set inside 0
    foreach inst $cells {
      set name [$inst getName]
      if {![llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
        continue
      }
      incr total
      lassign [box_of $inst] lx ly ux uy
      switch $strip {
        west { set ok [expr {$ux <= $slice_lx}] }
        east { set ok [expr {$lx >= $slice_ux}] }
        north { set ok [expr {$ly >= $stack_uy}] }
      }
      incr inside $ok
    }
    set share [expr {$total ? 100.0 * $inside / $total : 0.0}]
    report strip_$strip [expr {$total > 0 && $share >= 90.0}] [format "%.1f%% of %d cells" $share $total]
  }
}

# PINS
set sides {}
if {$level eq "vcat_slice"} {
  lappend sides west $west_pins east $east_pins
} else {
  lappend sides west $west_pins east $east_pins north $north_pins
}
set bad {}
set counted 0
foreach {side patterns} $sides {
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
      continue
    }
    incr counted
    if {[edge_of $bterm] ne $side} {
      lappend bad "$name on [edge_of $bterm]"
    }
  }
}
set ports [llength [lmap bterm [$block getBTerms] { expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : $bterm} }]]
report pin_sides [expr {![llength $bad] && $counted == $ports}] [expr {[llength $bad] ? [join [lrange $bad 0 4] ", "] : "$counted of $ports signal pins on their edges"}]

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
set high {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
report pin_layers [expr {![llength $high]}] "[llength $high] signal pins above $max_layer"
set supply_layers [lsort -unique $supply_layers]
set wanted [expr {$level eq "vcat_slice" ? "TopMetal1" : "TopMetal2"}]
report supply_pins [expr {$supply_layers eq $wanted}] "supply pins on [join $supply_layers {, }]"

# SCAN CHAINS
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
proc sinks_of {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# The next flip-flop of a chain: the SCD pin reached from a net through buffers, inverter pairs and
# the lockup latch, which repair may have put on the way.
proc next_of {net} {
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [sinks_of $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" && $master in $::scan_masters && !$parity} {
        return $inst
      }
      if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
        lappend queue [list [[$inst findITerm X] getNet] $parity]
      } elseif {[string match "sg13g2_inv_*" $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
      } elseif {$master eq "sg13g2_dllrq_1" && [[$iterm getMTerm] getName] eq "D"} {
        lappend queue [list [[$inst findITerm Q] getNet] $parity]
      }
    }
  }
  return ""
}

set lengths {}
set ends_on_sync {}
set on_chain 0
dict for {clock ports} $scan_domains {
  foreach index $ports {
    set net [[$block findBTerm "[lindex $scan_ports 0]\[$index\]"] getNet]
    set length 0
    set last ""
    while {[set inst [next_of $net]] ne "" && $length < 100000} {
      set last [$inst getName]
      set net [[$inst findITerm Q] getNet]
      incr length
    }
    lappend lengths $length
    incr on_chain $length
    foreach pattern $sync_first_stages {
      if {[string match $pattern $last]} {
        lappend ends_on_sync "$index ends on $last"
      }
    }
  }
}
set scan_flops [llength [lmap inst $cells { expr {[[$inst getMaster] getName] in $scan_masters ? $inst : [continue]} }]]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
report scan_limit [expr {$longest <= $scan_limit}] "longest chain $longest flops, limit $scan_limit"
report scan_balance [expr {$shortest >= 0.9 * $longest}] "chains of $shortest to $longest flops"
report scan_coverage [expr {$on_chain == $scan_flops}] "$on_chain of $scan_flops scan flip-flops on chains"
report scan_ends [expr {![llength $ends_on_sync]}] [expr {[llength $ends_on_sync] ? [join $ends_on_sync ", "] : "no chain ends on a synchronizer's first stage"}]

set enable [[$block findBTerm scan_en] getNet]
set fanout [llength [$enable getITerms]]
report scan_enable_tree [expr {$fanout <= 64}] "scan_en port drives $fanout pins"

# A hardened block's chain reaches its top port through buffers, delay cells and inverter pairs alone.
proc reaches_port {net port} {
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port && !$parity} {
        return 1
      }
    }
    foreach iterm [sinks_of $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
        lappend queue [list [[$inst findITerm X] getNet] $parity]
      } elseif {[string match "sg13g2_inv_*" $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
      }
    }
  }
  return 0
}

if {[llength $scan_blocks]} {
  set missing 0
  foreach {name base} $scan_blocks {
    set inst [$block findInst $name]
    for {set k 0} {$k < $block_chains} {incr k} {
      set net [[$inst findITerm "[lindex $scan_ports 1]\[$k\]"] getNet]
      incr missing [expr {![reaches_port $net "[lindex $scan_ports 1]\[[expr {$base + $k}]\]"]}]
    }
  }
  set total [expr {[llength $scan_blocks] / 2 * $block_chains}]
  report block_chains [expr {$missing == 0}] "[expr {$total - $missing}] of $total block chains reach their ports"
}

puts "CHECKS $level: $failures failed"
exit [expr {$failures ? 1 : 0}]
