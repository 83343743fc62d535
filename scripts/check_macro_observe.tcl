# Every functional input pin of every SRAM must reach the D pin of an observation register through
# logic cells alone. Environment: DEF. Prints one OBSERVE line a macro and a verdict.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_dir/lef/RM_IHPSG13_2P_*x32_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Flip-flops, latches, clock gates and macros end a path, and tie cells make a constant.
set state_masters {sg13g2_*df* sg13g2_dl* sg13g2_*lgcp* RM_*}
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inputs_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# OBSERVED CONE
set queue {}
set observers 0
foreach inst [$block getInsts] {
  if {[regexp {\.observe\\?\[} [$inst getName]] && [matches [[$inst getMaster] getName] $state_masters]} {
    lappend queue [[$inst findITerm D] getNet]
    incr observers
  }
}
set observed {}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {$net eq "NULL" || [dict exists $observed $net]} {
    continue
  }
  dict set observed $net 1
  set driver [driver_of $net]
  if {$driver ne "NULL" && ![matches [[[$driver getInst] getMaster] getName] $state_masters]} {
    lappend queue {*}[inputs_of [$driver getInst]]
  }
}

# MACRO PINS
# A pin counts as observed where its net, or a net before it through buffers, inverters and delay
# cells, lies in the cone, since the cells that repair and hold fixing add on the way to the pin
# leave the tree on the net before them.
set path_masters {sg13g2_buf* sg13g2_inv* sg13g2_dlygate*}
set pins 0
set missed 0
set macros 0
foreach inst [$block getInsts] {
  if {![string match RM_* [[$inst getMaster] getName]]} {
    continue
  }
  incr macros
  set seen 0
  set constant 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [string match *BIST* $pin] || [string match *_DLY $pin] || [string match *_CLK $pin]} {
      continue
    }
    set net [$iterm getNet]
    set found 0
    set tied 0
    while {$net ne "NULL"} {
      if {[dict exists $observed $net]} {
        set found 1
        break
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[string match sg13g2_tie* $master]} {
        set tied 1
        break
      }
      set before [inputs_of [$driver getInst]]
      if {![matches $master $path_masters] || [llength $before] != 1} {
        break
      }
      set net [lindex $before 0]
    }
    if {$tied} {
      incr constant
    } elseif {$found} {
      incr seen
    } else {
      incr missed
      puts "OBSERVE missed [$inst getName]/$pin"
    }
  }
  incr pins [expr {$seen + $constant}]
  puts "OBSERVE [$inst getName] $seen observed, $constant constant"
}

if {!$macros || !$observers} {
  puts "OBSERVE FAIL: $macros macros, $observers observation registers"
} elseif {$missed} {
  puts "OBSERVE FAIL: $missed of [expr {$pins + $missed}] pins of $macros macros not observed"
} else {
  puts "OBSERVE PASS: $pins pins of $macros macros, $observers observation registers"
}
