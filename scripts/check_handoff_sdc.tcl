set folder $::env(FOLDER)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(SDC)
set label "SDC $level $mode $corner"

# STAND-ALONE TEXT
# Only SDC commands and object queries, every value a number or a braced name: no source, no variable,
# no expression and no procedure of the project's.
set commands {
  current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis set_timing_derate
  set_load set_driving_cell set_input_transition set_max_transition set_max_capacitance set_max_fanout
  set_disable_timing set_units
}
set queries {get_ports get_pins get_cells get_clocks get_nets list}
set file [open $sdc]
set text [regsub -all {\\\n\s*} [read $file] " "]
close $file
set text_failures 0
set number 0
foreach line [split $text "\n"] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set bare [regsub -all {\{[^\{\}]*\}} $line ""]
  set command [lindex [split $line] 0]
  set problem ""
  if {$command ni $commands} {
    set problem "command $command"
  } elseif {[string first "\$" $bare] >= 0 || [string first ";" $bare] >= 0} {
    set problem "a variable or a second command"
  } else {
    foreach {call query} [regexp -all -inline {\[\s*(\S+)} $bare] {
      if {$query ni $queries} {
        set problem "call of $query"
      }
    }
  }
  if {$problem ne ""} {
    puts "$label FAIL command $number: $problem"
    incr text_failures
  }
}

# LIBERTY AND NETLIST
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}
if {$level eq "vcat_sink"} {
  read_liberty $folder/vcat_slice_$corner.lib
}
read_verilog $folder/$level.v
if {![link_design -no_black_boxes $level]} {
  puts "$label FAIL the netlist does not link"
  exit 1
}

# CONSTRAINTS
# Every message while the SDC is read counts against it, and the wrapper script fails on each.
puts "$label read begin"
if {[catch {read_sdc $sdc} message]} {
  puts "$label FAIL read_sdc: $message"
  exit 1
}
puts "$label read end"

# UNCONSTRAINED ENDPOINTS
# Three kinds are not faults of the SDC. In func and bist the SDC cuts every path from scan_in, since
# scan_en is held low, so an endpoint that scan_in ports alone reach is unconstrained on purpose. An
# input that drives nothing has no path. check_setup also lists an endpoint whose only bound is a
# set_max_delay without a clock, such as a reset pin of the slice view fed from the reset ports, so an
# endpoint with a timed setup path counts as constrained.
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $setup_text - unconstrained
set listed 0
set expected 0
set bounded 0
set failures $text_failures
foreach text_line [split $setup_text "\n"] {
  set name [string trim $text_line]
  if {![string match "  *" $text_line] || $name eq ""} {
    continue
  }
  incr listed
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    set object $port
  } else {
    set object [get_pins -quiet $name]
  }
  if {![llength $object]} {
    puts "$label FAIL unconstrained endpoint $name is no port or pin"
    incr failures
    continue
  }
  if {[llength $port] && [get_property $port direction] eq "input"} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]
    if {![llength $loads]} {
      incr expected
      continue
    }
  }
  set setup_ends [find_timing_paths -to $object -path_delay max]
  if {[llength $setup_ends] && ![[lindex $setup_ends 0] is_unconstrained]} {
    incr bounded
    continue
  }
  if {$mode in {func bist}} {
    set starts [get_fanin -to $object -startpoints_only -flat -trace_arcs all]
    set scan_starts [lsearch -all -inline -glob [lmap start $starts { get_full_name $start }] scan_in*]
    if {[llength $starts] && [llength $scan_starts] == [llength $starts]} {
      incr expected
      continue
    }
  }
  puts "$label FAIL unconstrained endpoint $name"
  incr failures
}
if {$listed != $unconstrained} {
  puts "$label FAIL $unconstrained unconstrained endpoints counted but $listed listed"
  incr failures
}
puts "$label unconstrained $unconstrained, expected $expected, bounded by a path delay $bounded"
if {$failures} {
  puts "$label FAIL $failures"
  exit 1
}
puts "$label done"
