set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

# SINKS
# Every load behind the port, through the buffers and inverters that repair put on the net. Repair
# uses its inverters in pairs, so a load behind an odd number of them would take the enable inverted,
# and that stops the run.
set port_net [[$block findBTerm scan_en] getNet]
set flop_pins {}
set block_pins {}
set repair_cells {}
set repair_nets {}
set pending [list $port_net 0]
while {[llength $pending]} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master - type]} {
      lappend repair_cells $inst
      set output [$inst findITerm [expr {$type eq "buf" ? "X" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend repair_nets [$output getNet]
        lappend pending [$output getNet] [expr {$type eq "inv" ? !$inverted : $inverted}]
      }
      continue
    }
    if {$inverted} {
      error "scan enable: [$inst getName] is behind an odd number of inverters"
    }
    if {$master in $scan_masters && [[$iterm getMTerm] getName] eq "SCE"} {
      lappend flop_pins $iterm
    } elseif {[[$inst getMaster] isBlock]} {
      lappend block_pins $iterm
    } else {
      error "scan enable: unexpected load [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# REPAIR BUFFERS
foreach iterm [concat $flop_pins $block_pins] {
  $iterm disconnect
}
foreach inst $repair_cells {
  odb::dbInst_destroy $inst
}
foreach net $repair_nets {
  odb::dbNet_destroy $net
}
puts "SCAN ENABLE [llength $repair_cells] repair buffers removed, [llength $flop_pins] flip-flops and\
  [llength $block_pins] block pins to drive"

# Each buffer's output net is named after it with a suffix.
proc place_buffer {master name x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  if {$input ne "NULL"} {
    [$inst findITerm A] connect $input
  }
  set output [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm X] connect $output
  return $inst
}

proc output_of {inst} {
  [$inst findITerm X] getNet
}

# SPINE GEOMETRY
# The spine runs down the middle of the west strip, along the middle of the north strip and down the
# middle of the east strip, as the clock trunk does, and starts under the port.
set stack [lmap name $slices { [$block findInst $name] getBBox }]
set slice_lx [[lindex $stack 0] xMin]
set slice_ux [[lindex $stack 0] xMax]
set stack_uy [tcl::mathfunc::max {*}[lmap box $stack { $box yMax }]]
set gap [expr {round($strip_gap * $dbu)}]
set pitch [expr {round($scan_enable_pitch * $dbu)}]
set west_x [expr {([$core xMin] + $slice_lx - $gap) / 2}]
set east_x [expr {($slice_ux + $gap + [$core xMax]) / 2}]
set north_y [expr {($stack_uy + $gap + [$core yMax]) / 2}]
set bottom_y [expr {[$core yMin] + $pitch / 2}]

# SPINE
# Each node is {instance x y parent}, in order from the root.
set port_x [[[$block findBTerm scan_en] getBBox] xMin]
set root_y [expr {[$core yMax] - round(10 * $dbu)}]
set root [place_buffer $scan_enable_spine_buffer scan_enable_root $port_x $root_y $port_net]
set nodes [dict create scan_enable_root [list $root $port_x $root_y ""]]

proc add_node {name x y parent} {
  global nodes scan_enable_spine_buffer
  set inst [place_buffer $scan_enable_spine_buffer $name $x $y [output_of [lindex [dict get $nodes $parent] 0]]]
  dict set nodes $name [list $inst $x $y $parent]
}

add_node scan_enable_corner $west_x $north_y scan_enable_root

set parent scan_enable_corner
set k 1
for {set y [expr {$north_y - $pitch}]} {$y >= $bottom_y} {incr y -$pitch} {
  add_node scan_enable_west_$k $west_x $y $parent
  set parent scan_enable_west_$k
  incr k
}

set parent scan_enable_corner
set k 1
for {set x [expr {$west_x + $pitch}]} {$x < $east_x + $pitch / 2} {incr x $pitch} {
  add_node scan_enable_north_$k [expr {min($x, $east_x)}] $north_y $parent
  set parent scan_enable_north_$k
  incr k
}

set k 1
for {set y [expr {$north_y - $pitch}]} {$y >= $bottom_y} {incr y -$pitch} {
  add_node scan_enable_east_$k $east_x $y $parent
  set parent scan_enable_east_$k
  incr k
}

proc children_of {name} {
  set count 0
  dict for {child node} $::nodes {
    if {[lindex $node 3] eq $name} {
      incr count
    }
  }
  return $count
}

proc nearest {x y names} {
  set best ""
  foreach name $names {
    lassign [dict get $::nodes $name] inst nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# SLICE PINS
# Each slice pin gets a buffer of its own beside the slice's west edge, fed from the nearest node of the
# west run. Its net stays open to later repairs, since the route stage puts an antenna diode on it. The
# buffer stands two widths inside the strip, so that it joins the strip's fence and is not pushed out.
set west_nodes [lmap name [dict keys $nodes] { expr {[regexp {_(corner|west_[0-9]+)$} $name] ? $name : [continue]} }]
set node_loads [dict map {name node} $nodes { children_of $name }]
set block_buffers {}
foreach iterm $block_pins {
  lassign [$iterm getAvgXY] found x y
  set node [nearest $west_x $y $west_nodes]
  set name scan_enable_[[$iterm getInst] getName]
  set x [expr {$slice_lx - $gap - 2 * [[$db findMaster $scan_enable_leaf_buffer] getWidth]}]
  set inst [place_buffer $scan_enable_leaf_buffer $name $x $y \
    [output_of [lindex [dict get $nodes $node] 0]]]
  $iterm connect [output_of $inst]
  lappend block_buffers $inst
  dict incr node_loads $node
}

# GROUPS
# Every flip-flop joins the nearest node below the root, and the pins of each node are cut into groups
# of nearly equal size by halving along the longer side, so that each group is compact.
proc split_points {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$x_span >= $y_span ? 0 : 1}] $points]
  set left [expr {$count / 2}]
  set cut [expr {round([llength $points] * $left / double($count))}]
  concat [split_points [lrange $sorted 0 $cut-1] $left] [split_points [lrange $sorted $cut end] [expr {$count - $left}]]
}

set spine_nodes [lrange [dict keys $nodes] 1 end]
set members {}
foreach iterm $flop_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend members [nearest $x $y $spine_nodes] [list $x $y $iterm]
}

# LOCAL TREES
# Below each node, levels of buffers at the middle of their groups, until the node can drive what is
# left beside its own loads on the spine. A point is {x y input}.
set leaf_count 0
set branch_count 0
set depth 0
dict for {name points} $members {
  set room [expr {$scan_enable_fanout - [dict get $node_loads $name]}]
  set level 0
  while {[llength $points] > $room} {
    set groups [split_points $points [expr {int(ceil([llength $points] / double($scan_enable_fanout)))}]]
    set next {}
    foreach group $groups {
      set x 0
      set y 0
      foreach point $group {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      if {$level == 0} {
        set inst [place_buffer $scan_enable_leaf_buffer scan_enable_leaf_$leaf_count $x $y NULL]
        incr leaf_count
      } else {
        set inst [place_buffer $scan_enable_branch_buffer scan_enable_branch_$branch_count $x $y NULL]
        incr branch_count
      }
      foreach point $group {
        [lindex $point 2] connect [output_of $inst]
      }
      lappend next [list $x $y [$inst findITerm A]]
    }
    set points $next
    incr level
  }
  foreach point $points {
    [lindex $point 2] connect [output_of [lindex [dict get $nodes $name] 0]]
  }
  dict set node_loads $name [expr {[dict get $node_loads $name] + [llength $points]}]
  set depth [expr {max($depth, $level)}]
}
puts "SCAN ENABLE [dict size $nodes] spine buffers, $branch_count branch buffers, $leaf_count leaf buffers,\
  [llength $block_buffers] for the slice pins, local trees up to $depth levels"

# KEPT AS BUILT
# Later repairs leave the tree alone, except the slice pins' own nets. The spine keeps to the upper
# layers, clear of the crowded lower layers under the north ports.
set tree_cells {}
set tree_nets [list [$port_net getName]]
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    lappend tree_cells [$inst getName]
    if {$inst ni $block_buffers} {
      lappend tree_nets [[output_of $inst] getName]
    }
  }
}
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets $tree_nets]
keep_to_layers $scan_enable_layers [get_nets [lmap {name node} $nodes { [output_of [lindex $node 0]] getName }]]
