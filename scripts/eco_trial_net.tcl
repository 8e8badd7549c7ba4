# TIMING
# The SRAM and tile views keep one library name over the corners, so the FF
# corner times them with their SS views. That is good enough to choose a
# net, and make eco-paths times each corner apart afterwards.
define_corners ss ff
foreach lib $::env(TRIAL_LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(TRIAL_LIBS_FF) {
  read_liberty -corner ff $lib
}
read_db $::env(TRIAL_DB)
read_spef -corner ss $::env(TRIAL_SPEF)
read_spef -corner ff $::env(TRIAL_SPEF)

# The port budgets follow the mean register arrival behind the built tree.
set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set setup_limit $::env(TRIAL_SETUP_PS)
set hold_limit $::env(TRIAL_HOLD_PS)
set reach $::env(TRIAL_REACH_UM)
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

proc fail {message} {
  utl::error FLW 71 "trial net: $message"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# FREE BUFFER PAIRS
# A pair is free while both inputs sit on their cluster's tie net and both
# outputs are open.
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_buf0$} [$inst getName] -> cluster]} {
    continue
  }
  set free 1
  set places {}
  foreach name [list spare_${cluster}_buf0 spare_${cluster}_buf1] {
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      set free 0
      break
    }
    set input [[$buffer findITerm A] getNet]
    if {$input eq "NULL" || ![regexp {^spare_\d+_(high|low)$} [$input getName]] \
        || [[$buffer findITerm Y] getNet] ne "NULL"} {
      set free 0
    }
    lappend places [center $buffer]
  }
  if {$free} {
    lassign $places first second
    dict set clusters $cluster [list [expr {([lindex $first 0] + [lindex $second 0]) / 2.0}] \
      [expr {([lindex $first 1] + [lindex $second 1]) / 2.0}]]
  }
}
if {[dict size $clusters] == 0} {
  fail "no spare cluster has a free buffer pair"
}
puts "trial net: [dict size $clusters] clusters with a free buffer pair"

# CANDIDATES
# The output net of a register that the RTL names, and one of its loads, a
# combinational cell within the reach of a free pair. Synthesized names
# (_123_) and spares are not registers of the RTL. Sequential loads are left
# out, so the change never lands on a scan or synchronizer link.
set sequential {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)}
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![regexp $sequential [$master getName]] || [regexp {^_\d+_$} $name] || [string match spare_* $name]} {
    continue
  }
  set matched 0
  foreach pattern $::env(TRIAL_REGISTERS) {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  set driver_place [center $inst]
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      set load_master [$load_inst getMaster]
      if {![$load isInputSignal] || [$load_master getType] ne "CORE" \
          || [regexp $sequential [$load_master getName]] || [string match spare_* [$load_inst getName]]} {
        continue
      }
      set load_place [center $load_inst]
      dict for {cluster place} $clusters {
        set near [distance $load_place $place]
        if {$near > $reach} {
          continue
        }
        set detour [expr {[distance $driver_place $place] + $near}]
        lappend candidates [list $detour $near $cluster [string map {\\ {}} $name] [$net getName] \
          "[$load_inst getName]/[[$load getMTerm] getName]"]
      }
    }
  }
}
if {[llength $candidates] == 0} {
  fail "no output of a register matching '$::env(TRIAL_REGISTERS)' has a combinational load within $reach um of a free buffer pair"
}
puts "trial net: [llength $candidates] candidate loads within $reach um of a free pair"

# CHOICE
# The shortest wire through the pair, then names, decide the order. The first
# candidate whose load pin keeps the setup and hold margins is taken. Slack
# is the worst over both corners of the function mode.
set candidates [lsort -index 5 $candidates]
set candidates [lsort -dictionary -index 2 [lsort -index 3 $candidates]]
set candidates [lsort -real -index 0 $candidates]
set choice {}
set rejected 0
foreach candidate $candidates {
  lassign $candidate detour near cluster register net load
  set pin [get_pins -quiet $load]
  if {[llength $pin] != 1} {
    puts "trial net: skip $load, which the timer does not find"
    continue
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup eq "" || $hold eq "" || abs($setup) > 1e6 || abs($hold) > 1e6} {
    set reason "unconstrained"
  } elseif {$setup < $setup_limit} {
    set reason [format "setup slack %.1f ps" $setup]
  } elseif {$hold < $hold_limit} {
    set reason [format "hold slack %.1f ps" $hold]
  } else {
    set choice [list $cluster $register $net $load $setup $hold $detour $near]
    break
  }
  incr rejected
  if {$rejected <= 10} {
    puts [format "trial net: reject %s on %s from %s, cluster %s (%s)" $load $net $register $cluster $reason]
  }
}
if {$choice eq ""} {
  fail "none of [llength $candidates] candidate loads keeps $setup_limit ps of setup and $hold_limit ps of hold slack"
}
lassign $choice cluster register net load setup hold detour near
puts [format "trial net: take %s from register %s into %s, cluster %s at %.1f um from the load, %.1f um of wire through the pair" \
  $net $register $load $cluster $near $detour]
puts [format "trial net: setup slack %.1f ps (at least %s), hold slack %.1f ps (at least %s), %d candidates rejected before it" \
  $setup $setup_limit $hold $hold_limit $rejected]

# CHANGE FILE
set template [open $::env(TRIAL_TEMPLATE)]
set text [read $template]
close $template
set changes [open $::env(TRIAL_CHANGES) w]
puts $changes "# Written by scripts/eco_trial_net.tcl from $::env(TRIAL_TEMPLATE): register $register,"
puts $changes [format "# setup slack %.1f ps and hold slack %.1f ps at the load in function mode." $setup $hold]
puts -nonewline $changes [string map [list @CLUSTER@ $cluster @NET@ $net @LOAD@ $load] $text]
close $changes
