define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW_DIR)/timing.tcl

# REGISTER PORT OUTPUTS IN TEST
# Flat timing takes the scan clock's port reference at the mean arrival of
# both levels' registers, and the tiles' registers sit behind their own trees,
# so that reference falls about 20 ps after the top's own mean at FF. The
# register domain's tree is the top's earliest in test, and its outputs are
# the ones near that limit: reg_rdata[18] passed the top's sign-off and read
# -5.6 ps in flat capture at FF. Their hold against the scan clock is
# therefore aimed ECO_TEST_OUTPUT_LEAD_PS later than the top's mean.
set_output_delay {*}[at_mean_arrival scan_clk0] -min -$::env(ECO_TEST_OUTPUT_LEAD_PS) -add_delay \
  [get_ports {reg_ack reg_rdata*}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# JUDGEMENT ON EXTRACTED WIRES
# The extraction is written out and read back for each corner. Annotated in
# the session alone, it reached one corner only, and the other was timed
# without wires (hold at the tile inputs read 94 ps short).
# Sign-off's extraction counts via resistance, which this one does not, and
# read 0.3246 ns where this read just under 0.32 ns, so a slew counts as a
# miss here within 5% of its limit. For the same reason setup counts as a
# miss under ECO_SETUP_PS (a level port path read +1.3 ps here and -3.9 ps
# at sign-off) and hold under ECO_HOLD_PS.
proc judge {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  set spef $::env(ECO_OUT).spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  set slew_room [sta::max_slew_check_slack_limit]
  puts [format "%s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses, slew room %.1f%%" \
    $label $setup $hold $slews $loads [expr {100.0 * $slew_room}]]
  return [expr {$setup >= $::env(ECO_SETUP_PS) && $hold >= $::env(ECO_HOLD_PS) && $slews == 0 && $loads == 0
    && $slew_room >= 0.05}]
}

# Pins of each signal net
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Outline of each net's wire
proc wire_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      dict set shapes [$net getName] [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

if {[judge before]} {
  puts "clean: nothing to repair"
  exit 0
}
if {[info exists ::env(ECO_CHECK_ONLY)]} {
  puts "left: the rounds are spent, and these misses go to sign-off"
  exit 0
}

# STANDING CELLS
remove_fillers
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [net_pins $block]
set shapes_before [wire_shapes $block]

# SRAM WIRES
source $::env(TOP_FLOW_DIR)/sram_wires.tcl
source $::env(TOP_FLOW_DIR)/port_buffers.tcl

# REPAIR
# Setup is repaired first and only if it misses the aim, because a general setup pass
# resized 8,896 cells for area and undid hold repairs. It keeps every buffer
# and the logic, and may resize standing cells. The standing cells of their
# old size are then locked, so that the other repairs only add cells.
# Unlocked, the hold repair pushed 22 neighbours aside by up to 0.38 um. Hold
# is aimed ECO_HOLD_PS high. The repair estimates the wires of the nets that
# it changes from the placement, which read kinder than extracted ones at FF,
# and the next round pads what extraction still finds. An aim of 5 ps, the
# flow's own margin, left a level port's hold at +2.3 ps at sign-off. An aim
# of 10 ps took the top's hold cells to 8.1% of its cell area in release 1.2,
# before the clock select was rebuilt.
global_route -start_incremental
if {[sta::worst_slack -max] < $::env(ECO_SETUP_PS)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_PS) -skip_buffer_removal -skip_remap -skip_cell_moves \
    -skip_placing_again
}

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $standing $name]
      && [[$inst getMaster] getName] eq [lindex [dict get $standing $name] 0]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

unset_dont_use $::env(TOP_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_PS) -max_buffer_percent 60 -skip_cell_moves -skip_placing_again \
  {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $::env(DONT_USE_CELLS)
buffer_sram_inputs
buffer_bare_ports
repair_design -slew_margin 8

# PLACEMENT OF NEW AND RESIZED CELLS
set placed_at [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $standing [$inst getName]]} {
    dict set placed_at [$inst getName] [$inst getLocation]
  }
}
detailed_placement -max_displacement $::env(ECO_MAX_MOVE)
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUND FIGURES
set added 0
set resized 0
set moved 0
set removed 0
set largest_move 0.0
set largest_new 0.0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $placed_at $name]} {
    incr added
    lassign [dict get $placed_at $name] x0 y0
    set largest_new [expr {max($largest_new, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
    continue
  }
  lassign [dict get $standing $name] master x0 y0
  set change 0
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    set change 1
  }
  if {$x != $x0 || $y != $y0} {
    incr moved
    set largest_move [expr {max($largest_move, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
    set change 1
  }
  if {$change} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach name [dict keys $standing] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set pins_after [net_pins $block]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
puts "added: $added cells"
puts "resized: $resized cells"
puts "removed: $removed cells"
puts [format "moved: %d standing cells, at most %.2f um (bound %s um), new cells at most %.2f um from their first place" \
  $moved $largest_move $::env(ECO_MAX_MOVE) $largest_new]
if {$largest_move > $::env(ECO_MAX_MOVE)} {
  error "a standing cell moved [format %.2f $largest_move] um, over the bound of $::env(ECO_MAX_MOVE) um"
}

# ROUTING OF THE CHANGED NETS
# Only the nets whose pins changed, or whose cells were resized or moved, lose
# their wires, and the router completes them against the standing wires.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT).drc.rpt -droute_end_iter 64 -verbose 1
if {[file size $::env(ECO_OUT).drc.rpt] > 0} {
  error "the router left violations, listed in $::env(ECO_OUT).drc.rpt"
}
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets] > 0} {
  error "[llength $open_nets] nets have no wire, among them [lrange $open_nets 0 4]"
}

# FILL
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# NETS THAT THE ROUTER TOUCHED
set shapes_after [wire_shapes $block]
set changed 0
foreach name [lsort -unique [concat [dict keys $shapes_before] [dict keys $shapes_after]]] {
  if {![dict exists $shapes_before $name] || ![dict exists $shapes_after $name]
      || [dict get $shapes_before $name] ne [dict get $shapes_after $name]} {
    incr changed
  }
}
puts "rerouted: $rerouted nets stripped and routed again, $changed nets with changed wires"

judge after
write_db $::env(ECO_OUT)
