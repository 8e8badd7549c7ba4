proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

set_thread_count [setting SYNTH_THREADS 4]

# LIBRARIES
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
set_dont_use [setting SYNTH_DONT_USE]

# REGISTER RULES
# Registers keep their polarity and names, and equal or constant ones stay, so
# that sign-off's RTL check and the equivalence job can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
set read_options [list -top $top]
foreach module [setting SYNTH_BLACKBOXES] {
  lappend read_options -blackbox $module
}
foreach folder [setting SYNTH_INCLUDES] {
  lappend read_options -include $folder
}
set sources {}
foreach source [setting SYNTH_SOURCES] {
  if {[file extension $source] eq ".f"} {
    set handle [open $source]
    foreach line [split [read $handle] "\n"] {
      set line [string trim $line]
      if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
        lappend sources $line
      }
    }
    close $handle
  } else {
    lappend sources $source
  }
}
read_rtl {*}$read_options {*}$sources
link_design $top
# An SDC that sources the sign-off helpers needs their folder opened.
set sdc_options {}
foreach folder [setting SYNTH_SDC_DIRS] {
  lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options [setting SYNTH_SDC]

# Instantiated clock gates stay as written, the always-enabled ones too.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# BUILD
synthesize -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_self_check > $out/synth_self_check.txt
write_netlist $out/synth.v
