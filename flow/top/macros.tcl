source $::env(TOP_FLOW_DIR)/layout.tcl

proc tile_index {inst} {
  regexp {(\d+)\D*$} [$inst getName] -> index
  return $index
}

proc sram_buffer {sram} {
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getName] ne "rd_out\[0\]"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] eq "cre_tile" &&
          [regexp {^rd_data_([ab])\[0\]$} [[$load getMTerm] getName] -> buffer]} {
        return [list [$load getInst] $buffer]
      }
    }
  }
  utl::error FLW 1 "SRAM [$sram getName] has no tile read pin on rd_out\[0\]"
}

set block [ord::get_db_block]
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    cre_tile { lappend tiles $inst }
    fakeram7_64x256 { lappend srams $inst }
  }
}
if {[llength $tiles] != 8 || [llength $srams] != 16} {
  utl::error FLW 2 "expected 8 tiles and 16 SRAMs, found [llength $tiles] and [llength $srams]"
}

# TILES
# Tiles 0 to 3 form the north row and 4 to 7 the south row, west to east, so
# the stagger groups of neighbours differ. The south row is mirrored about
# the spine.
foreach tile $tiles {
  set index [tile_index $tile]
  set x [expr {$::tile_x0 + ($index % 4) * $::tile_pitch_x}]
  if {$index < 4} {
    set y $::north_row_y
    set orient R0
  } else {
    set y $::south_row_y
    set orient MX
  }
  place_macro -macro_name [$tile getName] -location [list $x $y] -orientation $orient -exact -allow_overlap
  dict set tile_origin [$tile getName] [list $x $y $orient]
}

# SRAM PAIRS
# Each pair stands inside its tile's bounding box, in the notch, so the
# macro placer's overlap check must be waived here.
foreach sram $srams {
  lassign [sram_buffer $sram] tile buffer
  lassign [dict get $tile_origin [$tile getName]] x y tile_orient
  set sx [expr {$x + [set ::sram_${buffer}_x]}]
  set local_y [set ::sram_${buffer}_y]
  if {$tile_orient eq "R0"} {
    set sy [expr {$y + $local_y}]
    set orient $::sram_orient
  } else {
    set sy [expr {$y + $::tile_height - $local_y - $::sram_height}]
    set orient R180
  }
  place_macro -macro_name [$sram getName] -location [list $sx $sy] -orientation $orient -exact -allow_overlap
}
