# Usage: STAGE=place, cts or groute and MODE=func, bist or shift. Times that stage's database in that mode,
# setup at the slow corner and hold at the fast one.
set mode $::env(MODE)
set stage $::env(STAGE)
source flow/load.tcl
read_db $build/$stage.odb
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/${design}_$mode.sdc
source $platform/setRC.tcl
if {$stage eq "groute"} {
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

# SRAM READ PATHS
foreach macro $sram_macros {
  set cells [get_cells -quiet -filter "ref_name == $macro" *]
  if {![llength $cells]} {
    continue
  }
  set outputs [get_pins -of_objects $cells -filter "direction == output"]
  append line " read_$macro [slack_of [list report_checks -path_delay max -scenes slow -through $outputs]]"
}
puts $line

# DETAIL
set out [open $report w]
puts $out $line
close $out
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report
report_checks -path_delay min -scenes slow -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
