# Cuts the observation tree off the A_DIN[5] pin of staging bank 0 in the routed slice.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_dir/lef/RM_IHPSG13_2P_*x32_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# The tree taps the pin's net or a net before the buffers, inverters and delay cells that lead to
# the pin.
set macro [$block findInst u_stage0.u_macro]
set chain [list $macro]
set net [[$macro findITerm {A_DIN[5]}] getNet]
set cut 0
while {$net ne "NULL"} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm getInst] ni $chain} {
      $iterm disconnect
      incr cut
    }
  }
  set master [expr {$driver eq "NULL" ? "" : [[$driver getMaster] getName]}]
  if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]
      && ![string match sg13g2_dlygate* $master]} {
    break
  }
  lappend chain $driver
  set net [[$driver findITerm A] getNet]
}
puts "CASE cut $cut loads"
write_def $::env(CUT_DEF)
