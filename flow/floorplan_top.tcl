source flow/load.tcl

read_verilog $build/synth/$design.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite CoreSite]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# OUTLINE
# The die is 1.1 times as tall as wide, and the north strip takes what the stacked slices leave.
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set margin_x [snap $core_margin $site_width]
set margin_y [snap $core_margin $row_height]
set die_width [snap [expr {2 * $margin_x + $west_strip + 2 * $strip_gap + $slice_width + $east_strip}] $site_width]
set die_height [snap [expr {$die_ratio * $die_width}] $row_height]
set stack_height [expr {[llength $slices] * $slice_height + ([llength $slices] - 1) * $slice_channel}]
set north_strip [expr {$die_height - 2 * $margin_y - $stack_height - $strip_gap}]
if {$north_strip < $north_strip_least} {
  error [format "the north strip is %.1f um, under %.1f" $north_strip $north_strip_least]
}
puts [format "OUTLINE die %.1f x %.1f um, slices %.1f x %.1f um, north strip %.1f um" \
  $die_width $die_height $slice_width $slice_height $north_strip]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# TRACKS
# The cells' pins sit on a 0.48 by 0.42 grid, which the kit's default tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SLICES
# Horizontal stripes from south to north, each spanning from the west strip to the east strip.
set slice_x [snap [expr {$margin_x + $west_strip + $strip_gap}] $site_width]
set y $margin_y
set slice_boxes {}
foreach name $slices {
  place_macro -macro_name $name -location [list $slice_x $y] -orientation R0
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  lappend slice_boxes [list $y [expr {$y + $slice_height}]]
  set y [snap [expr {$y + $slice_height + $slice_channel}] $row_height]
}
set north_low [expr {$y - $slice_channel + $strip_gap}]
cut_rows -halo_width_x $strip_gap -halo_width_y $slice_channel

# PINS
# Each slice's beats enter beside it on the west edge and its words leave beside it on the east edge.
# APB, scan, test, clocks and resets use the north edge over the north strip's west end, beside the
# clock entry and the west strip that relays to the slices. Every interface keeps its pins together
# in a fixed order, bus bits ascending, so the neighbouring blocks can match it.
foreach name $slices box $slice_boxes index [lsort -integer [lmap name $slices { regsub {\D+} $name "" }]] {
  lassign $box low high
  set west_ports [ordered_ports [lmap field $west_order { string cat al${index}_ $field }]]
  set east_ports [ordered_ports [lmap field $east_order { string cat df${index}_ $field }]]
  set_io_pin_constraint -pin_names $west_ports -region [format "left:%.2f-%.2f" $low $high]
  set_io_pin_constraint -pin_names $east_ports -region [format "right:%.2f-%.2f" $low $high]
  set_io_pin_constraint -group -order -pin_names $west_ports
  set_io_pin_constraint -group -order -pin_names $east_ports
}
set_io_pin_constraint -pin_names [get_ports fp_*] -region [format "left:%.2f-%.2f" $north_low [expr {$die_height - $margin_y}]]
set north_ports {}
foreach pattern $north_pins {
  lappend north_ports {*}[lmap port [get_ports $pattern] { expr {[get_name $port] eq $trunk_clock ? [continue] : $port} }]
}
set north_high [expr {$margin_x + $north_fence_width}]
set_io_pin_constraint -pin_names $north_ports -region [format "top:%.2f-%.2f" $margin_x $north_high]
foreach group $north_groups {
  set_io_pin_constraint -group -order -pin_names [ordered_ports $group]
}
# The core clock enters above the west strip, where its trunk starts.
set_io_pin_constraint -pin_names [get_ports $trunk_clock] -region [format "top:%.2f-%.2f" $margin_x [expr {$margin_x + $west_strip}]]
place_pins -hor_layers $pin_layers -ver_layers $north_pin_layers -min_distance 2 -min_distance_in_tracks

source flow/scan_swap.tcl

