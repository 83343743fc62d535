# TRUNK GEOMETRY
# The trunk runs down the middle of the west strip, along the north strip and down the middle of the
# east strip, clear of the slices, which close every layer that the top routes on.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set stack [lmap name $slices { [$block findInst $name] getBBox }]
set slice_lx [[lindex $stack 0] xMin]
set slice_ux [[lindex $stack 0] xMax]
set stack_uy [tcl::mathfunc::max {*}[lmap box $stack { $box yMax }]]
set gap [expr {round($strip_gap * $dbu)}]
set pitch [expr {round($trunk_pitch * $dbu)}]
set west_x [expr {([$core xMin] + $slice_lx - $gap) / 2}]
set east_x [expr {($slice_ux + $gap + [$core xMax]) / 2}]
set north_y [expr {$stack_uy + $gap + round($trunk_north_offset * $dbu)}]

set slice_pins {}
foreach name $slices {
  set iterm [[$block findInst $name] findITerm $trunk_clock]
  lassign [$iterm getAvgXY] found x y
  dict set slice_pins $name [list $iterm $x $y]
}
set bottom_y [tcl::mathfunc::min {*}[lmap {name pin} $slice_pins { lindex $pin 2 }]]

# Each buffer's output net is named after it with a suffix, since Verilog gives a cell and a net in one
# module separate names.
proc place_buffer {master name x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $inst
}

proc output_of {inst} {
  [$inst findITerm X] getNet
}

