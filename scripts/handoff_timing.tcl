# INPUTS
foreach file [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "MISS  input $file does not exist or is empty"
    exit 1
  }
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# Output delays with a reference pin are noted with their ports, so that
# each port's own figure can be found once the design is timed.
set ::output_calls {}
if {[info exists ::env(HANDOFF_REFERENCES)]} {
  rename ::set_output_delay ::handoff_set_output_delay
  proc ::set_output_delay {args} {
    if {[lsearch -exact $args -reference_pin] >= 0} {
      lappend ::output_calls $args
    }
    uplevel 1 [list ::handoff_set_output_delay {*}$args]
  }
}

# The markers bound the messages of the constraint file alone, which the
# comparison reads from this session's log.
set ::clock_tree_built 1
puts "constraints begin $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
puts "constraints end"
set_propagated_clock [all_clocks]

# The file's output loads came after the parasitics, which the timer then
# holds wrongly until they are read again.
read_spef $::env(HANDOFF_SPEF)

# WHOLE DESIGN
proc slack_or_none {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  format %.3f $value
}

set figures [open $::env(HANDOFF_FIGURES) w]
puts $figures "setup_wns [slack_or_none [sta::worst_slack -max]]"
puts $figures "setup_tns [format %.3f [sta::total_negative_slack -max]]"
puts $figures "hold_wns [slack_or_none [sta::worst_slack -min]]"
puts $figures "hold_tns [format %.3f [sta::total_negative_slack -min]]"

# ENDPOINTS
# An endpoint is timed where it has a finite slack.
set setup_count 0
set hold_count 0
foreach pin [sta::endpoints] {
  if {[slack_or_none [get_property $pin slack_max]] ne "none"} {
    incr setup_count
  }
  if {[slack_or_none [get_property $pin slack_min]] ne "none"} {
    incr hold_count
  }
}
puts $figures "setup_endpoints $setup_count"
puts $figures "hold_endpoints $hold_count"

# PORTS
# The worst slack through each port, so that a port delay that moves shows
# even where it does not set the design's worst path.
foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
  set object [get_ports $port]
  puts $figures "port $port [slack_or_none [get_property $object slack_max]]\
    [slack_or_none [get_property $object slack_min]]"
}
close $figures

# REFERENCE ARRIVALS
# A constraint file that counts its port delays from a register's clock
# arrival keeps each reference in a variable, as the words
# '-clock CLOCK -reference_pin PIN'. The rising arrival at that pin, early
# and late, is what a stand-alone file must add.
if {[info exists ::env(HANDOFF_REFERENCES)]} {
  set references [open $::env(HANDOFF_REFERENCES) w]
  foreach name [lsort [info globals]] {
    if {[array exists ::$name]} {
      continue
    }
    set value [set ::$name]
    if {[catch {llength $value} words] || $words != 4
        || [lindex $value 0] ne "-clock" || [lindex $value 2] ne "-reference_pin"} {
      continue
    }
    set clock [lindex $value 1]
    set pin [lindex $value 3]
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-\\d.]+):(\[-\\d.]+)" $text -> early late]} {
      puts "MISS  no rising arrival of $clock at [get_full_name $pin]"
      exit 1
    }
    set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    puts $references "reference $name $clock [get_full_name $pin] $edge $early $late"
  }
  close $references
}

# OUTPUT CREDITS
# An output delay with a reference pin ends on that register's clock path,
# and the timer credits the tree that it shares with the launching register.
# The credit of each port's worst path, clock arrival and common tree
# together, is what a stand-alone file must take off the port's delay.
proc output_call {words} {
  set side ""
  set flags {}
  set positional {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock { set clock [lindex $words [incr index]] }
      -reference_pin { incr index }
      -max - -min { set side [string range $word 1 end] }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend flags $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  set ports {}
  foreach object [lindex $positional end] {
    foreach port [get_ports $object] {
      lappend ports [get_full_name $port]
    }
  }
  list [get_name [get_clocks $clock]] $side $flags $ports
}

if {[info exists ::env(HANDOFF_REFERENCES)]} {
  set references [open $::env(HANDOFF_REFERENCES) a]
  set number 0
  foreach call $::output_calls {
    incr number
    lassign [output_call $call] clock side flags ports
    if {$side eq ""} {
      puts "MISS  output delay call $number gives neither -max nor -min"
      exit 1
    }
    puts $references "output_call $number $clock $side [llength $ports] $flags"
    # A port that several registers reach gets the one credit that gives its
    # worst path the project's slack: the credit of each path comes off its
    # slack, and the worst of what is left is where the stand-alone file's
    # port delay puts the port. With one register this is that path's credit.
    foreach port $ports {
      set credit none
      set worst {}
      set bare {}
      foreach path_end [find_timing_paths -to [get_ports $port] -path_delay $side \
                          -group_path_count 50 -endpoint_path_count 50 -unique_paths_to_endpoint] {
        if {![$path_end is_output_delay] || [get_name [$path_end target_clk]] ne $clock} {
          continue
        }
        set path_credit [expr {[$path_end target_clk_arrival] - [$path_end target_clk_time] + [$path_end crpr]}]
        set slack [$path_end slack]
        set path_bare [expr {$side eq "max" ? $slack - $path_credit : $slack + $path_credit}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$bare eq "" || $path_bare < $bare} {
          set bare $path_bare
        }
      }
      if {$worst ne ""} {
        set credit [format %.3f [sta::time_sta_ui [expr {$side eq "max" ? $worst - $bare : $bare - $worst}]]]
      }
      puts $references "output $number $port $credit"
    }
  }
  close $references
}
