# METAL-ONLY ECO
# Pins move between nets on a routed and filled database, and only the
# touched nets are routed again. Cells and fill stay as they are.
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set out $::env(ECO_OUT)
file mkdir $out

proc fail {message} {
  utl::error FLW 70 $message
}

proc iterm_of {block name {where ""}} {
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin]} {
    fail "$where$name is not INSTANCE/PIN"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "${where}instance $inst_name does not exist, and the change may create none"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$where[[$inst getMaster] getName] has no pin $pin ($name)"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    fail "$where$name is a supply pin"
  }
  return $iterm
}

proc is_spare {iterm} {
  return [string match spare_* [[$iterm getInst] getName]]
}

proc is_tie_net {net} {
  return [expr {$net ne "NULL" && [regexp {^spare_\d+_(high|low)$} [$net getName]]}]
}

# CHANGE FILE
# One edit a line: net NAME, disconnect INSTANCE/PIN, connect INSTANCE/PIN NET.
# Every instance must already exist. A pin that is on a net is disconnected
# first, except a spare input on its tie net, which leaves it on its own. A
# pin that was on a net ends on one, so nothing is left floating.
set edits {}
set new_nets {}
set state [dict create]
set changes [open $::env(ECO_CHANGES)]
set line_number 0
while {[gets $changes line] >= 0} {
  incr line_number
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set where "$::env(ECO_CHANGES):$line_number"
  lassign $words kind pin net_name
  if {$kind in {connect disconnect}} {
    set iterm [iterm_of $block $pin "$where: "]
    if {![dict exists $state $pin]} {
      set net [$iterm getNet]
      dict set state $pin [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  switch -- $kind:[llength $words] {
    net:2 {
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL" || $name in $new_nets} {
        fail "$where: net $name exists already"
      }
      lappend new_nets $name
    }
    disconnect:2 {
      if {[dict get $state $pin] eq ""} {
        fail "$where: $pin is on no net"
      }
      dict set state $pin ""
    }
    connect:3 {
      if {[$block findNet $net_name] eq "NULL" && $net_name ni $new_nets} {
        fail "$where: net $net_name does not exist and no earlier line makes it"
      }
      set was [dict get $state $pin]
      if {$was ne "" && !([is_spare $iterm] && [is_tie_net [$block findNet $was]])} {
        fail "$where: $pin is on $was and must be disconnected first"
      }
      dict set state $pin $net_name
    }
    default {
      fail "$where: cannot read '$line'"
    }
  }
  lappend edits $words
}
close $changes
if {[llength $edits] == 0} {
  fail "$::env(ECO_CHANGES) holds no edit"
}
dict for {pin net_name} $state {
  if {$net_name eq "" && [[iterm_of $block $pin] getNet] ne "NULL"} {
    fail "$pin is left on no net"
  }
}

# SNAPSHOTS
# Cells and fill with their places, pins of the block, each cell's nets, and
# the wires of every net by layer. A via counts on its cut and both metals.
proc snapshot_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc snapshot_pins {block} {
  set pins {}
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$bterm getName] [lsort $boxes]
  }
  set outline {}
  foreach box [list [$block getDieArea] [$block getCoreArea]] {
    lappend outline [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return [list $outline $pins]
}

proc snapshot_connections {block} {
  set connections {}
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set connections [$inst getName] $pins
  }
  return $connections
}

proc via_layers {via} {
  if {![info exists ::via_layers($via)]} {
    set layers {}
    foreach box [$via getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
    set ::via_layers($via) [lsort -unique $layers]
  }
  return $::via_layers($via)
}

proc add_shape {var net shape layers} {
  upvar 1 $var wires
  foreach layer $layers {
    lappend wires($layer,$net) $shape
  }
}

proc snapshot_wires {block var} {
  upvar 1 $var wires
  array unset wires
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          add_shape wires $name [list [$via getName] {*}$box] [via_layers $via]
        } else {
          add_shape wires $name $box [[$shape getTechLayer] getName]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          add_shape wires $name [list [$via getName] {*}$box] [via_layers $via]
        } else {
          add_shape wires $name $box [[$sbox getTechLayer] getName]
        }
      }
    }
  }
  foreach key [array names wires] {
    set wires($key) [lsort $wires($key)]
  }
}

set cells_before [snapshot_cells $block]
set pins_before [snapshot_pins $block]
set connections_before [snapshot_connections $block]
snapshot_wires $block before

# EDIT
# The global router follows the edits, and the touched nets lose their
# wires. Spares and their tie nets are dont_touch, which also bars changes
# of their connections, so that is lifted for the edit and set again after.
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

set touched {}
set kept {}
proc edit_net {net} {
  if {$net eq "NULL"} {
    return
  }
  if {$net ni $::touched} {
    lappend ::touched $net
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::kept $net
  }
}
proc edit_pin {iterm} {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::kept $inst
  }
  edit_net [$iterm getNet]
}