# STRIPS
# The flip-flops have their scan twins by now, so the fence takes the final cells.
# The north group is held to the west end of its strip under the north-edge ports, so that its reset
# and clock nets stay short. The west and east groups follow their ports and slice edges unaided, and
# every cell outside a group needs room outside the fences.
set west_high [expr {$slice_x - $strip_gap}]
set east_low [expr {$slice_x + $slice_width + $strip_gap}]
set strip_boxes [dict create \
  west [list $margin_x $margin_y $west_high [expr {$north_low - $strip_gap}]] \
  east [list $east_low $margin_y [expr {$die_width - $margin_x}] [expr {$north_low - $strip_gap}]] \
  north [list $margin_x $north_low $north_high [expr {$die_height - $margin_y}]]]
foreach strip $fenced_strips {
  set patterns [dict get $strip_groups $strip]
  set region [odb::dbRegion_create $block $strip]
  lassign [dict get $strip_boxes $strip] lx ly ux uy
  odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  puts "STRIP $strip: $members cells"
}
# SLICE NEIGHBOURS
# Each slice's station and relay registers stay in the west strip beside the slice's own west pins, and
# its output buffer in the east strip beside its east pins, so that the wires to the slice stay within
# its port budgets. A region spans the slice's pins on that side that its cells reach, leaving out the
# test and reset nets that reach every cell, and grows about their middle to the height that its cells
# need at the neighbour density.
# The cells near a net, up to three logic cells away on either side. Synthesis flattened the top, so
# only registers keep their module's name, and a slice pin often meets them through a gate or two.
proc net_cells {net {depth 3}} {
  set cells {}
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    lappend cells $cell
    if {$depth == 0 || [[$cell getMaster] isBlock] || [$cell findITerm CLK] ne "NULL"} {
      continue
    }
    foreach other [$cell getITerms] {
      set next [$other getNet]
      if {$next eq "NULL" || $next eq $net || [$next getSigType] ne "SIGNAL" || [llength [$next getITerms]] > $::neighbour_fanout} {
        continue
      }
      lappend cells {*}[net_cells $next [expr {$depth - 1}]]
    }
  }
  return $cells
}
proc pin_span {inst side patterns} {
  set low {}
  set high {}
  set outline [$inst getBBox]
  set edge [expr {$side eq "west" ? [$outline xMin] : [$outline xMax]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::neighbour_fanout} {
      continue
    }
    set box [$iterm getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $edge) > [$box dx] + [$box dy]} {
      continue
    }
    set reached 0
    foreach cell [net_cells $net] {
      foreach pattern $patterns {
        if {[string match $pattern [$cell getName]]} {
          set reached 1
        }
      }
    }
    if {!$reached} {
      continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend low $y
    lappend high $y
  }
  if {![llength $low]} {
    error "no pin of [$inst getName] reaches [join $patterns {, }]"
  }
  list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]
}
# Synthesis flattened the top, so only the registers keep their module's name. The gates between
# them join the group whose cells alone they meet, a few rounds out, so that the fence does not push
# them away from their registers.
proc grow_groups {groups rounds} {
  set block [ord::get_db_block]
  set owner [dict create]
  dict for {key cells} $groups {
    foreach cell $cells {
      dict set owner $cell $key
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" && ![dict exists $owner $inst]} {
      dict set owner $inst fenced
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set joins {}
    foreach inst [$block getInsts] {
      if {[dict exists $owner $inst] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
        continue
      }
      set keys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::neighbour_fanout} {
          continue
        }
        foreach other [$net getITerms] {
          if {[dict exists $owner [$other getInst]]} {
            lappend keys [dict get $owner [$other getInst]]
          }
        }
      }
      set keys [lsort -unique $keys]
      if {[llength $keys] == 1 && [lindex $keys 0] ne "fenced"} {
        lappend joins $inst [lindex $keys 0]
      }
    }
    foreach {inst key} $joins {
      dict set owner $inst $key
      dict lappend groups $key $inst
    }
  }
  return $groups
}

