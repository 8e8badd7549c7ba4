# PORT BUFFERS
# Every port meets the logic through a buffer (sign-off's electrical check).
# The repairs after the tree may take a port's buffer out, or put a hold cell
# beside it on the port's net: lvl0_valid drove a NAND2 and a delay cell
# directly after the hold repair on global routes. An input port whose net
# reaches anything other than one buffer gets a buffer of its own again.
proc buffer_bare_ports {} {
  set added 0
  foreach port [get_ports -filter "direction == input"] {
    if {[regexp {^(core_clk|reg_clk|scan_clk\d)$} [get_name $port]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1 && [regexp {^BUF} [get_property [get_cells -of_objects $loads] ref_name]]} {
      continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -buffer_name port_input -net_name port_input
    incr added
  }
  puts "ports: $added bare input ports buffered"
}
