uplevel #0 [list source $::env(COMMON_FLOW_DIR)/geometry.tcl]
global tile_width notch_width notch_height notch_keepout_gap core_margin

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# READ PINS ON THE NOTCH WALL
# Each pin starts on the wall and reaches 0.084 um into the tile.
set pin_x [expr {$notch_width + 0.042}]
foreach sram {a b} {
  for {set bit 0} {$bit < 256} {incr bit} {
    place_pin -pin_name "rd_data_${sram}\[$bit\]" -layer M4 \
      -location [list $pin_x [rd_pin_y $sram $bit]] -pin_size {0.084 0.024}
  }
}

# SPINE PINS
set spine_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [string match rd_data_* $name]} {
    continue
  }
  lappend spine_pins $name
}
set_io_pin_constraint -pin_names $spine_pins -region "bottom:[expr {$notch_width + 1.0}]-[expr {$tile_width - 1.0}]"
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# CLOCK PORT BUFFERS
# Sign-off wants a buffer at every port, and port buffering leaves clock ports
# out, so each clock port gets one beside its pin. They are kept from the
# buffer removal ahead of timing-driven placement.
foreach port {core_clk scan_clk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set buffer [insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name ${port}_port -net_name ${port}_port -location [list $x [expr {$core_margin + 0.5}]]]
  set_dont_touch $buffer
}

# NOTCH KEEP-OUT
# The rows already follow the L. The placement blockage keeps global placement
# from spreading cells over the wall before legalization, and the obstructions
# keep the router out of the notch, where the top places the SRAM pair and
# runs its write bus.
create_blockage -region [list 0 0 $notch_width $notch_height]
set notch_x [expr {round(($notch_width - $notch_keepout_gap) * $dbu)}]
set notch_y [expr {round(($notch_height - $notch_keepout_gap) * $dbu)}]
foreach name {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $name] 0 0 $notch_x $notch_y
}