set groups [dict create]
foreach name $slices {
  set index [regsub {\D+} $name ""]
  foreach {side patterns} [string map [list %i $index] $slice_neighbours] {
    set members {}
    foreach cell [$block getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$cell getName]]} {
          lappend members $cell
          break
        }
      }
    }
    dict set groups [list $name $side] $members
  }
}
set groups [grow_groups $groups $neighbour_rounds]
dict for {key members} $groups {
  lassign $key name side
  set inst [$block findInst $name]
  set index [regsub {\D+} $name ""]
  set patterns [dict get [string map [list %i $index] $slice_neighbours] $side]
  set slice_box [$inst getBBox]
  set area 0.0
  foreach cell $members {
    set master [$cell getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  lassign [dict get $strip_boxes $side] lx - ux -
  lassign [pin_span $inst $side $patterns] low high
  set middle [expr {($low + $high) / 2.0 / $dbu}]
  set height [expr {max(($high - $low) / double($dbu), $area / ($ux - $lx) / $neighbour_density)}]
  set ly [expr {max($middle - $height / 2, [$slice_box yMin] / double($dbu))}]
  set uy [expr {min($middle + $height / 2, [$slice_box yMax] / double($dbu))}]
  set region [odb::dbRegion_create $block ${name}_$side]
  odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
  foreach cell $members {
    $region addInst $cell
  }
  puts [format "NEIGHBOURS %s %s: %d cells, %.0f um2, y %.1f to %.1f um" $name $side [llength $members] $area $ly $uy]
}

# The rest of the north strip carries only the clock trunk's north run. A soft blockage keeps the
# placer from spreading the east buffers into it, and still lets the trunk and repair buffers in.
set spare [odb::dbBlockage_create $block [expr {round(($north_high + $strip_gap) * $dbu)}] [expr {round($north_low * $dbu)}] \
  [expr {round(($die_width - $margin_x) * $dbu)}] [expr {round(($die_height - $margin_y) * $dbu)}]]
$spare setSoft

# SLICE OUTPUT BUFFERS
# Synthesis buffers a wide net without knowing where its loads will lie, so each branch of its tree
# spans all of them. Behind u_slice3's al_ready, the enable of in_station3's beat register, the
# repairs grew such a tree to eight buffers in series, and the pin used 1.640 ns of its 1.5 ns
# output budget in the layout of commit ef95324. The buffers within a few gates of every slice
# output are removed here, once the fences have their members, so that the fanout repair of
# placement builds these trees from the placed loads.
set output_buffers {}
set visited {}
foreach name $slices {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set nets [list $net 0]
    while {[llength $nets]} {
      set nets [lassign $nets net depth]
      if {[dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      foreach sink [$net getITerms] {
        set load [$sink getInst]
        if {![$sink isInputSignal] || [[$load getMaster] isBlock] || [$load findITerm CLK] ne "NULL"} {
          continue
        }
        set buffer [string match sg13g2_buf_* [[$load getMaster] getName]]
        if {$buffer} {
          lappend output_buffers [$load getName]
        } elseif {$depth >= $slice_output_depth} {
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet] [expr {$buffer ? $depth : $depth + 1}]
          }
        }
      }
    }
  }
}
set output_buffers [lsort -unique $output_buffers]
# Given no instance, the command removes every buffer of the design.
if {[llength $output_buffers]} {
  remove_buffers {*}[get_cells $output_buffers]
}
puts "SLICE OUTPUTS [llength $output_buffers] buffers removed"

# GRID
# Rails and TopMetal1 straps feed the strips. TopMetal2 carries power alone and lands on the slices' TopMetal1 pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strip_strap_width -pitch $strip_strap_pitch -offset [expr {$strip_strap_pitch / 4}]
# The stations and output buffers draw the most current per row, and one VSS rail via beside an output
# buffer took 1.016 of Metal1's DC limit with straps 75.6 um apart. A second set of straps in the west
# and east strips, a quarter pitch off the first, halves the rail that each via there collects.
set half_pitch [expr {$strip_strap_pitch / 2}]
foreach {low high} [list $margin_x $west_high $east_low [expr {$die_width - $margin_x}]] {
  set first [expr {ceil(($low - $margin_x - $half_pitch) / $strip_strap_pitch) * $strip_strap_pitch + $half_pitch}]
  set count [expr {int(($high - $margin_x - $first - $half_pitch - $strip_strap_width / 2) / $strip_strap_pitch) + 1}]
  puts [format "GRID strip straps from %.2f um, %d pairs" [expr {$margin_x + $first}] $count]
  add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strip_strap_width -pitch $strip_strap_pitch -offset $first -number_of_straps $count
}
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

define_pdn_grid -macro -name slice_grid -cells {vcat_slice} -voltage_domains CORE
add_pdn_connect -grid slice_grid -layers {TopMetal1 TopMetal2}
pdngen

write_db $build/floorplan.odb
write_def $build/floorplan.def
