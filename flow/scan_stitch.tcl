# Stitches the mux-D flip-flops into chains by location: a serpentine over columns of the core, cut
# into equal pieces per clock domain. A synchronizer's second stage follows its first stage directly,
# so the first stage feeds nothing but the next flip-flop and no chain ends on it.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc q_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# FLOPS BY DOMAIN
# A flip-flop that no clock reaches in this mode would form a chain of its own, so it stops the
# stitch instead.
set flops {}
set unclocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
  if {![llength $clocks]} {
    lappend unclocked [$inst getName]
    continue
  }
  dict lappend flops [get_name [lindex $clocks 0]] $inst
}
if {[llength $unclocked]} {
  error "scan stitch: [llength $unclocked] flip-flops without a clock, first [lrange $unclocked 0 4]"
}

# SYNCHRONIZER PAIRS
set second_of {}
set is_second {}
foreach pattern $sync_first_stages {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [[$inst getMaster] getName] ni $scan_masters} {
      continue
    }
    foreach iterm [[q_net $block $inst] getITerms] {
      set sink [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [[$sink getMaster] getName] in $scan_masters} {
        dict set second_of $inst $sink
        dict set is_second $sink $inst
      }
    }
  }
}

# ORDER
proc serpentine {insts core column dbu} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set index [expr {int(($x - [$core xMin]) / ($column * $dbu))}]
    lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc with_seconds {insts second_of} {
  set ordered {}
  foreach inst $insts {
    lappend ordered $inst
    if {[dict exists $second_of $inst]} {
      lappend ordered [dict get $second_of $inst]
    }
  }
  return $ordered
}

set core [$block getCoreArea]
set ordered {}
set total 0
set chain_count 0
dict for {clock ports} $scan_domains {
  if {![dict exists $flops $clock]} {
    error "no scan flip-flop on clock $clock"
  }
  set firsts [lmap inst [dict get $flops $clock] { expr {[dict exists $is_second $inst] ? [continue] : $inst} }]
  dict set ordered $clock [with_seconds [serpentine $firsts $core $scan_column $dbu] $second_of]
  incr total [llength [dict get $ordered $clock]]
  incr chain_count [llength $ports]
}
set target [expr {($total + $chain_count - 1) / $chain_count}]

# BALANCE
# A domain too small for its chains takes the nearest flip-flops of the largest domain behind a
# lockup latch, which holds the last bit of the small domain through the low phase of its clock.
set borrowed {}
if {$scan_balance} {
  set donor ""
  dict for {clock members} $ordered {
    if {$donor eq "" || [llength $members] > [llength [dict get $ordered $donor]]} {
      set donor $clock
    }
  }
  dict for {clock ports} $scan_domains {
    set short [expr {$target * [llength $ports] - [llength [dict get $ordered $clock]]}]
    if {$clock eq $donor || $short <= 0} {
      continue
    }
    set last [lindex [dict get $ordered $clock] end]
    lassign [$last getLocation] lx ly
    set near [lsort -real -index 0 [lmap inst [dict get $ordered $donor] {
      lassign [$inst getLocation] x y
      list [expr {hypot($x - $lx, $y - $ly)}] $inst
    }]]
    set taken [lmap item [lrange $near 0 [expr {$short - 1}]] { lindex $item 1 }]
    # A synchronizer pair moves whole.
    foreach inst $taken {
      if {[dict exists $second_of $inst] && [dict get $second_of $inst] ni $taken} {
        lappend taken [dict get $second_of $inst]
      }
      if {[dict exists $is_second $inst] && [dict get $is_second $inst] ni $taken} {
        lappend taken [dict get $is_second $inst]
      }
    }
    dict set ordered $donor [lmap inst [dict get $ordered $donor] { expr {$inst in $taken ? [continue] : $inst} }]
    set kept [lmap inst [serpentine $taken $core $scan_column $dbu] { expr {[dict exists $is_second $inst] ? [continue] : $inst} }]
    dict set borrowed $clock [with_seconds $kept $second_of]
  }
}

# CUT
set chains {}
dict for {clock ports} $scan_domains {
  set members [dict get $ordered $clock]
  set count [llength $ports]
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set end [expr {($k + 1) * [llength $members] / $count}]
    while {$end < [llength $members] && [dict exists $second_of [lindex $members [expr {$end - 1}]]]} {
      incr end
    }
    set chain [lrange $members $start [expr {$end - 1}]]
    set extra {}
    if {$k == $count - 1 && [dict exists $borrowed $clock]} {
      set extra [dict get $borrowed $clock]
    }
    lappend chains [list [lindex $ports $k] $chain $extra]
    set start $end
  }
}

# WIRING
proc port_net {block name index} {
  set bterm [$block findBTerm "$name\[$index\]"]
  if {$bterm eq "NULL"} {
    error "no port $name\[$index\]"
  }
  $bterm getNet
}

proc drive_port {db block net out_net name} {
  # The port keeps the buffer that synthesis put in front of it, and only that buffer's input moves.
  set driver [driver_of $out_net]
  set old NULL
  if {$driver ne "NULL" && [string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    if {$driver ne "NULL"} {
      set old $out_net
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
  }
  # Tie cells that drove the unstitched ports go once nothing reads them.
  if {$old ne "NULL" && [llength [$old getITerms]] <= 1} {
    set tie [driver_of $old]
    if {$tie ne "NULL" && [string match "sg13g2_tie*" [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $old
    }
  }
}

set tie_high NULL
foreach item $chains {
  lassign $item index members extra
  set previous [port_net $block [lindex $scan_ports 0] $index]
  foreach inst $members {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [q_net $block $inst]
  }
  if {[llength $extra]} {
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$index"]
    if {$tie_high eq "NULL"} {
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie"]
      set tie_high [odb::dbNet_create $block "scan_lockup_high"]
      [$tie findITerm L_HI] connect $tie_high
    }
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect [[[lindex $members end] findITerm CLK] getNet]
    [$latch findITerm RESET_B] connect $tie_high
    set previous [odb::dbNet_create $block "scan_lockup_$index\_q"]
    [$latch findITerm Q] connect $previous
    foreach inst $extra {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $previous
      set previous [q_net $block $inst]
    }
  }
  drive_port $db $block $previous [port_net $block [lindex $scan_ports 1] $index] "scan_out_buffer_$index"
  set length [expr {[llength $members] + [llength $extra]}]
  puts "SCAN chain $index: $length flops, [[lindex $members 0] getName] to [[lindex [concat $members $extra] end] getName]"
}

# HARDENED BLOCKS
# A block's chains leave its scan_out pins for the top's scan_out ports of the same numbers.
foreach {name base} $scan_blocks {
  set inst [$block findInst $name]
  for {set k 0} {$k < $block_chains} {incr k} {
    set pin [$inst findITerm "[lindex $scan_ports 1]\[$k\]"]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan_out_$k"]
      $pin connect $net
    }
    set index [expr {$base + $k}]
    drive_port $db $block $net [port_net $block [lindex $scan_ports 1] $index] "scan_out_buffer_$index"
  }
  puts "SCAN block $name: chains $base to [expr {$base + $block_chains - 1}]"
}
