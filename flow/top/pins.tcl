proc port_names {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_name $port]
  }
  return $names
}

source $::env(TOP_FLOW_DIR)/layout.tcl

# CORE CLOCK
# The clock enters at the middle of the south edge, in the channel between
# tiles 5 and 6, and runs straight up that channel to the spine.
set clock_x [expr {$::tile_x0 + 2 * $::tile_pitch_x - ($::tile_pitch_x - $::tile_width) / 2.0}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0.0] -force_to_die_boundary

# LEVEL INPUTS
set_io_pin_constraint -pin_names [port_names lvl0_*] -region left:[expr {$::spine_y + 2}]-[expr {$::die_height - 2}]
set_io_pin_constraint -pin_names [port_names lvl1_*] -region left:2-[expr {$::spine_y - 2}]

# CONTEXT LOAD AND RATE OUTPUT
set_io_pin_constraint -pin_names [port_names ctx_*] -region right:[expr {$::spine_y}]-[expr {$::die_height - 2}]
set_io_pin_constraint -pin_names [port_names rate_*] -region right:2-[expr {$::spine_y}]

# REGISTER PORT
set_io_pin_constraint -pin_names [port_names reg_*] -region top:*

# RESET, TEST AND SCAN
set_io_pin_constraint -pin_names [concat [port_names core_rst_n] [port_names test_mode] \
  [port_names scan_*]] -region bottom:*

