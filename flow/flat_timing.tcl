set mode $::env(MODE)
set corner $::env(CORNER)
set build $::env(BUILD)
set_thread_count $::env(THREADS)
set start [clock seconds]

# LIBERTY
# One corner per session, since a session with several corners mixes their clock latencies.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}

# NETLISTS
# The slices come from their own netlist, not from their timing view. Fill cells and antenna diodes
# link to their Liberty cells, which have no function and only load the nets.
read_verilog build/vcat_slice/final.v
read_verilog $build/final.v
if {![link_design -no_black_boxes vcat_sink]} {
  error "a cell of the netlists is in no Liberty file"
}

# PARASITICS
proc unannotated {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found ([0-9]+) unannotated} $text - whole] || ![regexp {Found ([0-9]+) partially} $text - partial]} {
    error "no parasitic annotation count in: $text"
  }
  return [list $whole $partial]
}

# The flow's own SPEFs unless others are named, such as sign-off's extraction of each level.
set top_spef $build/final_$corner.spef
set slice_spef build/vcat_slice/views/vcat_slice_$corner.spef
if {[info exists ::env(TOP_SPEF)]} {
  set top_spef $::env(TOP_SPEF)
}
if {[info exists ::env(SLICE_SPEF)]} {
  set slice_spef $::env(SLICE_SPEF)
}

set failures {}
set spefs [list vcat_sink $top_spef]
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  lappend spefs $slice $slice_spef
}
set spef_lines {}
set slice_drivers {}
lassign [unannotated] before
foreach {path spef} $spefs {
  if {$path eq "vcat_sink"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  lassign [unannotated] after
  set drivers [expr {$before - $after}]
  set before $after
  lappend spef_lines "FLAT $mode $corner spef $path $spef drivers $drivers"
  if {$drivers <= 0} {
    lappend failures "$spef annotated no driver of $path"
  }
  if {$path ne "vcat_sink"} {
    lappend slice_drivers $drivers
  }
}
# The four slices share one netlist and one SPEF, so each must annotate the same number of drivers.
if {[llength [lsort -unique $slice_drivers]] != 1} {
  lappend failures "the slice SPEF annotated $slice_drivers drivers in the four slices"
}
# A driver whose net has no load, such as an input port that the logic never reads, gets no
# parasitics from sign-off's extraction. It loads nothing and times nothing, so it is counted apart.
proc driver_loads {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    set net [get_nets -quiet -of_objects $port]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  if {![llength $net]} {
    return 0
  }
  set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  return [expr {$ends - 1}]
}

lassign [unannotated] whole partial
set unloaded {}
if {$whole} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set section none
  foreach text_line [split $text "\n"] {
    set name [string trim $text_line]
    if {[regexp {^Found [0-9]+ unannotated} $name]} {
      set section whole
    } elseif {[regexp {^Found [0-9]+ partially} $name]} {
      set section partial
    } elseif {$name ne "" && $section eq "whole"} {
      if {[driver_loads $name] == 0} {
        lappend unloaded $name
      } else {
        lappend spef_lines "FLAT $mode $corner spef without parasitics $name"
      }
    } elseif {$name ne ""} {
      lappend spef_lines "FLAT $mode $corner spef partial $name"
    }
  }
}
set loaded [expr {$whole - [llength $unloaded]}]
lappend spef_lines "FLAT $mode $corner spef unannotated $loaded partial $partial"
lappend spef_lines "FLAT $mode $corner spef unloaded [llength $unloaded] [join $unloaded " "]"
if {$loaded || $partial} {
  lappend failures "$loaded drivers without parasitics and $partial with only part of them"
}

# CONSTRAINTS
# The port delays count from the mean clock arrival at the registers once the tree flag is set, and
# the same flag has every clock propagated.
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/vcat_sink_$mode.sdc"}]
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend failures "clock [get_name $clock] is ideal"
  }
}

# SLACK
# Both setup and hold are checked in every session.
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set line [format "FLAT %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $mode $corner $setup_wns $setup_tns $hold_wns]
puts $line
puts [join $spef_lines "\n"]
foreach {check slack} [list setup $setup_wns hold $hold_wns] {
  if {$slack < 0} {
    lappend failures [format "%s slack %.3f" $check $slack]
  } elseif {$slack > 1e6} {
    lappend failures "no $check path is timed"
  }
}

# UNCONSTRAINED ENDPOINTS
# Three kinds are expected. In func and bist, scan_en = 0 leaves each chain's first scan-data pin with
# no timed path from its scan_in port. The APB inputs that the block ignores (PENABLE is implied by
# the access phase, PPROT is not decoded) drive nothing. In shift the core reset's view on pclk
# passes the port through, so the first stage of the APB block's synchronizer of that view sees only
# core_rst_n, which has no input delay and is timed by its set_max_delay alone. Sign-off's own
# constrained check counts that bound, and this session lists the pin as unconstrained.
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $setup_text - unconstrained
set unexpected {}
set listed 0
foreach text [split $setup_text "\n"] {
  set name [string trim $text]
  if {![string match "  *" $text] || $name eq ""} {
    continue
  }
  incr listed
  if {$mode ne "shift" && [string match */SCD $name]} {
    continue
  }
  if {$name in {apb_penable apb_pprot[0] apb_pprot[1] apb_pprot[2]}} {
    continue
  }
  if {$mode eq "shift" && [string match {u_apb_regs.u_core_running_sync.meta*/D} $name]} {
    continue
  }
  lappend unexpected $name
}
puts "FLAT $mode $corner unconstrained $unconstrained, unexpected [llength $unexpected]"
if {$listed != $unconstrained} {
  lappend failures "$unconstrained unconstrained endpoints counted but $listed listed"
}
if {[llength $unexpected]} {
  lappend failures "[llength $unexpected] unexpected unconstrained endpoints: [lrange $unexpected 0 9]"
}

# REPORT
set reports [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "$build/flat"}]
file mkdir $reports
set report $reports/${mode}_$corner.rpt
set out [open $report w]
puts $out $line
puts $out [join $spef_lines "\n"]
puts $out ""
close $out
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $report
check_setup -verbose >> $report

# VERDICT
set out [open $report a]
puts $out "FLAT $mode $corner time [expr {[clock seconds] - $start}] s"
foreach failure $failures {
  puts "FLAT FAIL $mode $corner $failure"
  puts $out "FLAT FAIL $mode $corner $failure"
}
if {[llength $failures]} {
  close $out
  exit 1
}
puts "FLAT PASS $mode $corner"
puts $out "FLAT PASS $mode $corner"
close $out
