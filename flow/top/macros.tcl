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

# WRITE BUS REGISTERS
# The write bus of a row enters four notch channels spread over 288 um. Its
# registers are held in a 50 um wide box at the middle of that span, so that
# no notch channel is more than 144 um along the spine from them.
set dbu [$block getDbUnitsPerMicron]
set spine_bottom [expr {$::south_row_y + $::tile_height}]
set middle [expr {$::tile_x0 + 1.5 * $::tile_pitch_x + ($::sram_width + $::notch_width) / 2}]
foreach row {0 1} {
  if {$row == 0} {
    set y0 $::spine_y
    set y1 $::north_row_y
  } else {
    set y0 $spine_bottom
    set y1 $::spine_y
  }
  set region [odb::dbRegion_create $block "write_bus_$row"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round(($middle - 25) * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($middle + 25) * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region "write_bus_$row"]
  set count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "row\\\[$row\\\].u_dispatcher.bus_*" $name]} {
      $group addInst $inst
      incr count
    }
  }
  puts "write bus $row: $count registers held in x [format %.1f [expr {$middle - 25}]] to [format %.1f [expr {$middle + 25}]]"
}
