# TILE OUTLINE
# Tile coordinates in the R0 frame: the spine is the south edge and the
# notch cuts the south-west corner. Every size is a whole number of sites
# (0.054 um) and rows (0.27 um).
set tile_width   86.562
set tile_height  125.01
set notch_width  45.036
set notch_height 98.01

# The rows stand 0.54 um (ten sites, two rows) inside the outline, so that the
# supply rails at the outer rows and their vias stay inside the die.
set core_margin  0.54

# The routing keep-out over the notch stops this far short of its walls. An
# obstruction on the wall broke the M4 end-of-line rule at every read pin.
set notch_keepout_gap 0.2

# SRAM PAIR
# The pair stands in the notch, mirrored (MY) so that the pin edge faces the
# notch wall. The lower edges are multiples of 2.16 um, which lies on both the
# row grid and the 0.048 um M4 track grid, so every rd_out pin is on an M4
# track of the tile.
set sram_master  fakeram7_64x256
set sram_width   33.25
set sram_height  46.8
set sram_orient  MY
set sram_a_x     0.0
set sram_a_y     2.16
set sram_b_x     0.0
set sram_b_y     49.68

# READ PINS
# rd_out[i] is centred 0.060 + 0.048 i um above the lower edge of its SRAM,
# and rd_data_a[i] or rd_data_b[i] sits at the same height on the notch wall.
set rd_pin_offset 0.060
set rd_pin_pitch  0.048

proc rd_pin_y {sram bit} {
  set base [set ::sram_${sram}_y]
  return [format %.3f [expr {$base + $::rd_pin_offset + $::rd_pin_pitch * $bit}]]
}

# The L as a polygon, counter-clockwise from the foot of the notch wall. The
# core is the same L shrunk by the margin.
proc tile_outline {{margin 0}} {
  set left   [format %.3f $margin]
  set bottom [format %.3f $margin]
  set right  [format %.3f [expr {$::tile_width - $margin}]]
  set top    [format %.3f [expr {$::tile_height - $margin}]]
  set wall   [format %.3f [expr {$::notch_width + $margin}]]
  set ledge  [format %.3f [expr {$::notch_height + $margin}]]
  return [list $wall $bottom $right $bottom $right $top $left $top $left $ledge $wall $ledge]
}

proc core_outline {} {
  return [tile_outline $::core_margin]
}
