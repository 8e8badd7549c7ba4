read_db $::env(DAMAGE_DB)
set block [ord::get_db_block]

# OPEN SUPPLY PIN
if {$::env(DAMAGE) eq "open_supply"} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
        puts "disconnected [$inst getName]/[[$iterm getMTerm] getName]"
        write_db $::env(DAMAGE_OUT)
        exit 0
      }
    }
  }
}

# MACRO OFF THE DIE
if {$::env(DAMAGE) eq "macro_outside"} {
  set die [$block getDieArea]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[$die xMax] - 1000}] [$die yMin]
      puts "moved [$inst getName] across the east edge"
      write_db $::env(DAMAGE_OUT)
      exit 0
    }
  }
}

puts "nothing to damage for $::env(DAMAGE)"
exit 1
