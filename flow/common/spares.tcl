# SPARE CELL CLUSTERS
# Clusters of unused cells for a later metal-only fix, added after global
# placement and legalized with the rest by detailed placement. Their places
# come from the placed registers: every register must have a cluster within
# SPARE_REACH_UM (Manhattan), and there are at least SPARE_CLUSTERS of them.
read_db $::env(SPARE_DB)
source $::env(SPARE_GEOMETRY)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(SPARE_LEVEL)
set reach [expr {round($::env(SPARE_REACH_UM) * $dbu)}]

# MIX
# Two flops in the design's own style (scan flop, synchronous reset built
# from the gates beside it), the gates of a small next-state or reset term,
# and a buffer pair. The top adds a clock gate.
set roles {
  flop0 SDFHx1 flop1 SDFHx1
  nand0 NAND2x1 nand1 NAND2x1
  nor0 NOR2x1 nor1 NOR2x1
  inv0 INVx1 inv1 INVx1
  aoi AOI21x1 oai OAI21x1 xor XOR2x1
  buf0 BUFx2 buf1 BUFx2
}
if {$level eq "top"} {
  lappend roles icg ICGx1
}
set tie_high_masters {NAND2x1 AOI21x1}

proc master_of {cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    utl::error FLW 60 "no master ${cell}_ASAP7_75t_R"
  }
  return $master
}

# REGISTERS
set points {}
set registers 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 61 "the layout already holds spare cell [$inst getName]"
  }
  if {![regexp {^(SDF|DFF|ICG|DLL)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 1]
  incr registers
}
if {$registers == 0} {
  utl::error FLW 62 "no register found"
}

# The foot of each notch channel, where a fix at an SRAM pair or at the
# write bus would start. The channel runs between the SRAM pair's pin edge
# and the notch wall, and its foot is on the tile's spine edge. These points
# only have to be reached: a cluster is never centred on one, since the
# channel has no rows.
if {$level eq "top"} {
  set channel_x [expr {($::sram_width + $::notch_width) / 2.0}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cre_tile"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {[$box xMin] + round($channel_x * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
      set y [$box yMin]
    } else {
      set y [$box yMax]
    }
    lappend points [list $x $y 0]
  }
}

# CLUSTER PLACES
# Manhattan distance is the larger side of the distance in coordinates
# turned by 45 degrees, so a set of points is reached best from the centre
# of its box in those coordinates. Each centre then moves to the nearest bin
# with room.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest {point centers} {
  set best -1
  set best_distance 0
  set index 0
  foreach center $centers {
    set d [distance $point $center]
    if {$best < 0 || $d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  return [list $best $best_distance]
}

proc farthest {points centers} {
  set far {}
  set far_distance -1
  foreach point $points {
    set d [lindex [nearest $point $centers] 1]
    if {$d > $far_distance} {
      set far $point
      set far_distance $d
    }
  }
  return [list $far $far_distance]
}

# FREE SPACE
# Free row area in bins of 20 rows square, from the global placement. A
# cluster goes to the bin nearest its ideal place that has room for twice
# its cells, so that legalization keeps it together and moves no neighbour
# far.
set bin [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set die [$block getDieArea]
set columns [expr {[$die xMax] / $bin + 1}]
set bin_rows [expr {[$die yMax] / $bin + 1}]
array set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set j [expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]
  for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
    set left [expr {max([$box xMin], $i * $bin)}]
    set right [expr {min([$box xMax], ($i + 1) * $bin)}]
    if {$right > $left} {
      set key $i,$j
      if {![info exists free($key)]} {
        set free($key) 0
      }
      set free($key) [expr {$free($key) + double($right - $left) * [$box dy]}]
    }
  }
}
array set capacity [array get free]

# The write-bus registers' regions take no other cell.
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
        set width [expr {min([$box xMax], ($i + 1) * $bin) - max([$box xMin], $i * $bin)}]
        set height [expr {min([$box yMax], ($j + 1) * $bin) - max([$box yMin], $j * $bin)}]
        if {[info exists free($i,$j)] && $width > 0 && $height > 0} {
          set free($i,$j) [expr {$free($i,$j) - double($width) * $height}]
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {(([$box xMin] + [$box xMax]) / 2) / $bin}],[expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]
  if {[info exists free($key)]} {
    set free($key) [expr {$free($key) - double([$box dx]) * [$box dy]}]
  }
}

