# Usage: gatesyn tools/synth.tcl, with the level's files and settings in the environment (tools/tools.mk).

set top $::env(TOP)
set out $::env(SYNTH_DIR)

# LIBRARIES
# Cells first, since the first Liberty file sets the units.
read_liberty -dont_use $::env(DONT_USE) {*}$::env(SLOW_LIBS)
read_lef {*}$::env(LEFS)

# SOURCES
set blackboxes {}
foreach module $::env(BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(RTL_FILES)
set_memory_limit $::env(MEMORY_BITS)

set_reset_inputs $::env(RESETS)

# REGISTERS
# Every register keeps its name and polarity, so equivalence and the sign-off RTL check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(THREADS)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# CLOCK GATES
# A gate whose enable is constant from reset would go, and the layout and the scan shift need every one.
set gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/checks.rpt

write_netlist $out/$top.v
