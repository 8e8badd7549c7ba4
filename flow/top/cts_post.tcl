# CLOCK ARRIVALS AFTER THE TREE
# The tree builder balances every sink to one arrival. The SRAM clock gates
# and the tiles' clock pins want another one, and are moved on the built tree
# here, before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Rising arrival of one clock at a pin, early and late, from the timer's own
# report, since a pin behind a clock mux carries two clocks. The flow loads
# both corners. Hold binds at the fast one, where the wires to the SRAMs
# weigh most, and the SRAM clocks and port registers are set there; the
# tile pins are set at the slow one, which the tile clock check reads too.
set ::arrival_scene fast
proc rise_arrival {pin clock} {
  sta::redirect_string_begin
  report_arrival -scene $::arrival_scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-\\d.]+):(\[-\\d.]+)" $text -> early late]} {
    return {}
  }
  list $early $late
}

proc arrival {pin clock {edge late}} {
  set times [rise_arrival $pin $clock]
  if {$times eq ""} {
    utl::error FLW 10 "no rising arrival of $clock at [get_full_name $pin]"
  }
  lassign $times early late
  if {$edge eq "middle"} {
    return [expr {($early + $late) / 2.0}]
  }
  set $edge
}

proc late_arrival {pin clock} {
  arrival $pin $clock late
}

proc mean_arrival {pins clock {edge late}} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin $clock $edge]}]
  }
  expr {$sum / [llength $pins]}
}

# The top's own flip-flops on a clock, without SRAMs, tiles and clock gates.
# Every eighth one is enough for the mean.
proc register_sample {clock} {
  set sample {}
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[incr count] % 8 == 0} {
      lappend sample $pin
    }
  }
  return $sample
}

proc output_pin {cell} {
  get_pins -of_objects $cell -filter "direction == output"
}

proc input_pin {cell} {
  get_pins -of_objects $cell -filter "direction == input"
}

# The net that feeds the buffer driving a clock net, or nothing at the top of
# the tree, where the driver is a port, a clock mux or a gate.
proc parent_net {net} {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return {}
  }
  set cell [get_cells -of_objects $driver]
  if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
    return {}
  }
  get_nets -of_objects [input_pin $cell]
}

proc cell_location {cell} {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc distance {cell other} {
  lassign [cell_location $cell] x0 y0
  lassign [cell_location $other] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Move a clock load pin up the tree, one net at a time, until the pin that
# it clocks (watch) arrives no later than the target. A net whose driver
# stands further than reach from the load is not taken, since its wire would
# slow every other branch of that net.
proc lift_clock_load {load watch clock target reach} {
  set net [get_nets -of_objects $load]
  set cell [get_cells -of_objects $load]
  set steps 0
  while {[late_arrival $watch $clock] > $target} {
    set parent [parent_net $net]
    if {$parent eq ""} {
      break
    }
    set driver [get_cells -of_objects [get_pins -of_objects $parent -filter "direction == output"]]
    if {[distance $driver $cell] > $reach} {
      break
    }
    disconnect_pin $net $load
    connect_pin $parent $load
    set net $parent
    incr steps
    estimate_parasitics -placement
  }
  return $steps
}

# Delay a clock load pin with buffers in front of it until the pin that it
# clocks arrives no earlier than the floor.
proc delay_clock_load {load watch clock floor name {edge late}} {
  set added 0
  while {[arrival $watch $clock $edge] < $floor && $added < 12} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load \
      -buffer_name ${name}_delay -net_name ${name}_delay
    estimate_parasitics -placement
    incr added
  }
  return $added
}

# A tree buffer left driving nothing goes, and so on up the tree.
proc remove_unloaded_buffers {net} {
  while {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
      return
    }
    set upstream [get_nets -of_objects [input_pin $cell]]
    delete_instance $cell
    delete_net $net
    set net $upstream
  }
}

