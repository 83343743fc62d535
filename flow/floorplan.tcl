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

# AREA
# Every flip-flop becomes its mux-D twin after this step, so the outline counts the scan cells already.
set cell_area 0.0
set macro_area 0.0
set flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
set placed_area [expr {$cell_area * (1.0 + $repair_share) + $macro_area}]
set core_area [expr {$placed_area / $utilization}]

# OUTLINE
if {[info exists core_size]} {
  lassign $core_size core_width core_height
} elseif {$stacked_slices > 0} {
  # Four slices stacked under the top's north strip give a die 1.1 times as tall as wide:
  # stacked * (core_area / w + 2 m) + extra_h = ratio * (w + 2 m + extra_w).
  set m $core_margin
  set b [expr {$die_ratio * (2.0 * $m + $top_width_extra) - $stacked_slices * 2.0 * $m - $top_height_extra}]
  set c [expr {-$stacked_slices * $core_area}]
  set core_width [expr {(-$b + sqrt($b * $b - 4.0 * $die_ratio * $c)) / (2.0 * $die_ratio)}]
  set core_height [expr {$core_area / $core_width}]
}
set core_width [snap $core_width $site_width]
set core_height [snap $core_height $row_height]
set margin_x [snap $core_margin $site_width]
set margin_y [snap $core_margin $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "OUTLINE cells %.0f um2 (%d flops), macros %.0f um2, core %.1f x %.1f um, utilization %.1f%%" \
  $cell_area $flops $macro_area $core_width $core_height [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The cells' pins sit on a 0.48 by 0.42 grid, which the kit's default tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# Rows along the core's north and south edges, west to east, with plain channels between neighbours.
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc macro_of {block name} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$name.*" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro under $name"
}

proc size_of {inst dbu} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set x $core_lx
set column_x {}
foreach name $north_row {
  set inst [macro_of $block $name]
  lassign [size_of $inst $dbu] width height
  lappend column_x $x
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_uy - $height}]] -orientation R0
  set x [snap [expr {$x + $width + $macro_channel}] $site_width]
}

foreach name $south_row x $column_x {
  if {$name eq ""} {
    continue
  }
  set inst [macro_of $block $name]
  place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation MX
}

foreach inst $macros {
  if {![$inst isPlaced]} {
    error "macro [$inst getName] is not in a row"
  }
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Beats, configuration, BIST, scan and the clock enter on the west edge, and words leave on the east edge.
set lowest_north $core_uy
set highest_south $core_ly
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] / double($dbu) < $core_lx + 1.0} {
    set lowest_north [expr {min($lowest_north, [$box yMin] / double($dbu) - $macro_halo)}]
  }
}
set west_ports {}
set east_ports {}
foreach pattern $west_pins {
  lappend west_ports {*}[get_ports $pattern]
}
foreach pattern $east_pins {
  lappend east_ports {*}[get_ports $pattern]
}
set east_low $core_ly
set east_high $core_uy
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMax] / double($dbu) > $core_ux - 200.0} {
    if {[$box yMin] / double($dbu) > $core_ly + 1.0} {
      set east_high [expr {min($east_high, [$box yMin] / double($dbu) - $macro_halo)}]
    } else {
      set east_low [expr {max($east_low, [$box yMax] / double($dbu) + $macro_halo)}]
    }
  }
}
set_io_pin_constraint -pin_names $west_ports -region [format "left:%.2f-%.2f" [expr {$core_ly + $macro_halo}] $lowest_north]
set_io_pin_constraint -pin_names $east_ports -region [format "right:%.2f-%.2f" $east_low $east_high]
# Beats and words keep the order of the top's ports, so the routes from the stations never cross.
set_io_pin_constraint -group -order -pin_names [ordered_ports [lmap field $west_order { string cat al_ $field }]]
set_io_pin_constraint -group -order -pin_names [ordered_ports [lmap field $east_order { string cat df_ $field }]]
place_pins -hor_layers $pin_layers -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

source flow/scan_swap.tcl

# GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# The SRAMs bring their supplies up on Metal4, so Metal5 straps cross them and join TopMetal1 above.
define_pdn_grid -macro -name sram_grid -cells {RM_IHPSG13_2P_.*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
pdngen

write_db $build/floorplan.odb
write_def $build/floorplan.def
