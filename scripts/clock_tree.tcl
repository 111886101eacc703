set max_insertion $::env(FLAT_MAX_INSERTION)
set max_skew $::env(FLAT_MAX_SKEW)

source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] flat_clocks.tcl]

set arrivals [register_arrivals]
set failures {}
if {[llength $unclocked]} {
  puts "registers without a rising clock arrival: [llength $unclocked], first [lrange $unclocked 0 9]"
  lappend failures "[llength $unclocked] registers without a clock arrival"
}

# late arrivals, by clock and by level
set late {}
dict for {pin entry} $arrivals {
  lassign $entry clock early arrival
  dict lappend late $clock $arrival
  dict lappend late "$clock [register_group $pin]" $arrival
}

foreach clock {clk_core clk_reg} {
  foreach group {top u_link0 u_link1 u_link2 u_link3} {
    if {![dict exists $late "$clock $group"]} continue
    set values [dict get $late "$clock $group"]
    puts [format "%s %-8s %5d registers, late arrival %.3f / %.3f / %.3f ns" \
      $clock $group [llength $values] {*}[statistics $values]]
  }
}

set summary {}
foreach clock {clk_core clk_reg} {
  if {![dict exists $late $clock]} {
    lappend failures "no register on $clock"
    continue
  }
  set values [dict get $late $clock]
  lassign [statistics $values] low mean high
  set skew [expr {$high - $low}]
  lappend summary [format "%s %d registers, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
    $clock [llength $values] $low $high $mean $skew]
  if {$clock ne "clk_core"} continue
  if {$high > $max_insertion} {
    lappend failures [format "insertion %.3f ns over %.3f" $high $max_insertion]
  }
  if {$skew > $max_skew} {
    lappend failures [format "skew %.3f ns over %.3f" $skew $max_skew]
  }
}

set result [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "PASS"}]
puts "clock tree $mode $corner: $result: [join $summary {; }]"
exit [expr {[llength $failures] > 0}]