# CLOCK MUX PINS
# Synthesis maps each clock mux to an OA222 gate whose consensus term takes
# each clock a second time, so a clock enters the gate on two pins. The tree
# builder fed the two pins from different leaves, and the timer then takes the
# early arrival through one pin and the late arrival through the other, which
# no reconvergence credit removes: up to 67 ps of skew at the fast corner
# between any two of the top's registers, and hold cells on short paths
# between them (scan inputs, port registers, write bus). Every pin that a
# clock reaches on a gate is joined to the net of its first such pin.
set joined 0
foreach gate [get_cells -filter "ref_name =~ OA222* || ref_name =~ AO222* || ref_name =~ AO22* || ref_name =~ OA22*" *] {
  set first {}
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set clock [get_name $clocks]
    set net [get_nets -of_objects $pin]
    if {![dict exists $first $clock]} {
      dict set first $clock $net
    } elseif {[get_full_name [dict get $first $clock]] ne [get_full_name $net]} {
      disconnect_pin $net $pin
      connect_pin [dict get $first $clock] $pin
      remove_unloaded_buffers $net
      incr joined
    }
  }
}
estimate_parasitics -placement
puts "clock mux pins: $joined joined to their clock's first net"

# The core domain's clock mux, which every SRAM clock must pass, as the RTL
# has it.
set core_mux {}
foreach gate [get_cells -filter "ref_name =~ OA222* || ref_name =~ AO222* || ref_name =~ AO22* || ref_name =~ OA22*" *] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name $clocks] eq "core_clk"} {
      set core_mux $gate
    }
  }
}
if {$core_mux eq ""} {
  utl::error FLW 13 "no clock mux takes core_clk"
}
set mux_net [get_nets -of_objects [output_pin $core_mux]]

# SCAN CLOCK AT THE CLOCK MUXES
# In test mode the top's registers take scan_clk0 through the muxes. The tree
# builder balances scan_clk0 over the two muxes and the group-0 tile pins, and
# in one build it brought scan_clk0 to the core mux 90 ps after core_clk, so
# every register of the top came 90 ps late in test mode, with that much more
# clock path under the 5% derates of every path to and from the tiles (run
# record "Spare cells and the incremental ECO"). The scan pins of each mux
# are moved up the scan_clk0 tree, together, until scan_clk0 reaches the mux
# no later than core_clk reaches the core mux.
# Arrivals are read at the gates' input pins, because at the output the
# flow's input delay on test_mode comes through the select pins as data on
# scan_clk0.
set ::arrival_scene fast
set core_at_mux {}
foreach pin [get_pins -of_objects $core_mux -filter "direction == input"] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_name $clocks] eq "core_clk"} {
    set core_at_mux [late_arrival $pin core_clk]
  }
}
foreach gate [get_cells -filter "ref_name =~ OA222* || ref_name =~ AO222* || ref_name =~ AO22* || ref_name =~ OA22*" *] {
  set scan_pins {}
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name $clocks] eq "scan_clk0"} {
      lappend scan_pins $pin
    }
  }
  if {![llength $scan_pins]} {
    continue
  }
  set net [get_nets -of_objects [lindex $scan_pins 0]]
  set steps 0
  while {[late_arrival [lindex $scan_pins 0] scan_clk0] > $core_at_mux} {
    set parent [parent_net $net]
    if {$parent eq ""} {
      break
    }
    foreach pin $scan_pins {
      disconnect_pin $net $pin
      connect_pin $parent $pin
    }
    remove_unloaded_buffers $net
    set net $parent
    incr steps
    estimate_parasitics -placement
  }
  puts [format "%s: scan_clk0 pins lifted %d nets, out at %.1f ps against core_clk's %.1f ps" \
    [get_full_name $gate] $steps [late_arrival [lindex $scan_pins 0] scan_clk0] $core_at_mux]
}

set core_sample [register_sample core_clk]
set core_mean [mean_arrival $core_sample core_clk]
puts [format "core_clk: top registers at %.1f ps (late, fast corner)" $core_mean]

