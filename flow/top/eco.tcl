# ECO ON THE ROUTED TOP
# One round of the ECO: the routed database is extracted and judged, and if
# hold or a design rule misses, repaired and stripped of its signal wires
# for the flow's routing stages to route anew. The rounds repeat until the
# extracted wires are clean, because the repair itself estimates the wires
# that it adds from the placement.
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

# The extraction is written out and read back for each corner. Annotated in
# the session alone, it reached one corner only, and the other was timed
# without wires (hold at the tile inputs read 94 ps short).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RULES)
set spef $::env(ECO_OUT).spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
# Sign-off's extraction counts via resistance, which this one does not, and
# read 0.3246 ns where this read just under 0.32 ns, so a slew counts as a
# miss here within 5% of its limit.
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
set slew_room [sta::max_slew_check_slack_limit]
puts [format "before: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses, slew room %.1f%%" \
  [sta::worst_slack -max] $hold $slews $loads [expr {100.0 * $slew_room}]]
if {$hold >= 0 && $slews == 0 && $loads == 0 && $slew_room >= 0.05} {
  puts "clean: nothing to repair"
  exit 0
}
if {[info exists ::env(ECO_CHECK_ONLY)]} {
  puts "left: the rounds are spent, and these misses go to sign-off"
  exit 0
}

# SRAM WIRES
source $::env(TOP_FLOW_DIR)/sram_wires.tcl
source $::env(TOP_FLOW_DIR)/port_buffers.tcl

# REPAIR
# The repair estimates the wires of the nets that it changes from the
# placement, which read kinder than extracted ones at FF, so hold is aimed
# 10 ps higher and the next round checks the result. Setup is repaired
# only if it misses: a general setup pass resized 8,896 cells for area and
# undid hold repairs.
remove_fillers
unset_dont_use $::env(TOP_HOLD_CELLS)
repair_timing -hold -hold_margin 10 -max_buffer_percent 60 {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $::env(DONT_USE_CELLS)
buffer_sram_inputs
buffer_bare_ports
repair_design -slew_margin 8
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0
}
detailed_placement
check_placement -verbose
puts [format "after: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# ROUTING
# Every signal wire goes, because the detailed router takes standing wires as
# fixed and the moved and new cells short against them (14,367 markers after
# its first round when they stayed). The flow's global and detailed routing
# stages then route the design anew.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_db $::env(ECO_OUT)
