# Usage: MODE=func, bist or shift and CORNER=slow or fast, with CHECK_DIR for the report and
# SLICE_LATENCY from flow/budgets_latency.tcl; BUDGETS names another budgets file, and STAGE a
# database before the final one.
set mode $::env(MODE)
set corner $::env(CORNER)
set ::env(CORNERS) $corner
source flow/load.tcl
set start [clock seconds]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# SLICE BUDGETS
# The budgets file is read apart, so that its names can't meet the top's SDC variables.
set budgets_file [expr {[info exists ::env(BUDGETS)] ? $::env(BUDGETS) : "constraints/vcat_slice_budgets.tcl"}]
set budgets_reader [interp create -safe]
$budgets_reader invokehidden source $budgets_file
set port_lists {}
foreach {list budget_name} [$budgets_reader eval {set port_budgets}] {
  dict set port_lists $list [list [$budgets_reader eval [list set $list]] [$budgets_reader eval [list set $budget_name]]]
}
set reset_release_budget [$budgets_reader eval {set reset_release_budget}]
set test_budget [$budgets_reader eval {set test_budget}]
set input_min_delay [$budgets_reader eval {set input_min_delay}]
set scan_lists {scan_inputs scan_outputs}
set reset_list reset_input
interp delete $budgets_reader

# The slice's own uncertainty, which its output constraints already take off the cycle
set slice_sdc [open constraints/vcat_slice_$mode.sdc]
set slice_text [read $slice_sdc]
close $slice_sdc
if {![regexp {set_clock_uncertainty -setup ([0-9.]+)} $slice_text - setup_uncertainty]
    || ![regexp {set_clock_uncertainty -hold ([0-9.]+)} $slice_text - hold_uncertainty]} {
  error "no setup and hold uncertainty in constraints/vcat_slice_$mode.sdc"
}

# SLICE LATENCY
# The slice's own session gives the mean latency from its clock port to its registers, at the slew of
# its port's driver. The view's max_clock_tree_path, which runs to the latest register, then moves
# that mean to the slew that the top gives the pin.
set latency_file $::env(SLICE_LATENCY)
set latency_channel [open $latency_file]
set latency_text [read $latency_channel]
close $latency_channel
if {![regexp "^LATENCY $mode $corner (\\S+) slew (\\S+)" $latency_text - slice_latency slice_slew]
    || ![string is double -strict $slice_latency] || ![string is double -strict $slice_slew]} {
  error "no latency in $latency_file"
}
set view_library build/vcat_slice/views/vcat_slice_$corner.lib
set view [open $view_library]
set view_text [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(([A-Za-z0-9_]+)\)\s*\{\s*values\("([^"]+)"} $view_text - template values]} {
  error "no max_clock_tree_path table in $view_library"
}
set template_pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"} $template]
if {![regexp $template_pattern $view_text - slews]} {
  error "no slews for template $template in $view_library"
}
set values [split $values ,]
set slews [split $slews ,]
if {[llength $values] != [llength $slews] || [llength $values] < 2} {
  error "max_clock_tree_path in $view_library has [llength $values] values for [llength $slews] slews"
}
proc view_latency_at {slew} {
  set last [expr {[llength $::slews] - 2}]
  for {set index 0} {$index < $last && $slew > [lindex $::slews [expr {$index + 1}]]} {incr index} {}
  lassign [lrange $::slews $index $index+1] slew0 slew1
  lassign [lrange $::values $index $index+1] value0 value1
  return [expr {$value0 + ($value1 - $value0) * ($slew - $slew0) / ($slew1 - $slew0)}]
}

# TOP
# A stage before the final one is read with its global routes, to judge a floorplan early.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/vcat_sink_$mode.sdc
if {$stage eq "final"} {
  read_spef $build/final_$corner.spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
}
if {![info exists ::reset_bound]} {
  error "constraints/vcat_sink_$mode.sdc sets no reset_bound"
}
set top_reset_bound $::reset_bound
set period [get_property [get_clocks core_clk] period]

