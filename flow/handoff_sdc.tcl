# Usage: MODE=func, bist or shift and CORNER=slow, typ or fast. Writes the level's constraints of that
# mode back out as the layout tool resolved them on the final layout, for a hand-off SDC that stands alone.
set mode $::env(MODE)
set corner $::env(CORNER)
set ::env(CORNERS) $corner
source flow/load.tcl
read_db $build/final.odb

# PARASITICS
# The hand-off SPEF of the same corner goes in ahead of the constraints, because the port delays take
# their reference register from the clock arrivals at the moment the SDC is read.
source $platform/setRC.tcl
if {[llength $hard_blocks]} {
  read_spef $build/final_$corner.spef
} else {
  read_spef $build/views/${design}_$corner.spef
}

set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
file mkdir $build/views
set sdc $build/views/${design}_${mode}_$corner.sdc
write_sdc -digits 4 $sdc

# REFERENCE REGISTERS
# Every port delay on a clock must count from the register that lies at the clock's mean arrival in this
# corner, as sign-off reads it. A delay written without its reference pin would count from the clock
# port, a whole insertion delay early.
set written [open $sdc]
set text [regsub -all {\\\n\s*} [read $written] " "]
close $written
set references {}
foreach command [split $text "\n"] {
  if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\]} $command - direction clock]} {
    continue
  }
  if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $command - pin]} {
    error "$sdc: a port delay on $clock without a reference pin: $command"
  }
  dict set references $clock $pin 1
}
foreach clock [dict keys $references] {
  set pins [dict keys [dict get $references $clock]]
  if {[llength $pins] != 1} {
    error "$sdc: $clock has [llength $pins] reference pins: $pins"
  }
  set pin [lindex $pins 0]
  set chosen [get_full_name [lindex [at_mean_arrival $clock] 3]]
  if {$pin ne $chosen} {
    error "$sdc: $clock refers to $pin, not to the register at the mean arrival, $chosen"
  }
  with_output_to_variable arrival_text {report_arrival -digits 4 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $arrival_text - early late]} {
    error "no rising arrival of $clock at $pin: $arrival_text"
  }
  set arrival [expr {($early + $late) / 2}]
  set mean [mean_clock_arrival $clock]
  puts [format "HANDOFF SDC %s %s %s %s reference %s arrival %.3f mean %.3f" \
    $design $mode $corner $clock $pin $arrival $mean]
  # The register that sign-off's at_mean_arrival takes as the SDC is read can lie a few hundredths of
  # a nanosecond off the mean measured afterwards. A reference further off than the hold uncertainty
  # would move every port delay by more than it allows for.
  if {abs($arrival - $mean) > 0.05} {
    error "$sdc: the reference register of $clock is [format %.3f [expr {$arrival - $mean}]] ns off the mean arrival"
  }
}