proc cluster_area {} {
  set area 0.0
  foreach {role cell} [concat $::roles {tiehi TIEHIx1 tielo TIELOx1}] {
    set master [master_of $cell]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}
set need [expr {2.0 * [cluster_area]}]

proc snap {target} {
  set best {}
  set best_distance -1
  foreach key [array names ::free] {
    if {$::free($key) < $::need} {
      continue
    }
    lassign [split $key ,] i j
    set point [list [expr {$i * $::bin + $::bin / 2}] [expr {$j * $::bin + $::bin / 2}] 1 $key]
    set d [distance $point $target]
    if {$best_distance < 0 || $d < $best_distance} {
      set best $point
      set best_distance $d
    }
  }
  if {$best eq ""} {
    utl::error FLW 64 "no bin has room for a spare cluster"
  }
  return $best
}

proc refine {points centers} {
  for {set pass 0} {$pass < 8} {incr pass} {
    array unset members
    foreach point $points {
      lappend members([lindex [nearest $point $centers] 0]) $point
    }
    set moved {}
    set index 0
    foreach center $centers {
      set group {}
      if {[info exists members($index)]} {
        set group $members($index)
      }
      incr index
      if {[llength $group] == 0} {
        lappend moved $center
        continue
      }
      set umin {}
      foreach point $group {
        lassign $point x y
        set u [expr {$x + $y}]
        set v [expr {$x - $y}]
        if {$umin eq ""} {
          lassign [list $u $u $v $v] umin umax vmin vmax
        }
        set umin [expr {min($umin, $u)}]
        set umax [expr {max($umax, $u)}]
        set vmin [expr {min($vmin, $v)}]
        set vmax [expr {max($vmax, $v)}]
      }
      set u [expr {($umin + $umax) / 2}]
      set v [expr {($vmin + $vmax) / 2}]
      set target [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
      lappend moved [snap $target]
    }
    if {$moved eq $centers} {
      break
    }
    set centers $moved
  }
  return $centers
}

# Global placement leaves a few cells over the macros, where no row is.
# Legalization moves them into the rows, so they are not targets here.
set targets {}
foreach point $points {
  lassign $point x y register
  if {!$register || [info exists capacity([expr {$x / $bin}],[expr {$y / $bin}])]} {
    lappend targets $point
  }
}
puts "spares: [expr {[llength $points] - [llength $targets]}] registers off the rows are not targets"
set points $targets

set sum_x 0
set sum_y 0
set registers 0
foreach point $points {
  if {[lindex $point 2]} {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
    incr registers
  }
}
set mean [list [expr {$sum_x / $registers}] [expr {$sum_y / $registers}]]
set centers [list [snap $mean]]
while {[llength $centers] < $::env(SPARE_CLUSTERS)} {
  lappend centers [snap [lindex [farthest $points $centers] 0]]
}
set centers [refine $points $centers]
# A point whose nearest bin with room is itself beyond the reach, such as
# a register deep in a write-bus region, gets the cluster of that bin and is
# then left to the final check.
set all_points $points
while {1} {
  lassign [farthest $points $centers] far far_distance
  if {$far_distance <= $reach} {
    break
  }
  if {[llength $centers] >= 100} {
    utl::error FLW 63 "100 clusters leave ([lrange $far 0 1]) [expr {$far_distance / double($dbu)}] um from the nearest"
  }
  set center [snap $far]
  if {[distance $center $far] > $reach} {
    puts [format "spares: (%.1f, %.1f) has no bin with room within the reach, the nearest is %.1f um away" \
      [expr {[lindex $far 0] / double($dbu)}] [expr {[lindex $far 1] / double($dbu)}] \
      [expr {[distance $center $far] / double($dbu)}]]
    set points [lsearch -all -inline -not -exact $points $far]
    if {[distance $center $far] >= $far_distance} {
      continue
    }
  }
  lappend centers $center
  set centers [refine $points $centers]
}
set points $all_points
set centers [lsort -integer -index 0 [lsort -integer -index 1 $centers]]

# Two clusters never share a bin.
set placed {}
foreach center $centers {
  set point [snap $center]
  set free([lindex $point 3]) 0
  lappend placed $point
}
set centers $placed

# CLOCK
# A spare flop's clock pin joins the ungated net that clocks most of the
# level's flops, so the tree builder hangs it on a nearby leaf and a fix needs
# no new clock branch. A net behind a clock gate is left out, because a fix
# there would lose the edges that its gate stops.
proc driven_by_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

array set clock_loads {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && ![driven_by_gate $net]} {
      incr clock_loads([$net getName])
    }
  }
}
set clock_net {}
foreach {name count} [array get clock_loads] {
  if {$clock_net eq "" || $count > $clock_loads($clock_net)} {
    set clock_net $name
  }
}
if {$clock_net eq ""} {
  utl::error FLW 65 "no flop clock net found"
}
set clock_net [$block findNet $clock_net]
puts "spares: flop clocks on [$clock_net getName], which clocks $clock_loads([$clock_net getName]) flops"

# CELLS
# Every other input goes to the cluster's tie cells, and every output stays
# open. Logic spares and tie cells are kept from repair. The flops are not,
# because a kept flop stops the clock tree builder.
set area 0
set index 0
foreach center $centers {
  set cluster [format %02d $index]
  set high [odb::dbNet_create $block spare_${cluster}_high]
  set low  [odb::dbNet_create $block spare_${cluster}_low]
  set x [lindex $center 0]
  set y [lindex $center 1]
  foreach {role cell net} [list tiehi TIEHIx1 $high tielo TIELOx1 $low] {
    set inst [odb::dbInst_create $block [master_of $cell] spare_${cluster}_$role]
    [$inst findITerm [expr {$cell eq "TIEHIx1" ? "H" : "L"}]] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  foreach {role cell} $roles {
    set master [master_of $cell]
    set inst [odb::dbInst_create $block $master spare_${cluster}_$role]
    set net [expr {$cell in $tie_high_masters ? $high : $low}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {$cell eq "SDFHx1" && [$mterm getName] eq "CLK"} {
        [$inst findITerm CLK] connect $clock_net
      } else {
        [$inst findITerm [$mterm getName]] connect $net
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$cell ne "SDFHx1"} {
      $inst setDoNotTouch 1
    }
    set x [expr {$x + [$master getWidth]}]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  incr index
}
global_connect

lassign [farthest $points $centers] far far_distance
puts [format "spares: %d clusters, %d cells, %.2f um2, farthest register or channel foot %.1f um from a cluster centre (limit %.1f um)" \
  [llength $centers] [expr {[llength $centers] * ([llength $roles] / 2 + 2)}] \
  [expr {$area / double($dbu) / $dbu}] [expr {$far_distance / double($dbu)}] $::env(SPARE_REACH_UM)]
write_db $::env(SPARE_DB)