# TRUNK
# Each node is {instance x y parent}, in order from the root. The root stands under the clock port.
set clock_net [[$block findBTerm $trunk_clock] getNet]
set sinks [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set port_x [[[$block findBTerm $trunk_clock] getBBox] xMin]
set root_y [expr {[$core yMax] - round(10 * $dbu)}]
set root [place_buffer $trunk_buffer clock_trunk_root $port_x $root_y $clock_net]
set nodes [dict create clock_trunk_root [list $root $port_x $root_y ""]]

proc add_node {name x y parent} {
  global nodes trunk_buffer
  set inst [place_buffer $trunk_buffer $name $x $y [output_of [lindex [dict get $nodes $parent] 0]]]
  dict set nodes $name [list $inst $x $y $parent]
}

set parent clock_trunk_root
set k 0
for {set y $north_y} {$y >= $bottom_y - $pitch / 2} {incr y -$pitch} {
  add_node clock_trunk_west_$k $west_x $y $parent
  set parent clock_trunk_west_$k
  incr k
}

set parent clock_trunk_west_0
set k 1
for {set x [expr {$west_x + $pitch}]} {$x < $east_x + $pitch / 2} {incr x $pitch} {
  add_node clock_trunk_north_$k [expr {min($x, $east_x)}] $north_y $parent
  set parent clock_trunk_north_$k
  incr k
}

set k 1
for {set y [expr {$north_y - $pitch}]} {$y >= $bottom_y - $pitch / 2} {incr y -$pitch} {
  add_node clock_trunk_east_$k $east_x $y $parent
  set parent clock_trunk_east_$k
  incr k
}

# TAPS
# Every register moves to a tap buffer at its nearest node, and each slice's clock pin gets a tap of its
# own beside its west edge, fed from the nearest node of the west trunk.
proc nearest {x y names} {
  set best ""
  foreach name $names {
    lassign [dict get $::nodes $name] inst nx ny
    set distance [expr {hypot($nx - $x, $ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

set trunk_nodes [lrange [dict keys $nodes] 1 end]
set members {}
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  dict lappend members [nearest $x $y $trunk_nodes] $iterm
}

set groups {}
dict for {node pins} $members {
  lassign [dict get $nodes $node] inst x y
  set name [string map {clock_trunk clock_tap} $node]
  set tap [place_buffer $tap_buffer $name $x [expr {$y + round(5 * $dbu)}] [output_of $inst]]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect [output_of $tap]
  }
  dict set groups $name [list $tap $node [lmap iterm $pins { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]]
}

set west_nodes [lmap name $trunk_nodes { expr {[string match clock_trunk_west_* $name] ? $name : [continue]} }]
dict for {name pin} $slice_pins {
  lassign $pin iterm x y
  set node [nearest $west_x $y $west_nodes]
  set tap [place_buffer $tap_buffer clock_tap_$name [expr {$slice_lx - $gap / 2}] $y [output_of [lindex [dict get $nodes $node] 0]]]
  $iterm disconnect
  $iterm connect [output_of $tap]
  dict set groups clock_tap_$name [list $tap $node [list [get_pins $name/$trunk_clock]]]
}
puts "TRUNK [dict size $nodes] trunk buffers, [dict size $groups] taps"

# The trunk keeps to the thick upper layers, and its cells are legalized before the trees are built
# on them.
keep_to_layers $trunk_layers [get_nets [lmap {name node} $nodes { [output_of [lindex $node 0]] getName }]]
join_fences
detailed_placement

# LOCAL TREES
# Only the taps' nets and the APB clock get trees, so the trunk stays as placed.
set tree_nets [lmap {name group} $groups {
  expr {[string match clock_tap_u_slice* $name] ? [continue] : [[output_of [lindex $group 0]] getName]}
}]
# A free clock's port drives a root buffer beside it. The port's driver alone gave the tree's first
# large inverter 146 ps of slew at the slow corner.
foreach clock $free_clocks {
  set net [[$block findBTerm $clock] getNet]
  set box [[$block findBTerm $clock] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - round(10 * $dbu), [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - round(10 * $dbu), [$box yMin]))}]
  set root [place_buffer $tap_buffer clock_root_$clock $x $y $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
      $iterm disconnect
      $iterm connect [output_of $root]
    }
  }
  lappend tree_nets [[output_of $root] getName]
}

# The tree builder puts no cell inside a fence whose group it is not in. The leaves of the stations'
# and output buffers' registers then stood outside their fences, up to 340 um away, and a lone
# sg13g2_inv_1 there gave u_in_station3.port_ready 281 ps of clock slew at the typical corner in the
# layout of commit ef95324. The fences are lifted while the trees are built and set again after, so
# that each leaf stands beside its registers and joins their group.
set fences {}
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  lappend fences [list [$region getName] [$region getRegionType] $boxes [$region getRegionInsts]]
  odb::dbRegion_destroy $region
}
build_clock_tree -clk_nets $tree_nets -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance
foreach fence $fences {
  lassign $fence name type boxes members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  foreach inst $members {
    $region addInst $inst
  }
}
set_propagated_clock [all_clocks]
join_fences
detailed_placement
estimate_parasitics -placement

# SLICE LATENCY
# A slice's registers are clocked that much after its clock pin. The strips' registers are balanced
# that much and the lag later, since their pad buffers speed up more than the slice's tree at the
# fast corner, and the slices' budgets then leave hold and setup room at both corners.
set slice_latency [expr {[view_latency $view_library] + $strip_clock_lag}]
puts "TRUNK slice latency from the view $slice_latency ns, with the strips' lag"

proc latency_of {group} {
  lassign [dict get $::groups $group] tap node pins
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set latency [expr {$total / [llength $pins]}]
  if {[string match clock_tap_u_slice* $group]} {
    set latency [expr {$latency + $::slice_latency}]
  }
  return $latency
}

proc arrival_at {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Buffers go in front of the pin until the clock reaches it later by the amount, to within half a buffer.
set pads 0
proc pad {pin amount x y} {
  set start [arrival_at $pin]
  set step 0.0
  while {[arrival_at $pin] - $start < $amount - $step / 2} {
    set before [arrival_at $pin]
    set location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    insert_buffer -buffer_cell $::pad_buffer -load_pins [get_pins $pin] -location $location \
      -buffer_name clock_pad_$::pads -net_name clock_pad_net_$::pads
    incr ::pads
    estimate_parasitics -global_routing
    set step [expr {[arrival_at $pin] - $before}]
  }
}

# The trunk's long runs are judged on their global routes, which the placement estimate misses by up
# to a nanosecond.
# The estimates from here on follow the extraction rules, so that the balance sees the coupling
# beside the trunk. The routed extraction gave the trunk's long nets 16 to 75% more wire capacitance
# than the platform's layer values alone, and the end of the west run came 0.24 ns later once routed.
estimate_from_rules $platform/rcx_patterns.rules
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# These routes only time the trunk, so a corner left over capacity here does not stop the stage; the
# global route stage routes the whole top again and fails on any overflow.
proc route_clocks {} {
  join_fences
  detailed_placement
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
}

# CLOCK SLEW
# Sign-off holds every clock pin to its slew limit at the typical corner, and the tree is built to
# meet it at the slow corner, before the balance. Where a clock pin is over the aim its driver is
# sized up a step. A driver that is already the largest cell gets a copy beside it, on the same
# input, which takes the farther half of its loads, so the depth of the tree stays as it is.
proc clock_pin_slews {} {
  set slews {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      lappend slews [list $slew $iterm]
    }
  }
  lsort -real -decreasing -index 0 $slews
}

proc split_clock_net {driver name} {
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  lassign [$driver getLocation] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
  }
  set loads [lsort -integer -index 1 $loads]
  set moved [lrange $loads [expr {[llength $loads] / 2}] end]
  set x [expr {round([tcl::mathop::+ {*}[lmap load $moved { lindex $load 2 }]] / double([llength $moved]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $moved { lindex $load 3 }]] / double([llength $moved]))}]
  set copy [odb::dbInst_create $::block [$driver getMaster] $name]
  $copy setLocation [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set copy_net [odb::dbNet_create $::block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
  foreach load $moved {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
}

route_clocks
set sized 0
set copies 0
foreach round {1 2 3 4} {
  set drivers {}
  foreach entry [clock_pin_slews] {
    lassign $entry slew iterm
    if {$slew <= $clock_slew_aim} {
      break
    }
    set output [[$iterm getNet] getFirstOutput]
    if {$output eq "NULL"} {
      continue
    }
    set driver [$output getInst]
    if {[regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$driver getMaster] getName] - kind size]
        && ![string match clock_trunk_* [$driver getName]]} {
      dict set drivers [$driver getName] [expr {$size < 16 ? "${kind}_[expr {$size * 2}]" : "copy"}]
    }
  }
  if {![dict size $drivers]} {
    break
  }
  dict for {name cell} $drivers {
    puts "CLOCK SLEW round $round: $name to $cell"
    if {$cell eq "copy"} {
      split_clock_net [$block findInst $name] clock_copy_$copies
      incr copies
    } else {
      replace_cell [get_cells $name] $cell
      incr sized
    }
  }
  route_clocks
}
puts "CLOCK SLEW $sized cells sized up, $copies copied"

