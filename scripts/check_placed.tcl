# Holds a placed database to its constraints and supplies:
# every endpoint constrained, every name in the SDC found, macros legal, every supply pin connected.
# Settings come from the environment: CHECK_DB, CHECK_SDC and CHECK_LIBERTY (a list of files).

set failures 0
proc fail {text} {
  global failures
  puts "check_placed: FAIL $text"
  incr failures
}

foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

# names in the constraints that match nothing
rename get_ports get_ports_as_given
rename get_pins get_pins_as_given
rename get_cells get_cells_as_given
rename get_nets get_nets_as_given
foreach query {get_ports get_pins get_cells get_nets} {
  proc $query {args} [string map [list QUERY $query] {
    set found [QUERY_as_given -quiet {*}$args]
    if {![llength $found]} {
      fail "QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)

# unconstrained endpoints and unclocked registers
set report [file rootname $::env(CHECK_DB)].check_setup.rpt
check_setup -verbose > $report
set lines [split [string trim [read [set channel [open $report]]]] "\n"]
close $channel
if {[llength $lines] && [lindex $lines 0] ne ""} {
  foreach line [lrange $lines 0 19] { puts "check_placed: $line" }
  fail "check_setup reports [llength $lines] lines, in $report"
}

# macros: inside the core's die, on the manufacturing grid, apart from each other
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] lies outside the die"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# supply pins of every instance on a supply net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ni {POWER GROUND}} {
      if {$open < 10} { puts "check_placed: [$inst getName]/[[$iterm getMTerm] getName] has no supply" }
      incr open
    }
  }
}
if {$open} {
  fail "$open supply pins are unconnected"
}

puts "check_placed: [llength $macros] macros, [llength [$block getInsts]] instances, $failures failures"
if {$failures} {
  exit 1
}