# SRAM CLOCKS
# An SRAM holds its inputs 50 ps after its clock, and every input comes from
# a register of the top or a tile. The tree builder balanced each SRAM's
# clock gate with the registers and then buffered the gated net on its own,
# which brought the SRAM clock 115 to 175 ps after the write-bus registers
# at the fast corner, and most of the top's hold cells went onto the write
# data. The gate, which stands in the spine (cts_pre.tcl), now drives its
# SRAM directly and takes its clock from a net higher up the tree, so that
# the SRAM clock arrives sram_lead ahead of the registers at the fast corner,
# and no more than 25 ps ahead of that, with delay buffers. The lead is kept
# small, because the SRAM clock's wires do not slow down at the slow corner
# as its buffers do, while the SRAM's read delay comes from a typical view
# and the tiles' read registers are clocked later there: with a lead of
# 20 ps, the read data reached the tiles only 9 ps after their hold at SS.
set sram_lead 5.0
# An SRAM clock that comes early at FF comes earlier still at SS, where its
# wires slow down less than the registers' buffers, and its read data then
# reaches the tile's read registers before their hold. With the SRAMs up to
# 25 ps early at FF, tile 5's B SRAM missed that hold by 15 ps in flat timing
# at SS (record "Release 1.4", first start), so delay buffers now bring every
# SRAM clock within 10 ps of the target.
set sram_floor 10.0
set sram_target [expr {$core_mean - $sram_lead}]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

set sram_gates {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  if {![regexp {u_sram_[ab]\.u_clock_gate\.u_icg$} [get_full_name $gate]]} {
    continue
  }
  replace_cell $gate ICGx4_ASAP7_75t_R
  set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]

  # Buffers of the gated net, between the gate and the SRAM.
  set sram_clock {}
  set buffers {}
  set front [list $gated]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {^BUF} [get_property $cell ref_name]]} {
        lappend buffers $cell
        lappend front [get_nets -of_objects [output_pin $cell]]
      } else {
        lappend sram_clock $load
      }
    }
  }
  if {[llength $sram_clock] != 1 || [get_property [get_cells -of_objects $sram_clock] ref_name] ne "fakeram7_64x256"} {
    utl::error FLW 11 "clock gate [get_full_name $gate] does not drive exactly one SRAM"
  }
  set sram_net [get_nets -of_objects $sram_clock]
  if {[get_full_name $sram_net] ne [get_full_name $gated]} {
    disconnect_pin $sram_net $sram_clock
    connect_pin $gated $sram_clock
  }
  foreach cell $buffers {
    set out [get_nets -of_objects [output_pin $cell]]
    delete_instance $cell
    delete_net $out
  }
  estimate_parasitics -placement
  lappend sram_gates [list $gate $sram_clock [llength $buffers]]
}

# Nets of the register tree behind the core domain's clock mux, each with the
# arrival at its driver, the mux output first. A net ahead of the mux would
# clock the SRAMs with core_clk in test mode too, and the netlist would no
# longer match the RTL.
set tree_nets [list $mux_net [lindex [rise_arrival [output_pin $core_mux] core_clk] 1]]
set front [list $mux_net]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {![regexp {^BUF} [get_property $cell ref_name]]} {
      continue
    }
    set out [output_pin $cell]
    set times [rise_arrival $out core_clk]
    if {$times ne ""} {
      lappend tree_nets [get_nets -of_objects $out] [lindex $times 1]
    }
    lappend front [get_nets -of_objects $out]
  }
}
puts [format "register tree: %d nets behind the clock mux %s" [expr {[llength $tree_nets] / 2}] [get_full_name $core_mux]]
# A tap chain: buffers evenly spaced from the driver of a tree net to a
# clock gate, about 60 um apart, so that no wire of it is long.
proc build_tap_chain {clock_pin net name} {
  set gate [get_cells -of_objects $clock_pin]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set stages [expr {max(1, int(ceil([distance $driver $gate] / 60.0)))}]
  lassign [cell_location $driver] x0 y0
  lassign [cell_location $gate] x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  disconnect_pin [get_nets -of_objects $clock_pin] $clock_pin
  connect_pin $net $clock_pin
  set chain {}
  set load $clock_pin
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set share [expr {($stage - 0.5) / $stages}]
    set x [expr {$x0 + $share * ($x1 - $x0)}]
    set y [expr {$y0 + $share * ($y1 - $y0)}]
    set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $load \
      -location [list $x $y] -buffer_name ${name}_tap -net_name ${name}_tap]
    lappend chain $buffer
    set load [input_pin $buffer]
  }
  return $chain
}

