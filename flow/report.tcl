# Usage: STAGE=place, cts, groute or route and MODE=func, bist or shift. Times that stage's database
# in that mode, setup at the slow corner and hold at the fast one.
set mode $::env(MODE)
set stage $::env(STAGE)
source flow/load.tcl
read_db $build/$stage.odb
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/${design}_$mode.sdc
source $platform/setRC.tcl
if {$stage in {route eco eco_scan}} {
  extract_layout
} elseif {$stage eq "groute"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
file mkdir $build/reports
set report $build/reports/${stage}_$mode.rpt

# The worst slack over the path groups that the command prints.
proc slack_of {command} {
  with_output_to_variable text $command
  set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+(?=\s+slack)} $text]
  if {![llength $slacks]} {
    return "none"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# SUMMARY
set setup_wns [slack_of {report_checks -path_delay max -scenes slow -group_path_count 1}]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [slack_of {report_checks -path_delay min -scenes fast -group_path_count 1}]
set slow_hold [slack_of {report_checks -path_delay min -scenes slow -group_path_count 1}]
set line [format "REPORT %s %s %s setup_wns %s setup_tns %.3f hold_wns_fast %s hold_wns_slow %s" \
  $design $stage $mode $setup_wns [sta::time_sta_ui $setup_tns] $hold_wns $slow_hold]

# SRAM PATHS
# Per macro: its clock lead over its capture registers, the read path into them, and setup and hold at
# its inputs. The line takes the worst of each type.
set sram_report {}
set block [ord::get_db_block]
foreach macro $sram_macros {
  set worst [dict create lead {} read {} setup {} hold_fast {} hold_slow {}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro} {
      continue
    }
    set name [$inst getName]
    set captures {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {[[$sink getMTerm] getName] eq "D"} {
          lappend captures [get_pins "[[$sink getInst] getName]/CLK"]
        }
      }
    }
    set macro_clock [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set total 0.0
    foreach pin $captures {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set capture_clock [expr {$total / max(1, [llength $captures])}]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name !~ *CLK"]
    set figures [dict create \
      lead [format %.2f [expr {$capture_clock - $macro_clock}]] \
      read [slack_of [list report_checks -path_delay max -scenes slow -through $outputs]] \
      setup [slack_of [list report_checks -path_delay max -scenes slow -to $inputs]] \
      hold_fast [slack_of [list report_checks -path_delay min -scenes fast -to $inputs]] \
      hold_slow [slack_of [list report_checks -path_delay min -scenes slow -to $inputs]]]
    lappend sram_report [format "%-22s %-32s %7.2f %7.2f %6s %7s %7s %9s %9s" $name $macro $macro_clock $capture_clock \
      {*}[lmap key {lead read setup hold_fast hold_slow} { dict get $figures $key }]]
    dict for {key value} $figures {
      if {$value ne "none"} {
        dict lappend worst $key $value
      }
    }
  }
  dict for {key values} $worst {
    if {[llength $values]} {
      append line " ${key}_$macro [tcl::mathfunc::min {*}$values]"
    }
  }
}

# CLOCK LATENCY
# Insertion delay at the register clock pins, late at the slow corner and early at the fast one, with
# the spread as skew. A hardened block's registers count from its clock pin plus its view's latency.
set block_latency {}
foreach hard $hard_blocks {
  dict set block_latency $hard [list [view_latency build/$hard/views/${hard}_slow.lib] [view_latency build/$hard/views/${hard}_fast.lib]]
}
set late {}
set early {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property $pin instance]
  set master [get_property $cell ref_name]
  set clocks [get_property $pin clocks]
  if {[string match "RM_IHPSG13_2P_*" $master] || ![llength $clocks]} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  lassign [expr {[dict exists $block_latency $master] ? [dict get $block_latency $master] : {0.0 0.0}}] inside_slow inside_fast
  dict lappend late $clock [expr {[get_property $pin arrival_max_rise] + $inside_slow}]
  dict lappend early $clock [expr {[get_property $pin arrival_min_rise] + $inside_fast}]
}
foreach clock [lsort [dict keys $late]] {
  set late_min [tcl::mathfunc::min {*}[dict get $late $clock]]
  set late_max [tcl::mathfunc::max {*}[dict get $late $clock]]
  set early_min [tcl::mathfunc::min {*}[dict get $early $clock]]
  set early_max [tcl::mathfunc::max {*}[dict get $early $clock]]
  append line [format " latency_slow_%s %.2f-%.2f skew_slow_%s %.2f latency_fast_%s %.2f-%.2f skew_fast_%s %.2f" \
    $clock $late_min $late_max $clock [expr {$late_max - $late_min}] $clock $early_min $early_max $clock [expr {$early_max - $early_min}]]
}
puts $line

# DETAIL
set out [open $report w]
puts $out $line
if {[llength $sram_report]} {
  puts $out ""
  puts $out [format "%-22s %-32s %7s %7s %6s %7s %7s %9s %9s" macro type clock capture lead read setup hold_fast hold_slow]
  puts $out [join $sram_report "\n"]
  puts $out ""
}
close $out
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report
report_checks -path_delay min -scenes slow -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
