define_corners slow fast
foreach lib $::env(VT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(VT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(VT_DB)
set ::clock_tree_built 1
read_sdc $::env(VT_SDC)
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW_DIR)/timing.tcl
set block [ord::get_db_block]

# EXTRACTED WIRES
# Written out and read back for each corner, as in the ECO rounds.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VT_RULES)
write_spef $::env(VT_OUT).spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VT_OUT).spef
}

# Leakage of the top's own cells at FF, where it is highest: the total less
# the macros (tiles and SRAMs)
proc leakage_mw {} {
  with_output_to_variable text {report_power -corner fast}
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total]
      || ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macros]} {
    error "no total or macro line in the power report"
  }
  return [expr {($total - $macros) * 1e3}]
}

proc figures {label} {
  set slvt 0
  set cells 0
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {^(DECAP|FILLER|TAPCELL)} $master] || [string match spare_* [get_full_name $inst]]} {
      continue
    }
    incr cells
    if {[string match *_75t_SL $master]} {
      incr slvt
    }
  }
  puts [format "%s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses, slew room %.1f%%, %d of %d cells SLVT (%.1f%%), leakage %.4f mW at FF" \
    $label [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [expr {100.0 * [sta::max_slew_check_slack_limit]}] \
    $slvt $cells [expr {100.0 * $slvt / $cells}] [leakage_mw]]
}

# Largest slew on the nets that a cell drives
proc driven_slew {inst} {
  set slew 0.0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      set value [get_property $other slew_max]
      if {[string is double -strict $value]} {
        set slew [expr {max($slew, $value)}]
      }
    }
  }
  return $slew
}

# Worst setup and hold slack over the pins of a cell, both corners
proc cell_slack {inst} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects $inst] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value]} {
      set setup [expr {min($setup, $value)}]
    }
    set value [get_property $pin slack_min]
    if {[string is double -strict $value]} {
      set hold [expr {min($hold, $value)}]
    }
  }
  return [list $setup $hold]
}

figures before
set slews_before [sta::max_slew_violation_count]
set loads_before [sta::max_capacitance_violation_count]

# THRESHOLD RECOVERY
# Repair takes SLVT cells wherever they gain setup, also on paths that met
# with room. Each SLVT cell goes back to RVT, or else to LVT, if every path
# through it keeps VT_SETUP_PS of setup, its hold does not fall under
# VT_HOLD_PS and the nets it drives stay under VT_SLEW_PS, the cells with the
# most setup slack first. The flavours share their footprint and pins, so
# the routing stands. Clock cells stay as the tree was balanced, and spares
# as they were placed.
set candidates {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![string match *_75t_SL $master] || [regexp {^(DECAP|FILLER|TAPCELL|ICG)} $master]
      || [string match spare_* [get_full_name $inst]]} {
    continue
  }
  set clocked 0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set clocked 1
    }
  }
  if {$clocked} {
    continue
  }
  lappend candidates [list [lindex [cell_slack $inst] 0] [get_full_name $inst] $inst $master]
}

set to_rvt 0
set to_lvt 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack name inst master
  lassign [cell_slack $inst] setup_was hold_was
  set hold_floor [expr {min($hold_was, $::env(VT_HOLD_PS))}]
  foreach flavour {R L} {
    replace_cell $inst [string map [list _75t_SL _75t_$flavour] $master]
    lassign [cell_slack $inst] setup hold
    if {$setup >= $::env(VT_SETUP_PS) && $hold >= $hold_floor && [driven_slew $inst] <= $::env(VT_SLEW_PS)} {
      incr [expr {$flavour eq "R" ? "to_rvt" : "to_lvt"}]
      break
    }
    replace_cell $inst $master
  }
}
puts "threshold recovery: [llength $candidates] SLVT cells tried, $to_rvt to RVT, $to_lvt to LVT"

figures after
# As in the ECO rounds, a slew within 5% of its limit counts as a miss,
# because sign-off's extraction reads slews a little higher.
if {[sta::worst_slack -max] < 0 || [sta::max_slew_violation_count] > $slews_before
    || [sta::max_capacitance_violation_count] > $loads_before || [sta::max_slew_check_slack_limit] < 0.05} {
  error "threshold recovery left a setup, slew or load miss"
}
write_db $::env(VT_OUT)