# PIN VALUES
# A pin property is a number, or INF and -INF where no path reaches the pin.
proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {$value in {INF -INF}} {
    return ""
  }
  if {![string is double -strict $value]} {
    error "[get_full_name $pin] $property reads '$value'"
  }
  return $value
}

proc extreme {function values} {
  set values [lsearch -all -inline -not -exact $values ""]
  expr {[llength $values] ? [tcl::mathfunc::$function {*}$values] : ""}
}

# Required time at a pin, from the arrival and the slack of each transition
proc pin_required {pin side} {
  set required {}
  foreach edge {rise fall} {
    set arrival [pin_value $pin arrival_${side}_$edge]
    set slack [pin_value $pin slack_${side}_$edge]
    if {$arrival ne "" && $slack ne ""} {
      lappend required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    }
  }
  extreme [expr {$side eq "max" ? "min" : "max"}] $required
}

# PORT LISTS
# Every pattern must match a pin of the view, and no pin may keep two budgets.
set failures {}
set pin_names [lsort -dictionary [lmap pin [get_pins -of_objects [get_cells u_slice0]] { get_property $pin lib_pin_name }]]
set budget_of {}
dict for {list entry} $port_lists {
  lassign $entry patterns budget
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob $pin_names $pattern]
    if {![llength $matched]} {
      lappend failures "$list pattern $pattern matches no pin of the slice"
    }
    foreach name $matched {
      if {[dict exists $budget_of $name] && [lindex [dict get $budget_of $name] 0] ne $list} {
        lappend failures "$name is in both [lindex [dict get $budget_of $name] 0] and $list"
      }
      dict set budget_of $name [list $list $budget]
    }
  }
}

