foreach lef $::env(DROP_LEFS) {
  read_lef $lef
}
read_def $::env(DROP_DEF)
set tech [ord::get_db_tech]
set block [ord::get_db_block]

# LAYER RESISTANCE
# Ohms a square: the platform's wire resistance per micron times each layer's
# minimum width, and ohms a cut for the vias. The platform stops at M7, so M8
# and M9 take M7's figure and V9 takes V8's.
set sheet {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
foreach {layer ohms} $sheet {
  [$tech findLayer $layer] setResistance $ohms
}

# LOADS
set watts [dict create]
set table [open $::env(DROP_LOADS)]
while {[gets $table line] >= 0} {
  lassign [split $line \t] name power
  dict set watts $name $power
}
close $table

set found 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
    incr found
  }
}
if {$found != [dict size $watts]} {
  puts "Error: [expr {[dict size $watts] - $found}] loads name no instance of the layout"
  exit 1
}

# SOLVE
# The bump points alone feed each net. The strap pins at the die edge are not
# read as sources once -vsrc is given.
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  analyze_power_grid -net $net -vsrc $::env(DROP_SOURCES)/$net.vsrc \
    -voltage_file $::env(DROP_OUT)/$net.voltage.csv
}
