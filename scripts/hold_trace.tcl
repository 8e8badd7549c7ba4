# DESIGN
# Paths come from TRACE_LIBS, TRACE_ODB, TRACE_SPEF, TRACE_SDC and TRACE_OUT, and TRACE_GATES
# names the clock gates whose position, clock and enable paths are reported.

foreach lib $::env(TRACE_LIBS) { read_liberty $lib }
read_db $::env(TRACE_ODB)
read_spef $::env(TRACE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set out $::env(TRACE_OUT)
file mkdir $out
set block [ord::get_db_block]

proc name {object} { get_full_name $object }
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
proc constant {pin} { expr {[sta::pin_sim_logic_value $pin] in {0 1}} }

# Clock arrival of a rising edge at a pin, in ps: {clock early late}
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    foreach line [split $text \n] {
        if {[regexp {\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late]} { return [list $clock $early $late] }
    }
    return {}
}

# First clock gate up the clock net of an instance pin, and the buffers passed
proc clock_source {iterm} {
    set depth 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list none $depth] }
        set driver ""
        foreach other [$net getITerms] { if {[$other getIoType] eq "OUTPUT"} { set driver $other } }
        if {$driver eq ""} { return [list port $depth] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [list [$inst getName] $depth] }
        if {![regexp {^(BUF|INV|HB)} $master]} { return [list "[$inst getName] ($master)" $depth] }
        set iterm [$inst findITerm A]
        incr depth
    }
}

proc location {inst} {
    set box [$inst getBBox]
    format "%.2f %.2f" [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# MEAN ARRIVAL
set report [open $out/mean.txt w]
foreach clock [lmap clock [all_clocks] { name $clock }] {
    if {[catch {mean_clock_arrival $clock} mean]} continue
    puts $report "mean $clock [ps [expr {$mean * 1e-12}]]"
}
puts $report "reference [get_full_name [lindex [at_mean_arrival core_clk] end]]"
dict for {corner pins} [::clock_arrival::sinks core_clk] { puts $report "registers $corner [dict size $pins]" }
close $report

# CLOCK PINS
# Every register clock pin with its arrival and the gate (or mux) it hangs from
set report [open $out/clock_pins.tsv w]
foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [clock_source $iterm] source depth
    set times [arrival $pin]
    if {![llength $times]} continue
    lassign $times clock early late
    puts $report [join [list [name $pin] $clock $early $late $source $depth [location $inst]] \t]
}
close $report

# HOLD CELLS
# Each hold cell with the ports and register modules that start its cone and the pins it pads
set report [open $out/hold_cells.tsv w]
foreach cell [get_cells hold*] {
    set inst [$block findInst [name $cell]]
    set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    set ports {}
    set starts {}
    foreach start [get_fanin -to $input -startpoints_only -flat] {
        if {[$start is_top_level_port]} {
            if {![constant $start]} { lappend ports [name $start] }
        } else {
            lappend starts [name [$start instance]]
        }
    }
    set ends [lmap end [get_fanout -from $output -endpoints_only -flat] { name $end }]
    puts $report [join [list [name $cell] [get_property $cell ref_name] [location $inst] \
        [join $ports ,] [llength $starts] [join [lrange [lsort -unique $starts] 0 20] ,] \
        [llength $ends] [join [lrange $ends 0 20] ,]] \t]
}
close $report

# GATES
set report [open $out/gates.txt w]
foreach gate $::env(TRACE_GATES) {
    foreach icg [get_cells $gate] {
        set inst [$block findInst [name $icg]]
        lassign [arrival [get_pins [name $icg]/CLK]] clock early late
        puts $report "gate [name $icg] at [location $inst] CLK $clock $early $late from [clock_source [$inst findITerm CLK]]"
        with_output_to_variable text { report_checks -to [get_pins [name $icg]/ENA] -path_delay max -format full_clock_expanded -digits 1 }
        puts $report $text
        with_output_to_variable text { report_checks -to [get_pins [name $icg]/ENA] -path_delay min -format full_clock_expanded -digits 1 }
        puts $report $text
    }
}
close $report

# PORT ENDPOINTS
set report [open $out/port_ends.tsv w]
foreach port [all_inputs] {
    if {[regexp {^(scan|test_mode|core_clk|reg_clk)} [name $port]]} continue
    foreach end [get_fanout -from $port -endpoints_only -flat] { puts $report "[name $port]\t[name $end]" }
}
close $report
