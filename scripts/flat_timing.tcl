# a margin above zero, to see the check fail on the current layout
set margin [expr {[info exists ::env(FLAT_MIN_SLACK)] ? $::env(FLAT_MIN_SLACK) : 0.0}]

source [file join [file dirname [info script]] flat_design.tcl]

set verdict 0
set summary {}
foreach {check side} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$worst eq ""} {
    lappend summary "$check none"
    set verdict 1
    continue
  }
  set slack [sta::time_sta_ui [$worst slack]]
  set endpoint [get_full_name [[$worst vertex] pin]]
  set violators [sta::endpoint_violation_count $side]
  lappend summary [format "%s %.3f ns at %s (endpoints below zero: %d)" $check $slack $endpoint $violators]
  if {$slack < $margin} {
    set verdict 1
  }
  report_checks -path_delay $side -digits 3 -fields {slew cap fanout}
}

set result [expr {$verdict ? "FAIL" : "PASS"}]
if {$margin != 0.0} {
  append result " (margin $margin ns)"
}
puts "flat timing $mode $corner: $result: [join $summary {; }]"
exit $verdict