# BALANCE
# Every group is brought to the latest. Delay that a whole branch needs goes in once at its node, and the
# rest at each tap. A second round mends what legalizing and the new routes moved. The slew repair
# left the routes current.
set latencies [dict map {name group} $groups { latency_of $name }]
set target [tcl::mathfunc::max {*}[dict values $latencies]]
set need [dict map {name node} $nodes { expr {1e9} }]
dict for {name latency} $latencies {
  set node [lindex [dict get $groups $name] 1]
  while {$node ne ""} {
    dict set need $node [expr {min([dict get $need $node], $target - $latency)}]
    set node [lindex [dict get $nodes $node] 3]
  }
}
dict for {name node} $nodes {
  lassign $node inst x y parent
  if {$parent eq ""} {
    continue
  }
  set amount [expr {[dict get $need $name] - [dict get $need $parent]}]
  if {$amount > $balance_tolerance} {
    pad "$name/A" $amount $x $y
  }
}

foreach round {1 2} {
  set latencies [dict map {name group} $groups { latency_of $name }]
  set target [tcl::mathfunc::max {*}[dict values $latencies]]
  dict for {name latency} $latencies {
    set amount [expr {$target - $latency}]
    if {$amount > $balance_tolerance} {
      lassign [dict get $groups $name] tap
      lassign [$tap getLocation] x y
      pad "$name/A" $amount $x $y
    }
  }
  route_clocks
}

# The trunk, taps and pads are fixed from here on, and repair leaves them as built. Their places are
# left to the legalizer: held in place, they left the top's global route over capacity where the
# north strip meets the west strip.
set built {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|tap|pad)_} [$inst getName]]} {
    lappend built [$inst getName]
  }
}
set_dont_touch [get_cells $built]

set latencies [dict map {name group} $groups { latency_of $name }]
dict for {name latency} $latencies {
  puts [format "TRUNK %-26s %5d sinks, latency %.2f ns" $name [llength [lindex [dict get $groups $name] 2]] $latency]
}
puts [format "TRUNK groups %.2f to %.2f ns at the slow corner, %d pad buffers" \
  [tcl::mathfunc::min {*}[dict values $latencies]] [tcl::mathfunc::max {*}[dict values $latencies]] $pads]

# SLEW CHECK
# The balance adds only single loads, so the slews that the repair left are checked once more.
set slews [clock_pin_slews]
set over [lmap entry $slews { expr {[lindex $entry 0] > $clock_slew_limit ? $entry : [break]} }]
lassign [lindex $slews 0] worst iterm
puts [format "CLOCK SLEW worst %.3f ns at %s/%s, %d of %d pins over %.3f ns" $worst \
  [[$iterm getInst] getName] [[$iterm getMTerm] getName] [llength $over] [llength $slews] $clock_slew_limit]
foreach entry $over {
  lassign $entry slew iterm
  puts [format "CLOCK SLEW over %.3f ns at %s/%s on %s" $slew [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
}
if {[llength $over]} {
  error "clock slew over [format %.3f $clock_slew_limit] ns at [llength $over] pins"
}
