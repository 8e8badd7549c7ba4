# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap offsets count from the core's lower-left corner, and the bump
# geometry is in die coordinates.
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]

# BUMP STRAPS
# Each rail has a 1.6 um strap every 10 um on M8 and M9 (16% of each layer).
# A rail's straps stand 2.5 and 7.5 um from the bump centres, which lie on
# the 50 um grid at 25 um, so two straps of each rail cross every bump.
set bump_strap_width 1.6
set bump_strap_pitch 10.0
set bump_strap_first 2.5

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Each rail has two M5 straps every 5.4 um, 2.7 um apart, with via stacks to
# the rails at both. With one, the rail segment between two stacks under the
# write-bus drivers at the spine's edges carried most of the top's worst drop.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# No M7 strap may straddle the west or east edge of a tile or an SRAM: there
# a core M6 strap ends just short of the block, and the via at its end and the
# via beside it come 34 nm apart under the strap, against the 45 nm of the V6
# cut spacing. A fixed offset served one tile pitch only (release 1.0 failed
# on it when the pitch grew), so the offset is taken from the placed blocks:
# of the offsets on a 4 nm step, the one whose straps stand furthest from
# every block edge. The run stops if no offset keeps them 0.5 um clear.
set m7_width 0.544
set m7_pitch 10.8
set m7_edges {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend m7_edges [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]
}
if {[llength $m7_edges] == 0} {
  error "pdn: no placed blocks to keep the M7 straps clear of"
}
set m7_offset 0.0
set m7_clear -1.0
for {set step 0} {$step * 0.004 < $m7_pitch} {incr step} {
  set offset [expr {$step * 0.004}]
  set clear 1e9
  foreach edge $m7_edges {
    # Distance of the edge from the left side of the strap to its west.
    set phase [expr {fmod($edge - $core_x - $offset + 100 * $m7_pitch, $m7_pitch)}]
    if {$phase <= $m7_width} {
      set clear -1.0
      break
    }
    set clear [expr {min($clear, $phase - $m7_width, $m7_pitch - $phase)}]
  }
  if {$clear > $m7_clear} {
    set m7_clear $clear
    set m7_offset $offset
  }
}
if {$m7_clear < 0.5} {
  error "pdn: best M7 strap offset keeps only $m7_clear um from a block edge"
}
puts [format "pdn: M7 straps at offset %.3f um, %.3f um or more from every block edge" $m7_offset $m7_clear]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $bump_strap_width -pitch $bump_strap_pitch \
  -spacing [expr {$bump_strap_pitch / 2 - $bump_strap_width}] \
  -offset [expr {$bump_strap_first - $core_y}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -pitch $bump_strap_pitch \
  -spacing [expr {$bump_strap_pitch / 2 - $bump_strap_width}] \
  -offset [expr {$bump_strap_first - $core_x}] -extend_to_boundary

# Cut pitches keep the stacked vias above M6 inside the V6 and V8 spacing
# rules, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells cre_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMS
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {0 0 0 0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

