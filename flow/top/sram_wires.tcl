# READ WIRES
# A read wire crosses the notch channel straight from its SRAM pin to its tile
# pin, and the channel keeps no rows, so a hold cell on it stands in the spine
# and turns the wire into a detour that breaks the slew limit (24 read pins
# at SS after the first ECO rounds). The read data meet the tiles' hold by the
# SRAM clocks' aim (cts_post.tcl), so these nets stay out of repair.
set sram_cells [get_cells -filter "ref_name == fakeram7_64x256" *]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $sram_cells -filter "direction == output"]]

# DELAY CELLS AT THE SRAM INPUTS
# A hold cell that drives an SRAM input drives it from the spine, across the
# notch channel, and the delay cells are too weak for that wire: 0.3246 ns
# against 0.32 on one of them at sign-off, which the repair did not see on
# its estimated wires. Each SRAM input that a delay cell drives gets a buffer
# in front of it, after every hold repair.
proc buffer_sram_inputs {} {
  set added 0
  set sram_cells [get_cells -filter "ref_name == fakeram7_64x256" *]
  foreach pin [get_pins -of_objects $sram_cells -filter "direction == input"] {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1 && [string match HB* [get_property [get_cells -of_objects $driver] ref_name]]} {
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pin -buffer_name sram_input -net_name sram_input
      incr added
    }
  }
  puts "SRAM inputs: $added delay cells buffered"
}