proc remove_tap_chain {chain clock_pin net} {
  disconnect_pin [get_nets -of_objects $clock_pin] $clock_pin
  foreach buffer $chain {
    set out [get_nets -of_objects [output_pin $buffer]]
    delete_instance $buffer
    delete_net $out
  }
  connect_pin $net $clock_pin
}

set left_leaves {}
foreach entry $sram_gates {
  lassign $entry gate sram_clock removed
  # The gate takes its clock through a chain of tap buffers of its own from
  # a net of the register tree. The nets are tried from the latest to the
  # earliest, leaving out those too late to reach the target through the gate
  # and its wire, and the first that brings the SRAM clock to the target is
  # kept, or else the earliest.
  set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
  set leaf_net [get_nets -of_objects $clock_pin]
  set name [string map {\\ {} [ _ ] _ . _} [get_full_name $gate]]
  set candidates {}
  foreach {net time} $tree_nets {
    if {$time <= $sram_target - 50.0} {
      lappend candidates [list $time $net]
    }
  }
  set tries 0
  set chain {}
  set net $leaf_net
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {[llength $chain]} {
      remove_tap_chain $chain $clock_pin $net
    }
    set net [lindex $candidate 1]
    set chain [build_tap_chain $clock_pin $net $name]
    estimate_parasitics -placement
    incr tries
    if {[late_arrival $sram_clock core_clk] <= $sram_target} {
      break
    }
  }
  set added [delay_clock_load $clock_pin $sram_clock core_clk [expr {$sram_target - $sram_floor}] $name]
  lappend left_leaves [get_full_name $leaf_net]
  puts [format "%s: %d buffers removed, %d taps tried, %d tap buffers, %d delay buffers, SRAM clock at %.1f ps" \
    [get_full_name $gate] $removed $tries [llength $chain] $added [late_arrival $sram_clock core_clk]]
}
# Two gates can have left the same leaf, and a removal up the tree can take
# another gate's leaf with it, so each leaf is looked up again by name.
puts [format "SRAM gates left %d leaf nets, %d of them apart" [llength $left_leaves] [llength [lsort -unique $left_leaves]]]
foreach name [lsort -unique $left_leaves] {
  if {[[ord::get_db_block] findNet $name] eq "NULL"} {
    continue
  }
  remove_unloaded_buffers [get_nets [string map {\[ \\[ \] \\]} $name]]
}
estimate_parasitics -placement

# TILE CLOCK PINS
# A tile's registers come its own insertion delay (from its timing view)
# after its clock pin, midway between early and late arrival, and are aimed
# at the mean of the top's registers on the same clock. In capture, a tile of
# groups 1 to 3 meets the top's registers across 58 ps of hold uncertainty
# between scan clocks, on more inputs than outputs, so its scan clock pin is
# aimed scan_group_lead earlier, within the 30 ps that the budgets allow
# between the levels. scan_clk1 to scan_clk3 reach only their group's two
# tiles, so their trees are short and get buffers at their roots first. Each
# tile pin that is still early is then delayed on its own with small
# buffers. Late pins are left as they are. The routed wires bring the tile
# pins 15 to 20 ps later at SS than these estimates (run record "Tile clock
# pins"), so every pin is aimed route_allowance early. The scan trees' pins
# moved 7 to 30 ps later once routed, and with a lead of 20 ps a group-3
# tile ended 31.1 ps ahead of the top's registers at SS, so the lead is 10 ps.
set scan_group_lead 10.0
set route_allowance 15.0
proc view_insertion {pin} {
  set handle [open $::env(TILE_LIB)]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  set body [string range $text $start [string first "pin(" $text [expr {$start + 5}]]]
  set sum 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first $kind $body]
    if {$at < 0 || ![regexp {values\("([^"]*)"} [string range $body $at end] -> values]} {
      utl::error FLW 12 "the tile view gives no $kind at $pin"
    }
    set sum [expr {$sum + [lindex [split $values ,] 2]}]
  }
  expr {$sum / 2.0}
}

