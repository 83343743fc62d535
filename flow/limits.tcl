# LIMITS ON A FULL EXTRACTION
# The routed repair reads most nets with a quick extraction, and at the top it passed a scan enable
# branch at 90% of its capacitance limit that sign-off's slow corner then read over it. A level's last
# repair therefore mends the limits on a full extraction first. Only the repaired cells may move, and
# their nets lose their wires, which the routed repair that follows routes again.
proc repair_extracted_limits {rules cap_margin slew_margin} {
  extract_routed $rules
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_nets -cap_margin $cap_margin -slew_margin $slew_margin

  # Only the repaired cells move
  set repaired {}
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend repaired $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Their nets lose their wires
  set nets {}
  foreach inst $repaired {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "LIMITS $::design [llength $repaired] cells repaired, [llength $nets] nets to route again"
}

# RULES AT SIGN-OFF'S CAPACITANCE
# Sign-off times each corner on one extraction with its capacitance scaled by the corner's factor, and
# leaves resistance as it is. The copy written here scales the coupling and fringe columns of every
# table but the resistance tables.
proc scale_rules {source target factor} {
  set input [open $source]
  set output [open $target w]
  set table ""
  while {[gets $input line] >= 0} {
    regexp {^Metal \d+ (\S+)} $line - table
    if {$table ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
      lassign $line distance coupling fringe resistance
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
    }
    puts $output $line
  }
  close $input
  close $output
}
