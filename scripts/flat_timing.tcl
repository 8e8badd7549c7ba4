# INPUTS
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) \
  $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF) $::env(FLAT_SDC)]
foreach file $inputs {
  if {![file readable $file]} {
    puts "MISS  input $file does not exist"
    exit 1
  }
}
set report [open $::env(FLAT_REPORT) w]
puts $report "mode $::env(FLAT_MODE)"
puts $report "corner $::env(FLAT_CORNER)"

# LIBRARIES AND NETLISTS
# The tile's Liberty view is not read, so that each tile instance links to
# the tile's own netlist.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design cre_top

set tiles [get_cells -filter "ref_name == cre_tile" *]
if {[llength $tiles] != 8} {
  puts "MISS  [llength $tiles] tile instances linked, 8 expected"
  exit 1
}
puts $report "cells [llength [get_cells -hierarchical *]]"

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# CONSTRAINTS
# The port budgets follow the mean register arrival, which here counts the
# tiles' registers as well as the top's.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# SHIFT
# In shift the tile's read gate has ENA held low by test_mode and passes the
# clock through SE, which the timer ignores once ENA is constant. The tile's
# own shift file leaves ENA unknown, and so must every instance here.
# The shift file cuts hold into the later groups' tiles with -to their pins,
# which in the flat design are hierarchical pins where no path ends, so the
# same cut is made through them.
if {$::env(FLAT_MODE) eq "shift"} {
  foreach tile $tiles {
    set_logic_dc [get_pins [get_full_name $tile]/u_tile_read_port.u_read_gate.u_icg/ENA]
  }
  if {![info exists ::late_inputs] || [llength $::late_inputs] == 0} {
    puts "MISS  the shift file gave no list of the later groups' tile inputs"
    exit 1
  }
  set_false_path -hold -from [get_clocks scan_clk0] -through $::late_inputs
}

# The SDC's output loads came after the top's parasitics, which the timer
# then holds wrongly until the file is read again.
read_spef $::env(FLAT_TOP_SPEF)

# ANNOTATION
# Drivers without parasitics count only where they have loads. Tie cells and
# unused outputs are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "MISS  parasitic annotation report not understood"
  exit 1
}
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  } elseif {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  if {$driver eq ""} {
    puts "MISS  unannotated driver $name not found"
    exit 1
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "unannotated driver $name"
    incr unannotated
  }
}
puts $report "unannotated $unannotated"
puts $report "partial $partial"

# WHOLE DESIGN
proc slack_or_none {value} {
  if {abs($value) > 1e20} {
    return none
  }
  format %.1f $value
}
puts $report "setup_wns [slack_or_none [sta::worst_slack -max]]"
puts $report "setup_tns [format %.1f [sta::total_negative_slack -max]]"
puts $report "hold_wns [slack_or_none [sta::worst_slack -min]]"
puts $report "hold_tns [format %.1f [sta::total_negative_slack -min]]"

# TILE BOUNDARY
# Every path through a pin of a tile instance, in either direction.
set boundary {}
foreach tile $tiles {
  lappend boundary {*}[get_pins [get_full_name $tile]/*]
}
foreach side {max min} name {setup hold} {
  sta::redirect_string_begin
  report_checks -through $boundary -path_delay $side -format end -group_path_count 1
  set worst [sta::redirect_string_end]
  set slack none
  foreach line [split $worst "\n"] {
    if {[regexp {\s(-?\d+\.\d+)\s+\((VIOLATED|MET)\)$} $line -> value]} {
      if {$slack eq "none" || $value < $slack} {
        set slack $value
      }
    }
  }
  puts $report "boundary_${name} $slack"
}

# CLOCK ARRIVAL
# Mean rising-edge arrival at the registers of each level and at each tile's
# clock pins, with the real trees of both levels.
proc rise_arrival {pin clock} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-\\d.]+):(\[-\\d.]+)" $text -> early late]} {
    return {}
  }
  list $early $late
}

set clocks [open $::env(FLAT_CLOCKS) w]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set middles {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set level top
    regexp {^(tile\[\d+\]\.u_tile)/} [get_full_name $pin] -> level
    set times [rise_arrival $pin $clock]
    if {$times ne ""} {
      dict lappend middles $level [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
    }
  }
  dict for {level values} $middles {
    puts $clocks [format "registers %s %s %d %.1f %.1f %.1f" $level $clock [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values]]
  }
  foreach tile $tiles {
    foreach name {core_clk scan_clk} {
      set times [rise_arrival [get_pins [get_full_name $tile]/$name] $clock]
      if {$times ne ""} {
        puts $clocks "pin [get_full_name $tile] $name $clock [join $times]"
      }
    }
  }
}
close $clocks

# PATHS
set paths $::env(FLAT_PATHS)
report_checks -through $boundary -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $paths
report_checks -through $boundary -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} >> $paths
report_checks -path_delay min_max -group_path_count 3 -format full_clock_expanded >> $paths
puts $report "end $paths"
close $report