# The flow's constraints leave test_mode free, and its input delay reaches the
# registers through the clock muxes' select pins as data on the scan clocks.
# The scan clocks are measured with test_mode held high.
set ::arrival_scene slow
set core_sample [register_sample core_clk]
set core_middle [mean_arrival $core_sample core_clk middle]
set_case_analysis 1 [get_ports test_mode]
set scan_middle [mean_arrival [register_sample scan_clk0] scan_clk0 middle]
set pin_target(core_clk) [expr {$core_middle - [view_insertion core_clk]}]
set pin_target(scan_clk) [expr {$scan_middle - [view_insertion scan_clk]}]
puts [format "tile pins: core_clk aimed at %.1f ps, scan_clk at %.1f ps" $pin_target(core_clk) $pin_target(scan_clk)]

proc tile_pins {name} {
  set pins {}
  foreach tile [get_cells -filter "ref_name == cre_tile" *] {
    lappend pins [get_pins -of_objects $tile -filter "name == $name"]
  }
  return $pins
}

proc pin_clock {pin} {
  get_name [lindex [get_property $pin clocks] 0]
}

foreach group {1 2 3} {
  set pins {}
  foreach pin [tile_pins scan_clk] {
    if {[pin_clock $pin] eq "scan_clk$group"} {
      lappend pins $pin
    }
  }
  set root [get_name [get_nets -of_objects [get_ports scan_clk$group]]]
  set added 0
  set floor [expr {$pin_target(scan_clk) - $scan_group_lead - $route_allowance - 15.0}]
  while {[mean_arrival $pins scan_clk$group middle] < $floor && $added < 30} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $root \
      -buffer_name scan_clk${group}_delay -net_name scan_clk${group}_delay
    estimate_parasitics -placement
    incr added
  }
  puts [format "scan_clk%d: %d root buffers" $group $added]
}

foreach name {core_clk scan_clk} {
  foreach pin [tile_pins $name] {
    set clock [pin_clock $pin]
    set target [expr {$pin_target($name) - $route_allowance}]
    if {$clock ni {core_clk scan_clk0}} {
      set target [expr {$target - $scan_group_lead}]
    }
    set label [string map {\\ {} [ _ ] _ . _ / _} [get_full_name $pin]]
    set added [delay_clock_load $pin $pin $clock [expr {$target - 6.0}] $label middle]
    puts [format "%s (%s): %d buffers, %.1f ps against %.1f ps" [get_full_name $pin] $clock $added \
      [arrival $pin $clock middle] $target]
  }
}
unset_case_analysis [get_ports test_mode]
detailed_placement

# PORT BUDGETS
# The SDC times the ports against the mean register arrival once the tree
# exists, so it is read again and timing repaired against the new budgets.
# Design rules go first, because the enable net of the SRAM clock gates
# still broke the slew limit at this point. Hold is left to the global
# routing stage: the clock nets' estimate here is on M5 alone, and hold cells
# placed against it were half of those needed once the clocks were routed,
# the rest came on top. The router's setup repair still pads hold as it
# goes (362 buffers in release 1.1, 25 um2 of which no mode needed at
# sign-off, run record "Margins at the top"), so its hold buffers are taken
# out again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
set hold_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
if {[llength $hold_buffers]} {
  remove_buffers {*}$hold_buffers
}
puts "tree hook: [llength $hold_buffers] hold buffers of the setup repair taken out"
detailed_placement
check_placement -verbose