# PINS
# Setup at the slow corner and hold at the fast one, from the slice's mean register clock (the clock
# arrival at its core_clk pin, midway between early and late, plus the slice's latency). In setup an
# input uses its latest arrival less that reference, and an output uses
# period + reference - setup uncertainty - required time at the pin,
# since the slice's set_output_delay -max takes the budget and its uncertainty off the same cycle. In
# hold an input's earliest arrival must not come before the reference, and an output's required time
# less the hold uncertainty must not come after it, as set_output_delay -min 0 assumes.
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set lines {}
set untimed {}
set over 0
set worst {}
foreach slice $slices {
  set clock_pin [get_pins $slice/core_clk]
  set clock_late [pin_value $clock_pin arrival_max_rise]
  set clock_early [pin_value $clock_pin arrival_min_rise]
  set clock_slew [pin_value $clock_pin slew_max_rise]
  if {$clock_late eq "" || $clock_early eq "" || $clock_slew eq ""} {
    lappend failures "$slice/core_clk has no clock arrival"
    continue
  }
  set latency [expr {$slice_latency + [view_latency_at $clock_slew] - [view_latency_at $slice_slew]}]
  set reference [expr {($clock_late + $clock_early) / 2 + $latency}]
  lappend lines [format "BUDGET %s %s %s reference %.3f clock %.3f latency %.3f slew %.3f" \
    $mode $corner $slice $reference [expr {($clock_late + $clock_early) / 2}] $latency $clock_slew]

  foreach name $pin_names {
    set pin [get_pins $slice/$name]
    set direction [get_property $pin direction]
    if {$name eq "core_clk"} {
      continue
    }
    set held [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
    if {![dict exists $budget_of $name]} {
      if {$held} {
        dict lappend untimed "held, no budget" $slice/$name
      } else {
        lappend failures "$slice/$name has no budget and is not held"
      }
      continue
    }
    lassign [dict get $budget_of $name] list budget

    # The reset release is unclocked. Its arrival counts from the top's port, and the slice's own
    # bound to its synchronizer must fit in what the top's bound leaves.
    if {$list eq $reset_list} {
      if {$check eq "hold"} {
        dict lappend untimed "asynchronous, no hold check" $slice/$name
        continue
      }
      set arrival [extreme max [list [pin_value $pin arrival_max_rise] [pin_value $pin arrival_max_fall]]]
      if {$arrival eq ""} {
        lappend failures "$slice/$name has no arrival from the reset port"
        continue
      }
      set slice_bound [expr {$mode eq "shift" ? $test_budget : $reset_release_budget}]
      set budget [expr {$top_reset_bound - $slice_bound}]
      set used $arrival
      set margin [expr {$budget - $used}]
      set line [format "BUDGET %s %s %s %s reset release %.3f budget %.3f margin %.3f" \
        $mode $corner $slice $name $used $budget $margin]
      puts $line
      lappend lines $line
      if {$margin < 0} {
        incr over
        lappend lines "BUDGET OVER $mode $corner $slice $name reset"
      }
      continue
    }

    if {$direction eq "input" && $check eq "setup"} {
      set arrival [extreme max [list [pin_value $pin arrival_max_rise] [pin_value $pin arrival_max_fall]]]
      set used [expr {$arrival eq "" ? "" : $arrival - $reference}]
    } elseif {$direction eq "input"} {
      set arrival [extreme min [list [pin_value $pin arrival_min_rise] [pin_value $pin arrival_min_fall]]]
      set used [expr {$arrival eq "" ? "" : $arrival - $reference}]
      set budget [expr {$list in $scan_lists || $list eq "scan_enable" ? 0.0 : $input_min_delay}]
    } elseif {$check eq "setup"} {
      set required [pin_required $pin max]
      set used [expr {$required eq "" ? "" : $period + $reference - $setup_uncertainty - $required}]
    } else {
      set required [pin_required $pin min]
      set used [expr {$required eq "" ? "" : $reference + $hold_uncertainty - $required}]
      set budget 0.0
    }

    # The slice's SDC cuts its scan ports in func and bist, and a pin held by case analysis or a tie
    # has no path.
    if {$used eq ""} {
      if {$held} {
        dict lappend untimed "held constant" $slice/$name
      } elseif {$mode in {func bist} && $list in $scan_lists} {
        dict lappend untimed "scan port, cut in $mode" $slice/$name
      } else {
        lappend failures "$slice/$name has a budget but no timed path"
      }
      continue
    }
    set margin [expr {$check eq "setup" ? $budget - $used : $used - $budget}]
    lappend lines [format "BUDGET %s %s %s %s %s %s %.3f budget %.3f margin %.3f" \
      $mode $corner $slice $name $direction $check $used $budget $margin]
    if {$margin < 0} {
      incr over
      lappend lines "BUDGET OVER $mode $corner $slice $name $check"
    }
    if {![dict exists $worst $slice] || $margin < [lindex [dict get $worst $slice] 3]} {
      dict set worst $slice [list $name $used $budget $margin]
    }
  }
}

# REPORT
file mkdir $::env(CHECK_DIR)
set out [open $::env(CHECK_DIR)/${mode}_$corner.rpt w]
puts $out [join $lines "\n"]
dict for {reason names} $untimed {
  puts $out "BUDGET $mode $corner untimed [llength $names] $reason: [join $names { }]"
  puts "BUDGET $mode $corner untimed [llength $names] $reason"
}
foreach slice $slices {
  if {![dict exists $worst $slice]} {
    lappend failures "$slice has no timed pin"
    continue
  }
  lassign [dict get $worst $slice] name used budget margin
  set line [format "WORST %s %s %s %s %s used %.3f budget %.3f margin %.3f" $mode $corner $slice $check $name $used $budget $margin]
  puts $line
  puts $out $line
}
puts $out "BUDGET $mode $corner time [expr {[clock seconds] - $start}] s"
foreach failure $failures {
  puts "BUDGET ERROR $mode $corner $failure"
  puts $out "BUDGET ERROR $mode $corner $failure"
}
if {[llength $failures]} {
  puts $out "BUDGETS $mode $corner ERROR"
  close $out
  exit 1
}
set verdict [expr {$over ? "FAIL: $over pins over" : "PASS"}]
puts "BUDGETS $mode $corner $verdict"
puts $out "BUDGETS $mode $corner $verdict"
close $out
