set design $::env(DESIGN)
set build $::env(BUILD)
source flow/$design.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(THREADS)

# TECHNOLOGY AND CELLS
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
set cut_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    dict set cut_resistance [$layer getName] [$layer getResistance]
  }
}
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
  read_lef $sram_dir/lef/$macro.lef
}
foreach block $hard_blocks {
  read_lef build/$block/views/$block.lef
}

# LIBERTY
# Setup is judged at the slow corner and hold at the fast one, both in one session. A session that
# repairs the top sets block_budgets first, and then times the paths to and from each hardened block
# against the block's port budgets (its budget views), not against its own paths.
set cell_corner(slow) slow_1p08V_125C
set cell_corner(fast) fast_1p32V_m40C
set cell_corner(typ) typ_1p20V_25C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typ) typ_1p20V_25C
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} else {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
  foreach macro $sram_macros {
    read_liberty -corner $corner $sram_dir/lib/${macro}_$sram_corner($corner).lib
  }
  foreach block $hard_blocks {
    if {[info exists ::block_budgets] && $corner in {slow fast}} {
      read_liberty -corner $corner build/$block/views/${block}_budget_$corner.lib
    } else {
      read_liberty -corner $corner build/$block/views/${block}_$corner.lib
    }
  }
}

# SCAN CELLS
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# SRAM CLOCK PINS
proc sram_clock_pins {macros} {
  if {![llength $macros]} {
    return {}
  }
  set cells [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_2P_*" *]
  get_pins -quiet -of_objects $cells -filter "name =~ *CLK"
}

# FENCES
# The legalizer keeps every cell outside a group out of its fence, so buffers that repair or the tree
# builder put inside a fence join its group first.
proc join_fences {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $region addInst $inst
          incr joined
          break
        }
      }
    }
    puts "FENCE [$region getName]: $joined cells joined"
  }
}

# VIEW LATENCY
# A hardened block's view has one clock pin, so its first max_clock_tree_path is the latency from that
# pin to the block's latest register.
proc view_latency {library} {
  set view [open $library]
  set text [read $view]
  close $view
  if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text - latency]} {
    error "no max_clock_tree_path in $library"
  }
  return $latency
}

# ORDERED PORTS
# The ports of each pattern in turn, bus bits ascending.
proc ordered_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return $ports
}

# ROUTER VIOLATIONS
proc route_violations {report} {
  set violations 0
  set drc [open $report]
  while {[gets $drc text] >= 0} {
    if {[string match "violation type:*" [string trim $text]]} {
      incr violations
    }
  }
  close $drc
  return $violations
}

# EXTRACTION
# The platform's estimates write each cut layer's resistance in kilohms, a thousandth of the kit's
# value in ohms, and extraction reads that field. The technology LEF's values go back first.
proc extract_layout {} {
  dict for {name ohms} $::cut_resistance {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
  extract_routed $::platform/rcx_patterns.rules
}

# PORT BUFFERS
# Timing repair can take out the buffer that buffer_ports put on a port and leave the port on logic,
# which sign-off rejects. Each port found so gets a buffer again, next to the port.
proc buffer_bare_ports {cell} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]
          && ![string match sg13g2_antenna* $master]} {
        set bare 1
      }
    }
    if {!$bare || [llength [get_clocks -quiet [$bterm getName]]]} {
      continue
    }
    set box [$bterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    puts "PORT buffer added on [$bterm getName]"
    incr added
  }
  return $added
}