foreach edit $edits {
  lassign $edit kind first second
  switch $kind {
    net {
      odb::dbNet_create $block $first
    }
    disconnect {
      set iterm [iterm_of $block $first]
      edit_pin $iterm
      $iterm disconnect
    }
    connect {
      set iterm [iterm_of $block $first]
      edit_pin $iterm
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      set net [$block findNet $second]
      edit_net $net
      $iterm connect $net
    }
  }
}
foreach object $kept {
  $object setDoNotTouch 1
}

# Every touched net keeps exactly one driver. One with no load left (a tie
# net whose last spare was taken) is left without wires.
set routed {}
foreach net $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    fail "net [$net getName] has $drivers drivers after the change"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {$loads == 0} {
    puts "note: [$net getName] has no load left and stays unrouted"
  } else {
    lappend routed $net
  }
}
global_route -end_incremental

# ROUTING
# The flow's detailed routing options, on the nets that lost their wires,
# against the standing ones.
set route [list detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]
if {[catch {tee -variable route_log $route}]} {
  # The router can stop with DRT-1231 on standing nets beside the change.
  # Those nets are not ripped up here, because the change would then reach
  # beyond its own nets, so the stage stops and names them. The names are
  # read from the log, since the error carries only its number.
  set standing {}
  foreach line [split $route_log \n] {
    if {![string match *DRT-1231* $line]} {
      continue
    }
    foreach word [regexp -all -inline {[^\s,;:'"()]+} [string map {\\ {}} $line]] {
      set net [$block findNet $word]
      if {$net ne "NULL" && $net ni $routed && [$net getSigType] ni {POWER GROUND}
          && [$net getName] ni $standing} {
        lappend standing [$net getName]
      }
    }
  }
  if {[llength $standing]} {
    fail "detailed routing stopped (DRT-1231) on [llength $standing] nets that the change did not touch:\
      [join $standing {, }]. The stage routes only the changed nets, so widen the change to these nets or route it by hand"
  }
  fail "detailed routing stopped, and its messages name no net outside the change (see the log)"
}
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    fail "net [$net getName] is not routed"
  }
}
global_connect

# RESULT
# Cells, fill, block pins and outline must be as they were, so the base
# layers are unchanged.
set report [open $out/metal_eco.rpt w]
proc tell {text} {
  puts $text
  puts $::report $text
}

set cells_after [snapshot_cells $block]
set moved {}
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend moved "$name removed"
  } elseif {[dict get $cells_after $name] ne $place} {
    lappend moved "$name was $place, is [dict get $cells_after $name]"
  }
}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend moved "$name added"
  }
}
if {[llength $moved]} {
  close $report
  fail "cells or fill changed: [join [lrange $moved 0 9] {; }]"
}
if {[snapshot_pins $block] ne $pins_before} {
  close $report
  fail "the block's pins or outline changed"
}
tell "cells and fill: [dict size $cells_after] instances, the same masters in the same places"

set connections_after [snapshot_connections $block]
set cells_touched {}
dict for {name pins} $connections_after {
  if {[dict get $connections_before $name] ne $pins} {
    lappend cells_touched $name
  }
}
tell "cells touched: [llength $cells_touched] ([join $cells_touched {, }])"
tell "nets added: [llength $new_nets] ([join $new_nets {, }])"

snapshot_wires $block after
set rerouted {}
set layers {}
foreach key [lsort -unique [concat [array names before] [array names after]]] {
  set was [expr {[info exists before($key)] ? $before($key) : {}}]
  set now [expr {[info exists after($key)] ? $after($key) : {}}]
  if {$was eq $now} {
    continue
  }
  regexp {^([^,]+),(.*)$} $key -> layer net
  dict lappend layers $layer $net
  if {$net ni $rerouted} {
    lappend rerouted $net
  }
}
tell "nets rerouted: [llength $rerouted] ([join [lsort $rerouted] {, }])"

# A violation that the router reports on a rerouted net fails the stage.
# Others lie between standing wires, ports and obstructions that the change
# left alone (on the tile, the ports at the notch wall), and are counted.
set own 0
set standing 0
set violations [open $out/route_drc.rpt]
foreach line [split [read $violations] \n] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  set hit 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
    if {$name in $rerouted} {
      set hit 1
    }
  }
  if {$hit} {
    incr own
  } else {
    incr standing
  }
}
close $violations
if {$own} {
  close $report
  fail "the router left $own violations on rerouted nets ($out/route_drc.rpt)"
}
tell "router violations: none on rerouted nets, $standing elsewhere"
set changed_layers {}
foreach layer [lsort [dict keys $layers]] {
  set type [[[ord::get_db_tech] findLayer $layer] getType]
  if {$type ni {ROUTING CUT}} {
    close $report
    fail "shapes changed on $layer, which is neither metal nor via"
  }
  lappend changed_layers $layer
  tell [format "layer %-4s %s, %d nets" $layer [string tolower $type] [llength [dict get $layers $layer]]]
}
tell "layers changed: [join $changed_layers { }]"
close $report

write_db $out/final.odb
write_def $out/final.def
