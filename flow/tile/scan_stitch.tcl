set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIRST PLACEMENT
# The pins are fixed in the floorplan, so the flow skips this placement. The
# chains need one, so it is run here with the pins in place.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# SCAN FLOPS IN SNAKE ORDER
# Bands of 2.16 um (eight rows) are walked east and west in turn, so that each
# chain is a compact stretch of the tile.
set band [expr {round(2.16 * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set chains $::env(SCAN_CHAINS)
set limit $::env(SCAN_CHAIN_LIMIT)
set length [expr {($count + $chains - 1) / $chains}]
if {$length > $limit} {
  error "scan stitch: $count flops need chains of $length, over the limit of $limit"
}

# STITCH
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members {}
  foreach item [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
    lappend members [lindex $item 2]
  }
  if {[llength $members] == 0} {
    continue
  }

  # The chain ends on a flop whose QN drives no port, so scan_out gets a net
  # of its own, and which is no synchronizer's first stage, since the scan
  # output would then be timed from a register that may go metastable.
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $members $index]
    set net [[$inst findITerm QN] getNet]
    if {[llength [$net getBTerms]] == 0 && ![string match *first_stage* [$inst getName]]} {
      break
    }
  }
  set last [lindex $members $index]
  set members [concat [lreplace $members $index $index] [list $last]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Whatever drove scan_out before (a tie cell) is removed with its net.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }

  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
}
close $report
puts "scan stitch: $count flops in $chains chains of at most $length"
