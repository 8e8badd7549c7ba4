# Worst setup and hold slack through each net of a change, and its worst
# slew, at one mode and corner, on the parasitics that sign-off extracted.
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)

# The port budgets follow the mean register arrival behind the built tree.
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set nets [get_nets -quiet $::env(PATHS_NETS)]
if {[llength $nets] == 0} {
  error "no net matches $::env(PATHS_NETS)"
}

proc slack_through {net side} {
  set paths [find_timing_paths -through $net -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  set path [lindex $paths 0]
  return [format "%.1f" [get_property $path slack]]
}

proc end_of {net side} {
  set paths [find_timing_paths -through $net -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [get_full_name [get_property [lindex $paths 0] endpoint]]
}

set report [open $::env(PATHS_REPORT) w]
puts $report "# mode $::env(PATHS_MODE), corner $::env(PATHS_CORNER), $::env(PATHS_SPEF)"
puts $report "# net setup_ps hold_ps slew_ps setup_endpoint hold_endpoint"
foreach net [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $nets] {
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    foreach edge {rise fall} {
      set value [get_property $pin slew_max_$edge]
      if {$value ne "" && $value > $slew} {
        set slew $value
      }
    }
  }
  puts $report [format "%s %s %s %.1f %s %s" [get_full_name $net] [slack_through $net max] \
    [slack_through $net min] $slew [end_of $net max] [end_of $net min]]
}
close $report
