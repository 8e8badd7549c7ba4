# A read wire crosses the notch channel straight from its SRAM pin to its tile
# pin, and the channel keeps no rows, so a hold cell on it stands in the spine
# and turns the wire into a detour that breaks the slew limit (24 read pins
# at SS after the first ECO rounds). The read data meet the tiles' hold by the
# SRAM clocks' aim (cts_post.tcl), so these nets stay out of repair.
set sram_cells [get_cells -filter "ref_name == fakeram7_64x256" *]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $sram_cells -filter "direction == output"]]
