foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

set failures 0
proc fail {message} {
  global failures
  puts "MISS  $message"
  incr failures
}

# CONSTRAINTS THAT MATCH NOTHING
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set sdc_log [sta::redirect_string_end]
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {not found|no (pins|ports|cells|nets|clocks) matched} $line]} {
    fail "constraint matches nothing: [string trim $line]"
  }
}

# UNCONSTRAINED ENDPOINTS
# The flow's SDC times every clock through the clock muxes, so registers
# with two clocks are expected and left out of this check.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -loops -generated_clocks
set setup_log [sta::redirect_string_end]
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning} $line]} {
    fail "timing setup: [string trim $line]"
  }
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] lies outside the die"
  }
}
puts "ok    [llength $macros] macros inside the die"

# SUPPLY PINS
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supply
      if {$open_supply <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$open_supply > 5} {
  fail "[expr {$open_supply - 5}] more supply pins on no net"
}

# LEGAL PLACEMENT
# Only a legalized database is held to it: global placement still overlaps.
if {[info exists ::env(CHECK_LEGAL)]} {
  if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
  }
}

if {$failures > 0} {
  puts "placed design: $failures problems"
  exit 1
}
puts "placed design: clean"
