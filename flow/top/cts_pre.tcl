# SRAM CLOCK GATES
# The SRAM clock pin is the last pin of the pin edge, at the far end from the
# spine, and the channels keep no rows. The placer therefore put each gate in
# the nearest strip at the die's edge, and the tree reached it there, 60 to
# 80 ps after the registers at the slow corner. Each gate now stands in the
# spine, at the foot of its SRAM's notch channel, where the tree is dense and
# the gate can be hung higher up it after the tree is built.
source $::env(TOP_FLOW_DIR)/layout.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_bottom [expr {$::south_row_y + $::tile_height}]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {u_sram_[ab]\.u_clock_gate\.u_icg$} [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sram_clock {}
  foreach iterm [$gated getITerms] {
    if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] getName] eq $::sram_master} {
      set sram_clock $iterm
    }
  }
  if {$sram_clock eq ""} {
    utl::error FLW 20 "clock gate [$inst getName] drives no SRAM"
  }
  set pin_box [$sram_clock getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  if {$pin_y > $::spine_y} {
    set y [expr {round(($::north_row_y - 3.0) * $dbu)}]
  } else {
    set y [expr {round(($spine_bottom + 3.0) * $dbu)}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved != 16} {
  utl::error FLW 21 "$moved SRAM clock gates found, 16 expected"
}
detailed_placement
check_placement -verbose
puts "SRAM clock gates: $moved placed at the foot of their notch channels"
